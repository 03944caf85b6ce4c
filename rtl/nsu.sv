module nsu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [6:0]   word_index,
  input  logic [3:0]   symbol_index,
  input  logic         abandon,
  input  logic         configured,
  input  logic [3:0]   forget,
  input  logic [15:0]  delta,
  output logic         ready,
  output logic [127:0] weights,
  output logic         weights_valid,
  output logic [4:0]   queue_peak
);

  localparam logic [2:0] QUEUE_WORD = 3'd5;

  // element e of the factor: r00 r01 r02 r03 r11 r12 r13 r22 r23 r33
  // word k holds element low[k] in bits 31:0 and high[k] in bits 63:32
  // tables padded to the range of their index registers, so that no read falls outside them
  localparam logic [3:0] LOW  [8] = '{4'd0, 4'd2, 4'd3, 4'd6, 4'd7, 4'd0, 4'd0, 4'd0};
  localparam logic [3:0] HIGH [8] = '{4'd1, 4'd4, 4'd5, 4'd9, 4'd8, 4'd0, 4'd0, 4'd0};
  localparam logic [1:0] ROW  [16] = '{2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3,
                                       2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
  localparam logic [1:0] COLUMN [16] = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3,
                                         2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
  localparam logic [3:0] DIAGONAL [4] = '{4'd0, 4'd4, 4'd7, 4'd9};
  localparam logic [3:0] ABOVE [6] = '{4'd1, 4'd2, 4'd3, 4'd5, 4'd6, 4'd8};
  localparam logic [2:0] WORD [10] = '{3'd0, 3'd0, 3'd1, 3'd2, 3'd1, 3'd2, 3'd3, 3'd4, 3'd4, 3'd3};

  // the unit keeps no state across abandon: the tag comes from the word and symbol index
  logic unused_abandon;
  assign unused_abandon = abandon;

  // arithmetic clock
  logic arith_clk;
  logic arith_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (arith_enable),
    .test_enable (test_enable),
    .gated_clk   (arith_clk)
  );

  // start-up
  typedef enum logic [1:0] {
    WAIT_CONFIG,
    CLEAR,
    RUN
  } mode_t;

  mode_t      mode;
  mode_t      mode_next;
  logic [2:0] clear_word;
  logic [3:0] phase;
  logic       running;

  assign running = (mode == RUN);
  assign ready   = running;

  always_comb begin
    mode_next = mode;
    if (mode == WAIT_CONFIG && configured) begin
      mode_next = CLEAR;
    end
    if (mode == CLEAR && clear_word == 3'd4) begin
      mode_next = RUN;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= WAIT_CONFIG;
      clear_word <= 3'd0;
      phase      <= 4'd0;
    end else begin
      mode <= mode_next;
      if (mode == CLEAR) begin
        clear_word <= clear_word + 3'd1;
      end
      if (running) begin
        phase <= phase + 4'd1;
      end
    end
  end

  // snapshot capture
  logic        pending_valid;
  logic [36:0] pending_entry;
  logic        capture;
  logic [31:0] capture_samples;

  assign capture = running && word_valid && (word_index[3:0] == 4'd0);

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      capture_samples[8*a +: 8] = word_data[32*a +: 8];
    end
  end

  // queue
  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] count;
  logic       hold;
  logic       queue_write;
  logic       queue_pop;
  logic       write_phase;

  assign write_phase = (phase == 4'd0) || (phase >= 4'd6 && phase <= 4'd9);
  assign queue_write = running && write_phase && pending_valid && (count != 5'd16);
  assign queue_pop   = running && (phase == 4'd4) && (count != 5'd0) && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_entry <= 37'd0;
      head          <= 4'd0;
      tail          <= 4'd0;
      count         <= 5'd0;
      queue_peak    <= 5'd0;
    end else begin
      if (capture) begin
        pending_valid <= 1'b1;
        pending_entry <= {(symbol_index == 4'd15) && (word_index == 7'd112), forget, capture_samples};
      end else if (queue_write) begin
        pending_valid <= 1'b0;
      end
      if (queue_write) begin
        tail  <= tail + 4'd1;
        count <= count + 5'd1;
        if (count + 5'd1 > queue_peak) begin
          queue_peak <= count + 5'd1;
        end
      end else if (queue_pop) begin
        head  <= head + 4'd1;
        count <= count - 5'd1;
      end

      // the start empties the queue
      if (mode == CLEAR) begin
        head          <= 4'd0;
        tail          <= 4'd0;
        count         <= 5'd0;
        pending_valid <= 1'b0;
      end
    end
  end

  // factor staging, one register per element after forgetting
  // The staging registers, the rows' and the hand-over registers below each have a clock gate of their
  // own, an element or a row at a time. They are read through copies of their whole arrays (the names
  // ending in _read), so that no reader of the RTL takes an array for a memory, which has a single write
  // clock.
  logic [31:0] stage      [10];
  logic [31:0] stage_read [10];

  assign stage_read = stage;
  logic [9:0]  dirty;

  // macro access
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_mask;
  logic [63:0] memory_read_data;
  logic        read_issue;
  logic [2:0]  read_word;

  function automatic logic [63:0] element_mask(input logic low_dirty, input logic high_dirty);
    return {{32{high_dirty}}, {32{low_dirty}}};
  endfunction

  always_comb begin
    logic [2:0]  word;
    logic        is_write;
    logic [31:0] low_stage;
    logic [31:0] high_stage;
    logic        low_dirty;
    logic        high_dirty;
    memory_enable     = 1'b0;
    memory_write      = 1'b0;
    memory_address    = 6'd0;
    memory_write_data = 64'd0;
    memory_mask       = 64'd0;
    read_issue        = 1'b0;
    read_word         = 3'd0;
    word              = 3'd0;
    is_write          = 1'b0;
    low_stage         = 32'd0;
    high_stage        = 32'd0;
    low_dirty         = 1'b0;
    high_dirty        = 1'b0;
    if (mode == CLEAR) begin
      memory_enable     = 1'b1;
      memory_write      = 1'b1;
      memory_address    = {3'd0, clear_word};
      memory_mask       = {64{1'b1}};
      case (clear_word)
        3'd0: memory_write_data = {32'd0, 16'd0, delta};
        3'd1: memory_write_data = {16'd0, delta, 32'd0};
        3'd3: memory_write_data = {16'd0, delta, 32'd0};
        3'd4: memory_write_data = {32'd0, 16'd0, delta};
        default: memory_write_data = 64'd0;
      endcase
    end else if (running) begin
      case (phase)
        4'd1: begin
          is_write = 1'b1;
          word     = 3'd3;
        end
        4'd2: begin
          read_issue = 1'b1;
          read_word  = 3'd3;
        end
        4'd3: begin
          is_write = 1'b1;
          word     = 3'd0;
        end
        4'd4: begin
          read_issue = queue_pop;
          read_word  = QUEUE_WORD;
        end
        4'd5: begin
          read_issue = 1'b1;
          read_word  = 3'd0;
        end
        4'd10: begin
          is_write = 1'b1;
          word     = 3'd4;
        end
        4'd11: begin
          read_issue = 1'b1;
          read_word  = 3'd4;
        end
        4'd12: begin
          is_write = 1'b1;
          word     = 3'd1;
        end
        4'd13: begin
          read_issue = 1'b1;
          read_word  = 3'd1;
        end
        4'd14: begin
          is_write = 1'b1;
          word     = 3'd2;
        end
        4'd15: begin
          read_issue = 1'b1;
          read_word  = 3'd2;
        end
        default: begin
          is_write = 1'b0;
        end
      endcase
      // elements of the word to write, by constant index
      for (int w = 0; w < 5; w++) begin
        if (word == 3'(w)) begin
          low_stage  = stage_read[LOW[w]];
          high_stage = stage_read[HIGH[w]];
          low_dirty  = dirty[LOW[w]];
          high_dirty = dirty[HIGH[w]];
        end
      end
      if (read_issue) begin
        memory_enable  = 1'b1;
        memory_address = (read_word == QUEUE_WORD) ? {2'b10, head} : {3'd0, read_word};
      end else if (is_write && (low_dirty || high_dirty)) begin
        memory_enable     = 1'b1;
        memory_write      = 1'b1;
        memory_address    = {3'd0, word};
        memory_write_data = {high_stage, low_stage};
        memory_mask       = element_mask(low_dirty, high_dirty);
      end else if (queue_write) begin
        memory_enable     = 1'b1;
        memory_write      = 1'b1;
        memory_address    = {2'b10, tail};
        memory_write_data = {27'd0, pending_entry};
        memory_mask       = {64{1'b1}};
      end
    end
  end

  sram_1p_64x64 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .write_mask (memory_mask),
    .read_data  (memory_read_data)
  );

  // read data register, one cycle after the read
  logic        read_valid1;
  logic [2:0]  read_word1;
  logic        read_valid2;
  logic [2:0]  read_word2;
  logic [63:0] read_data2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      read_word1  <= 3'd0;
      read_word2  <= 3'd0;
    end else begin
      read_valid1 <= read_issue && memory_enable;
      read_word1  <= read_word;
      read_valid2 <= read_valid1;
      read_word2  <= read_word1;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid1),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data2 <= memory_read_data;
  end

  // rows in flight, row i holds snapshot n-i
  // row_x holds the remainder beside each element of the factor, and hand_x h the remainder
  // of element ABOVE[h] on its way to element h + 4 of the next row
  logic              row_valid  [4];
  logic              row_tag    [4];
  logic [3:0]        row_forget [4];
  logic signed [15:0] row_x_i   [10];
  logic signed [15:0] row_x_q   [10];
  logic [3:1]        hand_valid;
  logic [3:1]        hand_tag;
  logic [3:1][3:0]   hand_forget;
  logic signed [15:0] hand_x_i  [6];
  logic signed [15:0] hand_x_q  [6];
  logic [3:0]         row_forget_read [4];
  logic signed [15:0] row_x_i_read    [10];
  logic signed [15:0] row_x_q_read    [10];
  logic signed [15:0] hand_x_i_read   [6];
  logic signed [15:0] hand_x_q_read   [6];
  logic              popped;

  assign popped = read_valid2 && (read_word2 == QUEUE_WORD);

  assign row_forget_read = row_forget;
  assign row_x_i_read    = row_x_i;
  assign row_x_q_read    = row_x_q;
  assign hand_x_i_read   = hand_x_i;
  assign hand_x_q_read   = hand_x_q;

  // rows take their snapshot in phases 6, 12, 7 and 14, and hand it on in phases 4, 12 and 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        row_valid[i] <= 1'b0;
        row_tag[i]   <= 1'b0;
      end
      hand_valid <= '0;
      hand_tag   <= '0;
      hold <= 1'b0;
    end else begin
      if (weights_valid) begin
        hold <= 1'b0;
      end
      if (running) begin
        case (phase)
          4'd4: begin
            hand_valid[1] <= row_valid[0];
            hand_tag[1]   <= row_tag[0];
          end
          4'd6: begin
            row_valid[0] <= popped;
            row_tag[0]   <= popped && read_data2[36];
            if (popped && read_data2[36]) begin
              hold <= 1'b1;
            end
          end
          4'd7: begin
            row_valid[2]  <= hand_valid[2];
            row_tag[2]    <= hand_tag[2];
            hand_valid[3] <= row_valid[2];
            hand_tag[3]   <= row_tag[2];
          end
          4'd12: begin
            row_valid[1]  <= hand_valid[1];
            row_tag[1]    <= hand_tag[1];
            hand_valid[2] <= row_valid[1];
            hand_tag[2]   <= row_tag[1];
          end
          4'd14: begin
            row_valid[3] <= hand_valid[3];
            row_tag[3]   <= hand_tag[3];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // one clock per row, each running in the phase in which its row takes a snapshot
  logic row0_clk;
  logic row1_clk;
  logic row2_clk;
  logic row3_clk;

  clock_gate u_row0_gate (
    .clk         (clk),
    .enable      (phase == 4'd6),
    .test_enable (test_enable),
    .gated_clk   (row0_clk)
  );

  clock_gate u_row1_gate (
    .clk         (clk),
    .enable      (phase == 4'd12),
    .test_enable (test_enable),
    .gated_clk   (row1_clk)
  );

  clock_gate u_row2_gate (
    .clk         (clk),
    .enable      (phase == 4'd7),
    .test_enable (test_enable),
    .gated_clk   (row2_clk)
  );

  clock_gate u_row3_gate (
    .clk         (clk),
    .enable      (phase == 4'd14),
    .test_enable (test_enable),
    .gated_clk   (row3_clk)
  );

  always_ff @(posedge clk) begin
    case (phase)
      4'd4: begin
        hand_forget[1] <= row_forget_read[0];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge row0_clk) begin
    row_forget[0] <= read_data2[35:32];
    row_x_i[0]    <= 16'($signed(read_data2[4 +: 4])) <<< 5;
    row_x_q[0]    <= -(16'($signed(read_data2[0 +: 4])) <<< 5);
    row_x_i[1]    <= 16'($signed(read_data2[12 +: 4])) <<< 5;
    row_x_q[1]    <= -(16'($signed(read_data2[8 +: 4])) <<< 5);
    row_x_i[2]    <= 16'($signed(read_data2[20 +: 4])) <<< 5;
    row_x_q[2]    <= -(16'($signed(read_data2[16 +: 4])) <<< 5);
    row_x_i[3]    <= 16'($signed(read_data2[28 +: 4])) <<< 5;
    row_x_q[3]    <= -(16'($signed(read_data2[24 +: 4])) <<< 5);
  end

  always_ff @(posedge row2_clk) begin
    row_forget[2]  <= hand_forget[2];
    row_x_i[7]     <= hand_x_i_read[3];
    row_x_q[7]     <= hand_x_q_read[3];
    row_x_i[8]     <= hand_x_i_read[4];
    row_x_q[8]     <= hand_x_q_read[4];
    hand_forget[3] <= row_forget_read[2];
  end

  always_ff @(posedge row1_clk) begin
    row_forget[1]  <= hand_forget[1];
    row_x_i[4]     <= hand_x_i_read[0];
    row_x_q[4]     <= hand_x_q_read[0];
    row_x_i[5]     <= hand_x_i_read[1];
    row_x_q[5]     <= hand_x_q_read[1];
    row_x_i[6]     <= hand_x_i_read[2];
    row_x_q[6]     <= hand_x_q_read[2];
    hand_forget[2] <= row_forget_read[1];
  end

  always_ff @(posedge row3_clk) begin
    row_forget[3] <= hand_forget[3];
    row_x_i[9]    <= hand_x_i_read[5];
    row_x_q[9]    <= hand_x_q_read[5];
  end

  // forgetting with the decrement rounded, applied as each word arrives
  function automatic logic signed [15:0] decay(input logic signed [15:0] part, input logic [3:0] shift);
    logic signed [16:0] biased;
    biased = 17'(part) + 17'((17'd1 << shift) >> 1);
    return part - 16'(biased >>> shift);
  endfunction

  function automatic logic [31:0] forgotten(input logic [31:0] element, input logic apply, input logic [3:0] shift);
    if (apply) begin
      return {decay(element[31:16], shift), decay(element[15:0], shift)};
    end
    return element;
  endfunction

  logic [31:0] loaded_low;
  logic [31:0] loaded_high;

  // the rows' settings are looked up a cycle early, row 0 taking those of a snapshot popped in that cycle
  logic       row_valid_next [4];
  logic [3:0] row_forget_next [4];
  logic       low_apply;
  logic       high_apply;
  logic [3:0] low_shift;
  logic [3:0] high_shift;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_valid_next[i]  = row_valid[i];
      row_forget_next[i] = row_forget_read[i];
    end
    if (running && phase == 4'd6) begin
      row_valid_next[0]  = popped;
      row_forget_next[0] = read_data2[35:32];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid1 && read_word1 != QUEUE_WORD) begin
      low_apply  <= row_valid_next[ROW[LOW[read_word1]]];
      low_shift  <= row_forget_next[ROW[LOW[read_word1]]];
      high_apply <= row_valid_next[ROW[HIGH[read_word1]]];
      high_shift <= row_forget_next[ROW[HIGH[read_word1]]];
    end
  end

  assign loaded_low  = forgotten(read_data2[31:0], low_apply, low_shift);
  assign loaded_high = forgotten(read_data2[63:32], high_apply, high_shift);

  // rotation order: row 0 in phases 0 to 6, row 2 in 7 and 8, row 1 in 10 to 14, row 3 in 15
  logic               rotate_load;
  logic [3:0]         rotate_element;
  logic               rotate_first;
  logic [1:0]         rotate_row;
  logic               rotate_valid;
  logic               rotate_remainder;
  logic [3:0]         rotated_element;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic signed [17:0] boundary_c;
  logic signed [17:0] boundary_s_i;
  logic signed [17:0] boundary_s_q;
  logic               multiply_free;
  logic               multiply_load;
  logic signed [17:0] multiply_c;
  logic signed [17:0] multiply_s_i;
  logic signed [17:0] multiply_s_q;
  logic signed [15:0] multiply_data_i;
  logic signed [15:0] multiply_data_q;
  logic signed [15:0] multiply_other_i;
  logic signed [15:0] multiply_other_q;
  logic signed [35:0] multiply_sum_i;
  logic signed [35:0] multiply_sum_q;

  always_comb begin
    rotate_load    = 1'b1;
    rotate_first   = 1'b0;
    rotate_element = 4'd0;
    case (phase)
      4'd15: begin
        rotate_element = 4'd0;
        rotate_first   = 1'b1;
      end
      4'd0:  rotate_element = 4'd1;
      4'd2:  rotate_element = 4'd2;
      4'd4:  rotate_element = 4'd3;
      4'd6: begin
        rotate_element = 4'd7;
        rotate_first   = 1'b1;
      end
      4'd7:  rotate_element = 4'd8;
      4'd9: begin
        rotate_element = 4'd4;
        rotate_first   = 1'b1;
      end
      4'd10: rotate_element = 4'd5;
      4'd12: rotate_element = 4'd6;
      4'd14: begin
        rotate_element = 4'd9;
        rotate_first   = 1'b1;
      end
      default: rotate_load = 1'b0;
    endcase
    rotate_row    = ROW[rotate_element];
  end

  // element and remainder into the rotation, by constant index
  logic [31:0]        rotate_stage;
  logic signed [15:0] rotate_x_i;
  logic signed [15:0] rotate_x_q;

  always_comb begin
    rotate_stage = 32'd0;
    rotate_x_i   = 16'sd0;
    rotate_x_q   = 16'sd0;
    for (int e = 0; e < 10; e++) begin
      if (rotate_element == 4'(e)) begin
        rotate_stage = stage_read[e];
        rotate_x_i   = row_x_i_read[e];
        rotate_x_q   = row_x_q_read[e];
      end
    end
  end

  nsu_rotate u_rotate (
    .clk               (arith_clk),
    .rst_n             (rst_n),
    .load              (running && rotate_load && row_valid[rotate_row]),
    .load_element      (rotate_element),
    .load_diagonal     (rotate_first),
    .load_coefficients (rotate_first),
    .c                 (boundary_c),
    .s_i               (boundary_s_i),
    .s_q               (boundary_s_q),
    .r_i               (rotate_stage[15:0]),
    .r_q               (rotate_stage[31:16]),
    .x_i               (rotate_x_i),
    .x_q               (rotate_x_q),
    .solve_load        (multiply_load),
    .solve_c           (multiply_c),
    .solve_s_i         (multiply_s_i),
    .solve_s_q         (multiply_s_q),
    .solve_data_i      (multiply_data_i),
    .solve_data_q      (multiply_data_q),
    .solve_other_i     (multiply_other_i),
    .solve_other_q     (multiply_other_q),
    .solve_free        (multiply_free),
    .solve_sum_i       (multiply_sum_i),
    .solve_sum_q       (multiply_sum_q),
    .out_valid         (rotate_valid),
    .out_remainder     (rotate_remainder),
    .out_element       (rotated_element),
    .out_i             (rotated_i),
    .out_q             (rotated_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 10'd0;
    end else begin
      if (running && memory_write) begin
        for (int e = 0; e < 10; e++) begin
          if (memory_address == {3'd0, WORD[e]}) begin
            dirty[e] <= 1'b0;
          end
        end
      end
      if (rotate_valid && !rotate_remainder) begin
        dirty[rotated_element] <= 1'b1;
      end
    end
  end

  // the diagonal is real, so its stage keeps no Q half
  for (genvar e = 0; e < 10; e++) begin : g_stage
    logic stage_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((read_valid2 && read_word2 == WORD[e]) || (rotate_valid && !rotate_remainder && rotated_element == 4'(e))),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    // a rotation result wins over a read of the same element
    always_ff @(posedge stage_clk) begin
      if (rotate_valid && !rotate_remainder && rotated_element == 4'(e)) begin
        if (ROW[e] == COLUMN[e]) begin
          stage[e] <= {16'd0, rotated_i};
        end else begin
          stage[e] <= {rotated_q, rotated_i};
        end
      end else if (ROW[e] == COLUMN[e]) begin
        stage[e] <= {16'd0, (LOW[WORD[e]] == 4'(e)) ? loaded_low[15:0] : loaded_high[15:0]};
      end else begin
        stage[e] <= (LOW[WORD[e]] == 4'(e)) ? loaded_low : loaded_high;
      end
    end
  end

  for (genvar h = 0; h < 6; h++) begin : g_hand
    logic hand_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rotate_valid && rotate_remainder && rotated_element == ABOVE[h]),
      .test_enable (test_enable),
      .gated_clk   (hand_clk)
    );

    always_ff @(posedge hand_clk) begin
      hand_x_i[h] <= rotated_i;
      hand_x_q[h] <= rotated_q;
    end
  end

  // boundary: rotation coefficients for valid rows, the reference reciprocal when the rows are empty
  logic               boundary_issue;
  logic [1:0]         boundary_row;
  logic [3:0]         boundary_tag;
  logic signed [15:0] boundary_r;
  logic signed [15:0] boundary_x_i;
  logic signed [15:0] boundary_x_q;
  logic               reciprocal_valid;
  logic [3:0]         reciprocal_tag;
  logic [17:0]        reciprocal_y1;
  logic [3:0]         reciprocal_z;
  logic               recip_request;
  logic [15:0]        recip_value;
  logic               recip_accept;
  logic               row_phase;
  logic               boundary_busy;

  // rows 0 and 1 take their diagonal straight from the read register, rows 2 and 3 from the stage
  always_comb begin
    row_phase    = 1'b1;
    boundary_row = 2'd0;
    boundary_r   = 16'sd0;
    case (phase)
      4'd7: begin
        boundary_row = 2'd0;
        boundary_r   = loaded_low[15:0];
      end
      4'd15: begin
        boundary_row = 2'd1;
        boundary_r   = loaded_high[15:0];
      end
      4'd14: begin
        boundary_row = 2'd2;
        boundary_r   = stage_read[DIAGONAL[2]][15:0];
      end
      4'd6: begin
        boundary_row = 2'd3;
        boundary_r   = stage_read[DIAGONAL[3]][15:0];
      end
      default: row_phase = 1'b0;
    endcase
    // the reference goes in only while every row is empty, so it takes no row's multiplier cycles
    recip_accept = running && recip_request && !(row_valid[0] || row_valid[1] || row_valid[2] || row_valid[3]) && !boundary_busy;
    if (recip_accept) begin
      boundary_tag = 4'b1000;
      boundary_r   = recip_value;
      boundary_x_i = 16'sd0;
      boundary_x_q = 16'sd0;
    end else begin
      boundary_tag = {1'b0, row_tag[boundary_row], boundary_row};
      boundary_x_i = 16'sd0;
      boundary_x_q = 16'sd0;
      for (int i = 0; i < 4; i++) begin
        if (boundary_row == 2'(i)) begin
          boundary_x_i = row_x_i_read[DIAGONAL[i]];
          boundary_x_q = row_x_q_read[DIAGONAL[i]];
        end
      end
    end
    boundary_issue = running && ((row_phase && row_valid[boundary_row]) || recip_accept);
  end

  nsu_boundary u_boundary (
    .clk       (arith_clk),
    .rst_n     (rst_n),
    .in_valid  (boundary_issue),
    .in_tag    (boundary_tag),
    .in_r      (boundary_r),
    .in_x_i    (boundary_x_i),
    .in_x_q    (boundary_x_q),
    .out_valid (reciprocal_valid),
    .out_tag   (reciprocal_tag),
    .out_y1    (reciprocal_y1),
    .out_z     (reciprocal_z),
    .out_c     (boundary_c),
    .out_s_i   (boundary_s_i),
    .out_s_q   (boundary_s_q),
    .busy      (boundary_busy)
  );

  logic [63:0] inverse_y1;
  logic [15:0] inverse_z;
  logic [3:0]  inverse_ready;
  logic [63:0] inverse_y1_now;
  logic [15:0] inverse_z_now;
  logic [3:0]  inverse_ready_now;

  // reciprocal of each row's newest diagonal, ready once the row has taken the window's last snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_ready <= 4'd0;
    end else begin
      if (weights_valid) begin
        inverse_ready <= 4'd0;
      end else if (reciprocal_valid && reciprocal_tag[3:2] == 2'b01) begin
        inverse_ready[reciprocal_tag[1:0]] <= 1'b1;
      end
    end
  end

  // the solve may take a row's reciprocal in the cycle it appears
  always_comb begin
    inverse_y1_now    = inverse_y1;
    inverse_z_now     = inverse_z;
    inverse_ready_now = inverse_ready;
    if (reciprocal_valid && reciprocal_tag[3:2] == 2'b01) begin
      inverse_ready_now[reciprocal_tag[1:0]] = 1'b1;
    end
    // one field per enable, decoded from the row of the tag
    for (int field = 0; field < 4; field++) begin
      if (reciprocal_valid && reciprocal_tag[3:2] == 2'b01 && reciprocal_tag[1:0] == 2'(field)) begin
        inverse_y1_now[16*field +: 16] = reciprocal_y1[15:0];
        inverse_z_now[4*field +: 4]    = reciprocal_z;
      end
    end
  end

  // one field per enable, decoded from the row of the tag
  for (genvar field = 0; field < 4; field++) begin : g_inverse
    logic inverse_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reciprocal_valid && !reciprocal_tag[3] && reciprocal_tag[1:0] == 2'(field)),
      .test_enable (test_enable),
      .gated_clk   (inverse_clk)
    );

    always_ff @(posedge inverse_clk) begin
      inverse_y1[16*field +: 16] <= reciprocal_y1[15:0];
      inverse_z[4*field +: 4]    <= reciprocal_z;
    end
  end

  // window end
  logic         row1_last;
  logic         row2_last;
  logic         last_issue;
  logic         last_done;
  logic         rows_final;
  logic [191:0] elements;

  // the solve starts once row 1 has rotated the window's last snapshot, and its step for u3 waits for row 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row1_last  <= 1'b0;
      row2_last  <= 1'b0;
      last_issue <= 1'b0;
      last_done  <= 1'b0;
      rows_final <= 1'b0;
    end else begin
      // rows 1 and 2 take their next snapshot before their rotations are done, so the tag is kept
      if (running && phase == 4'd9) begin
        row1_last <= row_valid[1] && row_tag[1];
      end
      if (running && phase == 4'd6) begin
        row2_last <= row_valid[2] && row_tag[2];
      end
      last_issue <= running && (phase == 4'd15) && row1_last;
      last_done  <= last_issue;
      if (weights_valid) begin
        rows_final <= 1'b0;
      end else if (running && phase == 4'd10 && row2_last) begin
        rows_final <= 1'b1;
      end
    end
  end

  // off-diagonal elements r01 r02 r03 r12 r13 r23
  assign elements = {stage_read[8], stage_read[6], stage_read[5], stage_read[3], stage_read[2], stage_read[1]};

  // arithmetic clock runs while rows, the solve or a recent result are in flight
  logic [1:0] idle_count;
  logic       activity;
  logic       solve_busy;

  always_comb begin
    activity = popped || solve_busy || recip_request || (|hand_valid);
    for (int i = 0; i < 4; i++) begin
      activity = activity || row_valid[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 2'd0;
    end else if (!running) begin
      idle_count <= 2'd0;
    end else if (activity) begin
      idle_count <= 2'd3;
    end else if (idle_count != 2'd0) begin
      idle_count <= idle_count - 2'd1;
    end
  end

  assign arith_enable = running && (activity || idle_count != 2'd0);

  nsu_solve u_solve (
    .clk              (arith_clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .start            (last_done),
    .rows_final       (rows_final),
    .elements         (elements),
    .inverse_y1       (inverse_y1_now),
    .inverse_z        (inverse_z_now),
    .inverse_ready    (inverse_ready_now),
    .recip_request    (recip_request),
    .recip_value      (recip_value),
    .recip_accept     (recip_accept),
    .recip_done       (reciprocal_valid && reciprocal_tag[3]),
    .recip_y1         (reciprocal_y1[15:0]),
    .recip_z          (reciprocal_z),
    .multiply_free    (multiply_free),
    .multiply_load    (multiply_load),
    .multiply_c       (multiply_c),
    .multiply_s_i     (multiply_s_i),
    .multiply_s_q     (multiply_s_q),
    .multiply_data_i  (multiply_data_i),
    .multiply_data_q  (multiply_data_q),
    .multiply_other_i (multiply_other_i),
    .multiply_other_q (multiply_other_q),
    .multiply_sum_i   (multiply_sum_i),
    .multiply_sum_q   (multiply_sum_q),
    .weights          (weights),
    .weights_valid    (weights_valid),
    .busy             (solve_busy)
  );

endmodule
