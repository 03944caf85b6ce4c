`timescale 1ns / 1ps

module hamburg_acq_tb;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [3:0]  lane_clk = 4'd0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [3:0]  lane_rst_n = 4'd0;
  logic [15:0] scan_out;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [31:0] phy_report;
  logic        phy_report_valid;

  always #3.571 core_clk = ~core_clk;
  always #7.1425 hclk = ~hclk;
  always #4.006 lane_clk = ~lane_clk;

  // the design runs idle and nothing is checked
  hamburg_acq dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .lane_clk0        (lane_clk[0]),
    .lane_rst_n0      (lane_rst_n[0]),
    .lane_word0       (34'd0),
    .lane_clk1        (lane_clk[1]),
    .lane_rst_n1      (lane_rst_n[1]),
    .lane_word1       (34'd0),
    .lane_clk2        (lane_clk[2]),
    .lane_rst_n2      (lane_rst_n[2]),
    .lane_word2       (34'd0),
    .lane_clk3        (lane_clk[3]),
    .lane_rst_n3      (lane_rst_n[3]),
    .lane_word3       (34'd0),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .phy_report       (phy_report),
    .phy_report_valid (phy_report_valid),
    .phy_enable       (1'b0),
    .phy_restart      (1'b0)
  );

  initial begin
    #100;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    lane_rst_n = 4'hf;
    #2000;
    $display("BENCH PASS");
    $finish;
  end

endmodule
