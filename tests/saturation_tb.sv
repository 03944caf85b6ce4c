// The top-level bench cannot reach a saturated LOST count (65,535 events) in its time, so this
// bench drives core_regs alone: an event that the count takes sets its lanes' bits in LOST[19:16],
// one that it does not take sets none, and a core reset clears both.
`timescale 1ns/1ps
module saturation_tb;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         overrun = 1'b0;
  logic [3:0]   overrun_lanes = '0;
  logic         sts_req;
  logic [255:0] sts_data;
  logic         sts_ack = 1'b0;
  logic         cfg_ack, cfg_need, configured, enable;
  logic [253:0] code;
  logic [14:0]  threshold;
  logic [3:0]   forget;
  logic [15:0]  delta;
  logic [4:0]   shift;

  // status word fields, as the status transfer lays them out
  localparam int LOST_LSB  = 131;
  localparam int LANES_LSB = 202;

  core_regs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .cfg_req       (1'b0),
    .cfg_data      ('0),
    .cfg_ack       (cfg_ack),
    .cfg_need      (cfg_need),
    .configured    (configured),
    .enable        (enable),
    .code          (code),
    .threshold     (threshold),
    .forget        (forget),
    .delta         (delta),
    .shift         (shift),
    .locked        (1'b1),
    .weights       ('0),
    .weights_valid (1'b0),
    .overrun       (overrun),
    .overrun_lanes (overrun_lanes),
    .window_end    (1'b0),
    .report        ('0),
    .report_valid  (1'b0),
    .queue_peak    ('0),
    .sts_ready     (1'b1),
    .sts_req       (sts_req),
    .sts_data      (sts_data),
    .sts_ack       (sts_ack)
  );

  always #3.571 clk = ~clk;

  // the hclk side answers each request after a few core cycles and takes
  // the word while its request is high
  logic [255:0] taken;
  int           copies = 0;
  always @(posedge clk) begin
    if (sts_req && !sts_ack) begin
      repeat (3) @(posedge clk);
      taken  <= sts_data;
      copies <= copies + 1;
      sts_ack <= 1'b1;
    end else if (!sts_req && sts_ack) begin
      repeat (3) @(posedge clk);
      sts_ack <= 1'b0;
    end
  end

  task automatic events(input int count, input logic [3:0] lanes);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      overrun       = 1'b1;
      overrun_lanes = lanes;
    end
    @(negedge clk);
    overrun       = 1'b0;
    overrun_lanes = '0;
  endtask

  // waits until two whole transfers have started after the call, so that
  // the word taken holds every event before the call
  task automatic settle();
    int start = copies;
    while (copies < start + 2) @(posedge clk);
  endtask

  task automatic expect_status(input logic [15:0] lost, input logic [3:0] lanes, input string what);
    settle();
    if (taken[LOST_LSB +: 16] !== lost || taken[LANES_LSB +: 4] !== lanes) begin
      $error("%s: LOST 0x%04h lanes %b, expected 0x%04h lanes %b", what,
             taken[LOST_LSB +: 16], taken[LANES_LSB +: 4], lost, lanes);
      $finish;
    end
    $display("- %s: LOST 0x%04h lanes %b", what, taken[LOST_LSB +: 16], taken[LANES_LSB +: 4]);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    expect_status(16'h0000, 4'b0000, "after reset");

    // counted events set their lanes, one event may set several
    events(1, 4'b0001);
    expect_status(16'h0001, 4'b0001, "one event, lane 0");
    events(65533, 4'b0000);
    expect_status(16'hFFFE, 4'b0001, "count one below saturation");
    // the last counted event sets its lanes
    events(1, 4'b0110);
    expect_status(16'hFFFF, 4'b0111, "last counted event, lanes 1 and 2");
    // events that are not counted set none
    events(5, 4'b1000);
    expect_status(16'hFFFF, 4'b0111, "uncounted events, lane 3");
    events(1, 4'b1111);
    expect_status(16'hFFFF, 4'b0111, "uncounted event, all lanes");

    // a core reset alone clears count and lanes
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    expect_status(16'h0000, 4'b0000, "after a core reset");
    events(1, 4'b1000);
    expect_status(16'h0001, 4'b1000, "first event after the reset, lane 3");

    $display("SATURATION PASS");
    $finish;
  end

  initial begin
    #10ms;
    $error("time-out");
    $finish;
  end
endmodule
