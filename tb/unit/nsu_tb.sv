`timescale 1ns / 1ps

module nsu_tb;

  localparam int WINDOWS   = 12;
  localparam int SNAPSHOTS = 128 * WINDOWS;
  localparam int FORGET    = 5;
  localparam int DELTA     = 256;
  localparam int LATENCY   = 160;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         word_valid = 1'b0;
  logic [127:0] word_data = '0;
  logic [6:0]   word_index = '0;
  logic [3:0]   symbol_index = '0;
  logic         configured = 1'b0;
  logic         ready;
  logic [127:0] weights;
  logic         weights_valid;
  logic [4:0]   queue_peak;

  logic [31:0]  snapshot_memory [SNAPSHOTS];
  logic [127:0] weight_memory [WINDOWS];

  always #3.571 clk = ~clk;

  nsu u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_index    (word_index),
    .symbol_index  (symbol_index),
    .abandon       (1'b0),
    .configured    (configured),
    .forget        (4'(FORGET)),
    .delta         (16'(DELTA)),
    .ready         (ready),
    .weights       (weights),
    .weights_valid (weights_valid),
    .queue_peak    (queue_peak)
  );

  int  errors = 0;
  int  checked = 0;
  longint cycle = 0;
  longint last_word_cycle [WINDOWS];
  int  worst_latency = 0;
  longint gated_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // results
  always @(posedge clk) begin
    if (weights_valid) begin
      int latency;
      latency = int'(cycle - last_word_cycle[checked]);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (weights !== weight_memory[checked]) begin
        $error("window %0d: weights %h, model %h", checked, weights, weight_memory[checked]);
        errors++;
      end
      if (latency > LATENCY) begin
        $error("window %0d: weights %0d cycles after the last snapshot word", checked, latency);
        errors++;
      end
      checked++;
    end
  end

  // stream at the lane rate with random gaps
  initial begin
    int snapshot;
    string corrupt;
    $readmemh("tests/cases/nsu/snapshots.hex", snapshot_memory);
    $readmemh("tests/cases/nsu/weights.hex", weight_memory);
    if (snapshot_memory[SNAPSHOTS-1] === 'x || weight_memory[WINDOWS-1] === 'x) begin
      $fatal(1, "vectors missing");
    end
    if ($value$plusargs("corrupt=%s", corrupt)) begin
      weight_memory[1][40] = ~weight_memory[1][40];
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    configured <= 1'b1;
    wait (ready);
    repeat (7) @(posedge clk);

    snapshot = 0;
    for (int window = 0; window < WINDOWS; window++) begin
      for (int symbol = 0; symbol < 16; symbol++) begin
        for (int index = 0; index < 127; index++) begin
          while ($urandom_range(999) < 109) begin
            word_valid <= 1'b0;
            word_data  <= {4{$urandom}};
            @(posedge clk);
          end
          word_valid   <= 1'b1;
          word_index   <= 7'(index);
          symbol_index <= 4'(symbol);
          word_data    <= {$urandom, $urandom, $urandom, $urandom};
          if (index % 16 == 0) begin
            for (int a = 0; a < 4; a++) begin
              word_data[32*a +: 8] <= snapshot_memory[snapshot][8*a +: 8];
            end
            if (index == 112 && symbol == 15) begin
              last_word_cycle[window] = cycle;
            end
            snapshot++;
          end
          @(posedge clk);
        end
      end
    end
    word_valid <= 1'b0;

    repeat (400) @(posedge clk);
    if (checked != WINDOWS) begin
      $error("%0d of %0d windows gave weights", checked, WINDOWS);
      errors++;
    end
    if (queue_peak > 5'd16) begin
      $error("queue peak %0d", queue_peak);
      errors++;
    end
    $display("FIGURE nsu_weights_latency %0d", worst_latency);
    $display("FIGURE nsu_queue_peak %0d", queue_peak);
    $display("FIGURE nsu_gated_cycles %0d of %0d", gated_cycles, cycle);
    if (gated_cycles == 0) begin
      $error("arithmetic clock never stopped");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS %0d windows", checked);
    $finish;
  end

  always @(posedge clk) begin
    if (u_dut.ready && !u_dut.arith_enable) begin
      gated_cycles <= gated_cycles + 1;
    end
  end

  // no snapshot may be dropped before the queue
  always @(posedge clk) begin
    if (u_dut.capture && u_dut.pending_valid && !u_dut.queue_write) begin
      $error("snapshot overwritten before queueing");
      errors++;
    end
  end

endmodule
