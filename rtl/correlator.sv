module correlator #(
  parameter int TAPS = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic         in_half,
  input  logic [6:0]   in_index,
  input  logic [55:0]  in_data,
  input  logic [253:0] code,
  input  logic [14:0]  threshold,
  output logic [31:0]  report,
  output logic         report_valid,
  output logic         window_end
);

  localparam int CHIPS      = 127;
  localparam int LAST_WORD  = CHIPS - 1;
  localparam int PASSES     = (CHIPS + TAPS - 1) / TAPS;
  localparam int LAST_UNITS = CHIPS - (PASSES - 1) * TAPS;

  // window state
  logic busy;
  logic collecting;
  logic half;
  logic start_detect;
  logic first_pass_word;
  logic start;

  assign start_detect    = in_valid & (in_index == 7'd0) & ~busy;
  assign first_pass_word = in_valid & (collecting | start_detect);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      collecting <= 1'b0;
      half       <= 1'b0;
      start      <= 1'b0;
    end else begin
      start <= start_detect;
      if (start_detect) begin
        busy       <= 1'b1;
        collecting <= 1'b1;
        half       <= in_half;
      end else if (window_end) begin
        busy <= 1'b0;
      end
      if (first_pass_word && in_index == 7'(LAST_WORD)) begin
        collecting <= 1'b0;
      end
    end
  end

  // beamformer word register
  logic        write_valid;
  logic [7:0]  write_address;
  logic [55:0] write_data;
  logic        first_pass_take;
  logic        first_pass_last;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      write_address <= {in_half, in_index};
      write_data    <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid     <= 1'b0;
      first_pass_take <= 1'b0;
      first_pass_last <= 1'b0;
    end else begin
      write_valid     <= in_valid;
      first_pass_take <= first_pass_word;
      first_pass_last <= first_pass_word & (in_index == 7'(LAST_WORD));
    end
  end

  // later passes read the half cyclically
  // Beamformer writes win the macro, so a read waits for a free cycle and
  // every later stage counts words taken rather than cycles.
  logic       reading;
  logic [6:0] read_position;
  logic [2:0] read_pass;
  logic       read_go;
  logic       read_issued;

  assign read_go = reading & ~write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      read_position <= 7'd0;
      read_pass     <= 3'd0;
      read_issued   <= 1'b0;
    end else begin
      read_issued <= read_go;
      if (first_pass_last) begin
        reading       <= 1'b1;
        read_position <= 7'd0;
        read_pass     <= 3'd1;
      end else if (read_go) begin
        if (read_pass == 3'(PASSES) && read_position == 7'(LAST_UNITS - 1)) begin
          reading <= 1'b0;
        end
        if (read_position == 7'(LAST_WORD)) begin
          read_position <= 7'd0;
          read_pass     <= read_pass + 3'd1;
        end else begin
          read_position <= read_position + 7'd1;
        end
      end
    end
  end

  // output store
  logic [63:0] read_data;
  logic [55:0] stored_word;
  logic        stored_valid;

  sram_1p_256x64 u_store (
    .clk        (clk),
    .enable     (write_valid | read_go),
    .write      (write_valid),
    .address    (write_valid ? write_address : {half, read_position}),
    .write_data ({8'd0, write_data}),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

  // macro output is late in the cycle, so it is registered before use
  logic stored_clk;

  clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_word <= read_data[55:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= read_issued;
    end
  end

  // word broadcast to the lag units
  logic        take;
  logic [55:0] unit_word;

  logic broadcast_clk;

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (first_pass_take | stored_valid),
    .test_enable (test_enable),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (first_pass_take) begin
      unit_word <= write_data;
    end else begin
      unit_word <= stored_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= first_pass_take | stored_valid;
    end
  end

  // step of the word at the units, as position and pass of unit 0
  logic [6:0] step_position;
  logic [2:0] step_pass;
  logic [6:0] next_position;
  logic [2:0] next_pass;

  always_comb begin
    if (step_position == 7'(LAST_WORD)) begin
      next_position = 7'd0;
      next_pass     = step_pass + 3'd1;
    end else begin
      next_position = step_position + 7'd1;
      next_pass     = step_pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_position <= 7'd0;
      step_pass     <= 3'd0;
    end else if (start) begin
      step_position <= 7'd0;
      step_pass     <= 3'd0;
    end else if (take) begin
      step_position <= next_position;
      step_pass     <= next_pass;
    end
  end

  // code register
  logic [253:0] chips;

  code_register u_code (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (start),
    .advance     (take),
    .code        (code),
    .chips       (chips)
  );

  // chip taps
  // Chips are loaded one word ahead, from the register as it will be
  // after this rotation, so tap t of that register is chip t + 1 now.
  function automatic int next_tap(input int tap);
    return (tap + 1) % CHIPS;
  endfunction

  function automatic int pass_tap(input int pass_number);
    return (CHIPS * 8 - pass_number * TAPS) % CHIPS;
  endfunction

  logic [1:0] chip_feed;

  always_comb begin
    chip_feed = 2'b00;
    if (start) begin
      chip_feed = code[1:0];
    end else begin
      for (int p = 0; p <= PASSES; p++) begin
        if (next_pass == 3'(p)) begin
          chip_feed = chips[2*next_tap(pass_tap(p)) +: 2];
        end
      end
    end
  end

  logic token_feed;
  logic stop;
  logic parallel;

  assign token_feed = (next_pass != 3'd0) & (next_position == 7'd0);
  assign stop       = (step_pass == 3'd0) & (step_position == 7'(LAST_WORD));
  assign parallel   = start | (step_pass == 3'd0);

  // lag units
  logic [1:0]   unit_chip  [TAPS];
  logic         unit_token [TAPS];
  logic [2:0]   unit_pass  [TAPS];
  logic         unit_hand  [TAPS];
  logic [111:0] unit_sums  [TAPS];

  for (genvar j = 0; j < TAPS; j++) begin : g_unit
    logic [1:0] chip_parallel;
    logic [1:0] chip_previous;
    logic       token_previous;
    logic [2:0] pass_previous;

    if (j == 0) begin : g_head
      assign chip_parallel  = chip_feed;
      assign chip_previous  = chip_feed;
      assign token_previous = token_feed;
      assign pass_previous  = next_pass;
    end else begin : g_chain
      assign chip_parallel  = start ? code[2*((CHIPS - j) % CHIPS) +: 2]
                                    : chips[2*next_tap((CHIPS - j) % CHIPS) +: 2];
      assign chip_previous  = unit_chip[j-1];
      assign token_previous = unit_token[j-1];
      assign pass_previous  = unit_pass[j-1];
    end

    lag_unit #(
      .UNIT (j),
      .TAPS (TAPS)
    ) u_unit (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .start          (start),
      .take           (take),
      .stop           (stop),
      .parallel       (parallel),
      .chip_parallel  (chip_parallel),
      .chip_previous  (chip_previous),
      .token_previous (token_previous),
      .pass_previous  (pass_previous),
      .word           (unit_word),
      .chip           (unit_chip[j]),
      .token          (unit_token[j]),
      .pass           (unit_pass[j]),
      .hand_valid     (unit_hand[j]),
      .sums           (unit_sums[j])
    );
  end

  // one lag group a cycle to the peak detector
  logic         group_valid;
  logic [111:0] group_sums;

  always_comb begin
    group_valid = 1'b0;
    group_sums  = '0;
    for (int j = 0; j < TAPS; j++) begin
      group_valid = group_valid | unit_hand[j];
      group_sums  = group_sums | (unit_sums[j] & {112{unit_hand[j]}});
    end
  end

  peak_detector u_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .start        (start),
    .threshold    (threshold),
    .group_valid  (group_valid),
    .group_sums   (group_sums),
    .report       (report),
    .report_valid (report_valid),
    .window_end   (window_end)
  );

endmodule
