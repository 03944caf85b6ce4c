`timescale 1ns / 1ps

module correlator_tb #(
  parameter int TAPS = 28
);

  localparam int MAX_WINDOWS = 64;
  localparam int WORDS = 127;
  localparam int WEIGHTS_DELAY = 144;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  // vectors
  logic [255:0] acc_vectors [MAX_WINDOWS*WORDS];
  logic [55:0]  y_vectors [MAX_WINDOWS*WORDS];
  logic [111:0] group_vectors [MAX_WINDOWS*WORDS];
  logic [127:0] weight_vectors [MAX_WINDOWS];
  logic [4:0]   shift_vectors [MAX_WINDOWS];
  logic [253:0] code_vectors [MAX_WINDOWS];
  logic [14:0]  threshold_vectors [MAX_WINDOWS];
  logic [32:0]  report_vectors [MAX_WINDOWS];
  logic [7:0]   count_vector [1];
  string        cases;
  string        source;
  int           windows;
  int           lag_limit;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases=DIR given");
    end
    if (!$value$plusargs("source=%s", source)) begin
      source = "beamformer";
    end
    if (!$value$plusargs("lag_limit=%d", lag_limit)) begin
      lag_limit = 2100;
    end
    $readmemh({cases, "/count.hex"}, count_vector);
    $readmemh({cases, "/acc.hex"}, acc_vectors);
    $readmemh({cases, "/y.hex"}, y_vectors);
    $readmemh({cases, "/groups.hex"}, group_vectors);
    $readmemh({cases, "/weights.hex"}, weight_vectors);
    $readmemh({cases, "/shift.hex"}, shift_vectors);
    $readmemh({cases, "/code.hex"}, code_vectors);
    $readmemh({cases, "/threshold.hex"}, threshold_vectors);
    $readmemh({cases, "/report.hex"}, report_vectors);
    windows = int'(count_vector[0]);
    if (windows == 0 || windows > MAX_WINDOWS || $isunknown(count_vector[0])) begin
      $fatal(1, "vector count unreadable in %s", cases);
    end
  end

  // beamformer and its accumulator port
  logic         window_done = 1'b0;
  logic         done_half = 1'b0;
  logic [127:0] weights = '0;
  logic         weights_valid = 1'b0;
  logic [4:0]   shift = '0;
  logic         acc_read;
  logic [6:0]   acc_address;
  logic         acc_grant;
  logic [255:0] acc_data;
  logic         acc_data_valid;
  logic         bf_valid;
  logic         bf_half;
  logic [6:0]   bf_index;
  logic [55:0]  bf_data;

  beamformer u_beamformer (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_done    (window_done),
    .done_half      (done_half),
    .weights        (weights),
    .weights_valid  (weights_valid),
    .shift          (shift),
    .acc_read       (acc_read),
    .acc_address    (acc_address),
    .acc_grant      (acc_grant),
    .acc_data       (acc_data),
    .acc_data_valid (acc_data_valid),
    .out_valid      (bf_valid),
    .out_half       (bf_half),
    .out_index      (bf_index),
    .out_data       (bf_data)
  );

  // port A is free only in the spare cycles of a lane-rate stream
  int         credit = 0;
  int         acc_window = 0;
  logic [6:0] read_pipe [2];
  logic [1:0] valid_pipe = '0;

  assign acc_grant = acc_read & (credit + 7142 < 8012);

  always @(posedge clk) begin
    if (credit + 7142 >= 8012) begin
      credit <= credit + 7142 - 8012;
    end else begin
      credit <= credit + 7142;
    end
    read_pipe[0] <= acc_address;
    read_pipe[1] <= read_pipe[0];
    valid_pipe   <= {valid_pipe[0], acc_grant};
  end

  assign acc_data_valid = valid_pipe[1];
  assign acc_data = valid_pipe[1] ? acc_vectors[acc_window*WORDS + int'(read_pipe[1])] : '1;

  // correlator input, from the beamformer or driven directly
  logic         direct_valid = 1'b0;
  logic         direct_half = 1'b0;
  logic [6:0]   direct_index = '0;
  logic [55:0]  direct_data = '0;
  logic         use_direct;
  logic         in_valid;
  logic         in_half;
  logic [6:0]   in_index;
  logic [55:0]  in_data;
  logic [253:0] code = '0;
  logic [14:0]  threshold = '0;
  logic [31:0]  report;
  logic         report_valid;
  logic         window_end;

  assign use_direct = (source == "direct");
  assign in_valid   = use_direct ? direct_valid : bf_valid;
  assign in_half    = use_direct ? direct_half : bf_half;
  assign in_index   = use_direct ? direct_index : bf_index;
  assign in_data    = use_direct ? direct_data : bf_data;

  correlator #(
    .TAPS (TAPS)
  ) u_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .in_valid     (in_valid),
    .in_half      (in_half),
    .in_index     (in_index),
    .in_data      (in_data),
    .code         (code),
    .threshold    (threshold),
    .report       (report),
    .report_valid (report_valid),
    .window_end   (window_end)
  );

  // checks
  int     errors = 0;
  int     groups_seen = 0;
  int     ends_seen = 0;
  int     y_seen = 0;
  longint cycle = 0;
  longint done_cycle [MAX_WINDOWS];
  longint lag_worst = 0;
  logic [31:0] report_last = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!use_direct && bf_valid) begin
      if (bf_data !== y_vectors[y_seen]) begin
        $error("beamformer word %0d: %014h, expected %014h", y_seen, bf_data, y_vectors[y_seen]);
        errors++;
      end
      y_seen <= y_seen + 1;
    end

    if (u_correlator.group_valid) begin
      if (u_correlator.group_sums !== group_vectors[groups_seen]) begin
        $error("window %0d group %0d: %028h, expected %028h", groups_seen / WORDS,
               groups_seen % WORDS, u_correlator.group_sums, group_vectors[groups_seen]);
        errors++;
      end
      groups_seen <= groups_seen + 1;
    end

    if (report_valid && !window_end) begin
      $error("report without window end");
      errors++;
    end
    if (!report_valid && report !== report_last) begin
      $error("report changed without report_valid");
      errors++;
    end
    report_last <= report;

    if (window_end) begin
      if (groups_seen != (ends_seen + 1) * WORDS) begin
        $error("window %0d ended after %0d groups", ends_seen, groups_seen - ends_seen * WORDS);
        errors++;
      end
      if (report_valid !== report_vectors[ends_seen][32]) begin
        $error("window %0d: report_valid %0b, expected %0b", ends_seen, report_valid,
               report_vectors[ends_seen][32]);
        errors++;
      end else if (report_valid && report !== report_vectors[ends_seen][31:0]) begin
        $error("window %0d: report %08h, expected %08h", ends_seen, report,
               report_vectors[ends_seen][31:0]);
        errors++;
      end
      if (!use_direct) begin
        if (cycle - done_cycle[ends_seen] > lag_worst) begin
          lag_worst <= cycle - done_cycle[ends_seen];
        end
      end
      ends_seen <= ends_seen + 1;
    end
  end

  // settings change right after the start to check they were sampled
  task automatic settle_settings(input int w);
    code      <= code_vectors[w];
    threshold <= threshold_vectors[w];
    @(posedge u_correlator.start);
    @(posedge clk);
    @(negedge clk);
    code      <= {8{$urandom()}};
    threshold <= 15'($urandom());
  endtask

  // beamformer source: one window every 2,279.5 cycles
  task automatic run_beamformer();
    for (int w = 0; w < windows; w++) begin
      acc_window = w;
      window_done <= 1'b1;
      done_half   <= 1'(w);
      done_cycle[w] = cycle;
      @(posedge clk);
      window_done <= 1'b0;
      fork
        begin
          repeat (WEIGHTS_DELAY - 1) @(posedge clk);
          weights       <= weight_vectors[w];
          shift         <= shift_vectors[w];
          weights_valid <= 1'b1;
          @(posedge clk);
          weights_valid <= 1'b0;
        end
        settle_settings(w);
      join_none
      repeat (2278 + (w % 2)) @(posedge clk);
    end
    repeat (2300) @(posedge clk);
  endtask

  // direct source: bursts and gaps, stray writes to the other half
  task automatic run_direct();
    for (int w = 0; w < windows; w++) begin
      fork
        settle_settings(w);
      join_none
      for (int index = 0; index < WORDS; index++) begin
        direct_valid <= 1'b1;
        direct_half  <= 1'(w);
        direct_index <= 7'(index);
        direct_data  <= y_vectors[w*WORDS + index];
        @(posedge clk);
        direct_valid <= 1'b0;
        if ($urandom_range(3) == 0) begin
          repeat ($urandom_range(12, 1)) @(posedge clk);
        end
      end
      // a word 0 while busy must not start a window
      direct_valid <= 1'b1;
      direct_half  <= ~1'(w);
      direct_index <= 7'd0;
      direct_data  <= {2{$urandom()}};
      @(posedge clk);
      while (ends_seen <= w) begin
        direct_valid <= ($urandom_range(3) == 0);
        direct_half  <= ~1'(w);
        direct_index <= 7'($urandom_range(WORDS - 1, 1));
        direct_data  <= {2{$urandom()}};
        @(posedge clk);
      end
      direct_valid <= 1'b0;
      repeat ($urandom_range(3)) @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    fork
      begin
        if (use_direct) begin
          run_direct();
        end else begin
          run_beamformer();
        end
      end
      begin
        repeat (windows * 4000 + 10000) @(posedge clk);
        $fatal(1, "timeout after %0d windows", ends_seen);
      end
    join_any
    disable fork;

    if (ends_seen != windows) begin
      $error("%0d of %0d windows ended", ends_seen, windows);
      errors++;
    end
    if (!use_direct && lag_worst > lag_limit) begin
      $error("lag cycles %0d over %0d", lag_worst, lag_limit);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "correlator_tb FAIL: TAPS %0d, %0d errors", TAPS, errors);
    end
    if (!use_direct) begin
      $display("lag_cycles %0d TAPS %0d", lag_worst, TAPS);
    end
    $display("correlator_tb PASS: TAPS %0d, source %s, %0d windows, %0d groups", TAPS, source,
             windows, groups_seen);
    $finish;
  end

endmodule
