module lane_align #(
  parameter int HOLD_LIMIT    = 5,
  parameter int RELEASE_LEVEL = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  write_gray_sync,
  input  logic [135:0] head_word,
  input  logic [3:0]   lane_reset,
  input  logic         acquire,
  input  logic         restart,
  output logic [11:0]  read_index,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [6:0]   word_index,
  output logic [3:0]   symbol_index,
  output logic         abandon,
  output logic         locked,
  output logic         overrun,
  output logic [3:0]   overrun_lanes
);

  localparam int DEPTH = 8;

  // occupancy of each lane
  logic [3:0] write_pointer [4];
  logic [3:0] read_pointer [4];
  logic [3:0] occupancy [4];
  logic [3:0] not_empty;
  logic [3:0] head_marker;
  logic [3:0] overwritten;
  logic [3:0] beyond_depth;
  logic [3:0] near_full;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign write_pointer[k][3] = write_gray_sync[4*k+3];
    assign write_pointer[k][2] = write_pointer[k][3] ^ write_gray_sync[4*k+2];
    assign write_pointer[k][1] = write_pointer[k][2] ^ write_gray_sync[4*k+1];
    assign write_pointer[k][0] = write_pointer[k][1] ^ write_gray_sync[4*k];

    assign occupancy[k] = write_pointer[k] - read_pointer[k];
    assign not_empty[k] = (occupancy[k] != 4'd0) & ~lane_reset[k];
    assign beyond_depth[k] = occupancy[k] > 4'(DEPTH);
    assign near_full[k] = occupancy[k] >= 4'(RELEASE_LEVEL);
    assign head_marker[k] = head_word[34*k+32];
    assign overwritten[k] = not_empty[k] & (head_word[34*k+33] != read_pointer[k][3]);
    assign read_index[3*k +: 3] = read_pointer[k][2:0];
  end

  // position of the next word in the window
  logic       window_open;
  logic [6:0] word_next;
  logic [3:0] symbol_next;
  logic       symbol_end;
  logic       window_last;

  assign symbol_end = word_index == 7'd126;

  always_comb begin
    word_next = 7'd0;
    symbol_next = 4'd0;
    if (window_open) begin
      word_next = symbol_end ? 7'd0 : word_index + 7'd1;
      symbol_next = symbol_end ? symbol_index + 4'd1 : symbol_index;
    end
  end

  assign window_last = (word_next == 7'd126) & (symbol_next == 4'd15);

  // search
  logic [3:0] held;
  logic [2:0] hold_count;
  logic       hold_release;
  logic       searching;
  logic       lock_start;
  logic [3:0] discard;

  assign held = not_empty & head_marker & ~overwritten;
  assign searching = ~locked & ~restart;
  assign lock_start = searching & acquire & (&held);

  // every held marker is dropped after the time limit, or earlier when a holding
  // lane reaches the release level, because a search that starts with the backlog
  // of full skew (restart, lost marker) would otherwise overwrite the held entry
  // before the time limit
  assign hold_release = (hold_count == 3'(HOLD_LIMIT)) | (|(held & near_full));

  // discards while searching
  // a head overwritten while searching is discarded like a word without a marker,
  // so that the lock never starts on a word of another lap
  assign discard = {4{searching}} & not_empty & ({4{~acquire | hold_release}} | ~head_marker | overwritten);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 3'd0;
    end else if (~searching | ~acquire | ~(|held) | hold_release | lock_start) begin
      hold_count <= 3'd0;
    end else begin
      hold_count <= hold_count + 3'd1;
    end
  end

  // locked popping
  logic all_ready;
  logic pattern_error;
  logic overrun_now;
  logic [3:0] overrun_lanes_now;
  logic lock_lost;
  logic word_pop;

  assign all_ready = &not_empty;
  assign pattern_error = all_ready & ((word_next == 7'd0) ? ~(&head_marker) : (|head_marker));

  // a lane has lost a word when the head due for the pop holds a word of a later
  // lap, or when even its lagging synchronized pointer is more than the depth ahead,
  // which also catches a lane that has run two laps ahead
  assign overrun_now = locked & ((all_ready & (|overwritten)) | (|beyond_depth));
  assign overrun_lanes_now = {4{locked}} & (({4{all_ready}} & overwritten) | beyond_depth);
  assign lock_lost = locked & (restart | ~acquire | (|lane_reset) | overrun_now | pattern_error);
  assign word_pop = lock_start | (locked & ~lock_lost & all_ready);

  // read pointers
  for (genvar k = 0; k < 4; k++) begin : g_pointer
    logic [3:0] pointer;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= 4'd0;
      end else if (lane_reset[k]) begin
        pointer <= write_pointer[k];
      end else if (word_pop | discard[k]) begin
        pointer <= pointer + 4'd1;
      end
    end

    assign read_pointer[k] = pointer;
  end

  // window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      window_open <= 1'b0;
      word_index <= 7'd0;
      symbol_index <= 4'd0;
      word_valid <= 1'b0;
      abandon <= 1'b0;
      overrun <= 1'b0;
      overrun_lanes <= 4'd0;
    end else begin
      locked <= lock_start | (locked & ~lock_lost);
      word_valid <= word_pop;
      abandon <= lock_lost & window_open;
      overrun <= overrun_now;
      overrun_lanes <= overrun_lanes_now;
      if (lock_lost) begin
        window_open <= 1'b0;
      end else if (word_pop) begin
        window_open <= ~window_last;
      end
      if (word_pop) begin
        word_index <= word_next;
        symbol_index <= symbol_next;
      end
    end
  end

  // aligned word
  // each lane loads only while it is not empty, so the entry it reads was
  // written before the pointer that qualifies it
  for (genvar k = 0; k < 4; k++) begin : g_data
    logic [31:0] lane_data;

    always_ff @(posedge clk) begin
      if (not_empty[k]) begin
        lane_data <= head_word[34*k +: 32];
      end
    end

    assign word_data[32*k +: 32] = lane_data;
  end

endmodule
