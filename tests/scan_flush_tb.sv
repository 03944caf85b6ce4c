`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 64;
  localparam int MAX_SHIFTS = 4096;
  localparam realtime HALF_PERIOD = 20ns;

  // chains 0 to 10 on core_clk, 11 to 14 on lane_clk0 to 3, 15 on hclk
  // each length comes from the scan stitching as +length<chain>=N
  int length [CHAINS];
  int shifts;
  string domain [CHAINS] = '{"core_clk", "core_clk", "core_clk", "core_clk", "core_clk", "core_clk", "core_clk",
                             "core_clk", "core_clk", "core_clk", "core_clk", "lane_clk0", "lane_clk1",
                             "lane_clk2", "lane_clk3", "hclk"};

  initial begin
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_flush: no length for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    shifts = longest + EXTRA;
    if (shifts > MAX_SHIFTS) begin
      $fatal(1, "scan_flush: chains longer than %0d", MAX_SHIFTS - EXTRA);
    end
  end

  logic test_clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  hamburg_acq dut (
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hsel(1'b0),
    .ahb_hwrite(1'b0),
    .core_clk(test_clock),
    .core_rst_n(1'b1),
    .hclk(test_clock),
    .hresetn(1'b1),
    .lane_clk0(test_clock),
    .lane_clk1(test_clock),
    .lane_clk2(test_clock),
    .lane_clk3(test_clock),
    .lane_rst_n0(1'b1),
    .lane_rst_n1(1'b1),
    .lane_rst_n2(1'b1),
    .lane_rst_n3(1'b1),
    .phy_enable(1'b0),
    .phy_report_valid(),
    .phy_restart(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .ahb_haddr(12'd0),
    .ahb_hrdata(),
    .ahb_hsize(3'd0),
    .ahb_htrans(2'd0),
    .ahb_hwdata(32'd0),
    .lane_word0(34'd0),
    .lane_word1(34'd0),
    .lane_word2(34'd0),
    .lane_word3(34'd0),
    .phy_report(),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) test_clock = ~test_clock;

  // one xorshift stream per chain
  bit pattern [CHAINS][MAX_SHIFTS];
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      for (int shift = 0; shift < MAX_SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[31];
      end
    end
  end

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  logic first_seen [CHAINS];

  // new scan data after each falling edge, scan_out read just before the next rising edge
  initial begin
    int passing = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bad[chain] = -1;
    end

    #1;
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int offset = shift - length[chain];
        if (offset >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][offset]) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = shift;
              first_seen[chain] = scan_out[chain];
            end
          end
        end
        scan_in[chain] = pattern[chain][shift];
      end
    end

    // last comparison after the final edge
    @(negedge test_clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int offset = shifts - length[chain];
      compared[chain]++;
      if (scan_out[chain] !== pattern[chain][offset]) begin
        mismatches[chain]++;
        if (first_bad[chain] < 0) begin
          first_bad[chain] = shifts;
          first_seen[chain] = scan_out[chain];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        passing++;
        $display("chain %2d  %-9s  length %3d  pass  %0d bits", chain, domain[chain], length[chain], compared[chain]);
      end else begin
        $display("chain %2d  %-9s  length %3d  FAIL  %0d of %0d bits differ, first after shift %0d (read %b)",
                 chain, domain[chain], length[chain], mismatches[chain], compared[chain], first_bad[chain],
                 first_seen[chain]);
      end
    end
    $display("scan_flush: %0d of %0d chains pass", passing, CHAINS);
    if (passing != CHAINS) begin
      $fatal(1, "scan_flush: %0d chains fail", CHAINS - passing);
    end
    $finish;
  end

endmodule
