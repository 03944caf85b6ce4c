`timescale 1ns / 1ps

module pause_tb;

  localparam realtime CORE_PERIOD = 7.142;
  localparam realtime LANE_PERIOD = 8.012;
  localparam realtime HCLK_PERIOD = 14.285;
  localparam realtime RESET_LENGTH = 120.0;

  localparam int WORDS = 127;
  localparam int WINDOW_WORDS = 16 * WORDS;
  localparam int LAST_SNAPSHOT = 15 * WORDS + 112;
  localparam int LATENCY_LIMIT = 2100;
  localparam int WEIGHTS_LIMIT = 160;
  localparam int MAX_WINDOWS = 16;

  localparam int PAUSED = 0;
  localparam int STEADY = 1;

  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_FORGET    = 12'h00C;
  localparam logic [11:0] ADDR_SHIFT     = 12'h014;
  localparam logic [11:0] ADDR_STATUS    = 12'h018;
  localparam logic [11:0] ADDR_LOST      = 12'h01C;
  localparam logic [11:0] ADDR_WINDOWS   = 12'h020;
  localparam logic [11:0] ADDR_CODE0     = 12'h080;

  string instance_name [2] = '{"paused lanes", "steady lanes"};

  int seed = 1;
  int pause = 400;
  int windows = 3;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  // random numbers
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  logic [31:0] data_key;

  function automatic logic [31:0] sample_word(int lane, int index);
    logic [31:0] hash;
    hash = 32'(index) * 32'h9E3779B1 ^ 32'(lane) * 32'h85EBCA77 ^ data_key;
    hash ^= hash >> 15;
    hash *= 32'h2C1B3C6D;
    hash ^= hash >> 12;
    hash *= 32'h297A2D39;
    hash ^= hash >> 15;
    return hash;
  endfunction

  // seed, skews and phases
  int          skew [4];
  realtime     lane_phase [4];
  realtime     core_phase;
  realtime     hclk_phase;
  logic [31:0] code [8];
  bit          ready = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pause=%d", pause));
    void'($value$plusargs("windows=%d", windows));
    if (windows < 3 || windows > MAX_WINDOWS)
      $fatal(1, "windows %0d outside 3 to %0d", windows, MAX_WINDOWS);
    random_state = 32'(seed) * 32'h9E3779B9 + 32'h2545F491;
    if (random_state == 0)
      random_state = 1;
    data_key = random32();
    for (int k = 0; k < 4; k++) begin
      skew[k] = int'(random32() % 4);
      lane_phase[k] = realtime'(random32() % 8012) / 1000.0;
    end
    core_phase = realtime'(random32() % 7142) / 1000.0;
    hclk_phase = realtime'(random32() % 14285) / 1000.0;
    for (int j = 0; j < 8; j++)
      code[j] = random32();
    code[7][31:30] = 2'b00;
    ready = 1;
  end

  // clocks
  logic       core_clk = 1'b0;
  logic       hclk = 1'b0;
  logic [3:0] lane_clk;
  longint     core_cycle = 0;

  initial begin
    wait (ready);
    fork
      begin
        #(core_phase);
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
      end
      begin
        #(hclk_phase);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // resets and static inputs
  logic       core_rst_n = 1'b0;
  logic [3:0] lane_rst_n = 4'b0000;
  logic       hresetn = 1'b0;
  logic       phy_enable = 1'b1;
  logic       phy_restart = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;

  // bus, shared by both blocks
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;

  // one block sees the pause, the other the same words without it
  logic [33:0] lane_word [2][4];
  logic        ahb_hreadyout [2];
  logic [31:0] ahb_hrdata [2];
  logic        ahb_hresp [2];
  logic [31:0] phy_report [2];
  logic        phy_report_valid [2];
  logic [15:0] scan_out [2];
  longint      weights_cycle [2] = '{-1, -1};
  longint      done_cycle [2] = '{-1, -1};
  logic        acquire [2];
  bit          lanes_on = 0;

  for (genvar i = 0; i < 2; i++) begin : g_block
    hamburg_acq u_block (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (16'h0000),
      .scan_out         (scan_out[i]),
      .lane_clk0        (lane_clk[0]),
      .lane_rst_n0      (lane_rst_n[0]),
      .lane_word0       (lane_word[i][0]),
      .lane_clk1        (lane_clk[1]),
      .lane_rst_n1      (lane_rst_n[1]),
      .lane_word1       (lane_word[i][1]),
      .lane_clk2        (lane_clk[2]),
      .lane_rst_n2      (lane_rst_n[2]),
      .lane_word2       (lane_word[i][2]),
      .lane_clk3        (lane_clk[3]),
      .lane_rst_n3      (lane_rst_n[3]),
      .lane_word3       (lane_word[i][3]),
      .hclk             (hclk),
      .hresetn          (hresetn),
      .ahb_hsel         (ahb_hsel),
      .ahb_haddr        (ahb_haddr),
      .ahb_htrans       (ahb_htrans),
      .ahb_hwrite       (ahb_hwrite),
      .ahb_hsize        (ahb_hsize),
      .ahb_hwdata       (ahb_hwdata),
      .ahb_hready       (1'b1),
      .ahb_hreadyout    (ahb_hreadyout[i]),
      .ahb_hrdata       (ahb_hrdata[i]),
      .ahb_hresp        (ahb_hresp[i]),
      .phy_report       (phy_report[i]),
      .phy_report_valid (phy_report_valid[i]),
      .phy_enable       (phy_enable),
      .phy_restart      (phy_restart)
    );

    assign acquire[i] = u_block.acquire;

    // order of the first window's end and its weights, to show which case was run
    always @(posedge core_clk) begin
      if (lanes_on && weights_cycle[i] < 0 && u_block.weights_valid)
        weights_cycle[i] <= core_cycle;
      if (lanes_on && done_cycle[i] < 0 && u_block.window_done)
        done_cycle[i] <= core_cycle;
    end
  end

  // lanes
  longint last_word_cycle [2][MAX_WINDOWS];
  longint snapshot_cycle [2];

  // word index that the lane drives in a lane cycle, -1 for valid 0
  function automatic int word_at(int lane, int cycle, int gap);
    int index;
    index = cycle - skew[lane];
    if (index < 0)
      return -1;
    if (index > LAST_SNAPSHOT) begin
      if (index <= LAST_SNAPSHOT + gap)
        return -1;
      index -= gap;
    end
    if (index >= windows * WINDOW_WORDS)
      return -1;
    return index;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic clock = 1'b0;
    int   cycle = 0;
    int   driven [2] = '{-1, -1};
    logic [33:0] word [2] = '{34'd0, 34'd0};

    assign lane_clk[k] = clock;
    assign lane_word[PAUSED][k] = word[PAUSED];
    assign lane_word[STEADY][k] = word[STEADY];

    initial begin
      wait (ready);
      #(lane_phase[k]);
      forever begin
        #(LANE_PERIOD / 2.0) clock = 1'b1;
        #(LANE_PERIOD / 2.0) clock = 1'b0;
      end
    end

    always @(posedge clock) begin
      // the words driven at the last edge are taken at this one
      for (int i = 0; i < 2; i++) begin
        if (driven[i] >= 0 && driven[i] % WINDOW_WORDS == WINDOW_WORDS - 1
            && last_word_cycle[i][driven[i] / WINDOW_WORDS] < core_cycle)
          last_word_cycle[i][driven[i] / WINDOW_WORDS] = core_cycle;
        if (driven[i] == LAST_SNAPSHOT && snapshot_cycle[i] < core_cycle)
          snapshot_cycle[i] = core_cycle;
      end

      if (lanes_on) begin
        driven[PAUSED] = word_at(k, cycle, pause);
        driven[STEADY] = word_at(k, cycle, 0);
        for (int i = 0; i < 2; i++) begin
          if (driven[i] >= 0)
            word[i] <= {1'b1, driven[i] % WORDS == 0, sample_word(k, driven[i])};
          else if (i == PAUSED && cycle > skew[k] + LAST_SNAPSHOT && cycle <= skew[k] + LAST_SNAPSHOT + pause)
            word[i] <= {2'b00, random32()};
          else
            word[i] <= '0;
        end
        cycle++;
      end
    end
  end

  // reports
  logic [31:0] report_value [2][$];
  longint      report_cycle [2][$];

  always @(posedge core_clk)
    for (int i = 0; i < 2; i++)
      if (core_rst_n && phy_report_valid[i] === 1'b1) begin
        report_value[i].push_back(phy_report[i]);
        report_cycle[i].push_back(core_cycle);
        $display("%t %s report 0x%08h window %0d lag %0d magnitude %0d", $realtime, instance_name[i],
                 phy_report[i], phy_report[i][31:24], phy_report[i][23:15], phy_report[i][14:0]);
      end else if (core_rst_n && phy_report_valid[i] !== 1'b0) begin
        fail($sformatf("%s: phy_report_valid is %b", instance_name[i], phy_report_valid[i]));
      end

  // bus transfers
  logic [31:0] read_data [2];

  task automatic transfer(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'h0;

    // sampled mid data phase, because hrdata returns to 0 at its end
    @(negedge hclk);
    for (int i = 0; i < 2; i++) begin
      read_data[i] = ahb_hrdata[i];
      if (ahb_hreadyout[i] !== 1'b1 || ahb_hresp[i] !== 1'b0)
        fail($sformatf("%s: AHB ready %b response %b at 0x%03h", instance_name[i], ahb_hreadyout[i],
                       ahb_hresp[i], address));
    end
    @(posedge hclk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    transfer(1'b1, address, data);
  endtask

  task automatic read_register(logic [11:0] address);
    transfer(1'b0, address, 32'h0);
  endtask

  // checks of one block
  task automatic check_reports(int i);
    int count;
    count = report_value[i].size();
    if (count != windows)
      fail($sformatf("%s: %0d reports for %0d windows", instance_name[i], count, windows));
    for (int w = 0; w < count && w < windows; w++) begin
      longint lag;
      lag = report_cycle[i][w] - last_word_cycle[i][w];
      if (report_value[i][w][31:24] != 8'(w))
        fail($sformatf("%s: report %0d carries window number %0d", instance_name[i], w, report_value[i][w][31:24]));
      if (lag < 0)
        fail($sformatf("%s, window %0d: reported %0d core cycles before its last word", instance_name[i], w, -lag));
      else if (lag > LATENCY_LIMIT)
        fail($sformatf("%s, window %0d: reported %0d core cycles after its last word, limit %0d", instance_name[i],
                       w, lag, LATENCY_LIMIT));
      $display("%s, window %0d: report 0x%08h, %0d core cycles after the last word", instance_name[i], w,
               report_value[i][w], lag);
    end
  endtask

  // stimulus and checks
  initial begin
    longint deadline;
    logic [31:0] status [2];

    wait (ready);
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      last_word_cycle[PAUSED][w] = -1;
      last_word_cycle[STEADY][w] = -1;
    end
    snapshot_cycle = '{-1, -1};
    $display("seed %0d pause %0d lane cycles, %0d windows", seed, pause, windows);
    $display("lane skews %0d %0d %0d %0d words, phases %0.3f %0.3f %0.3f %0.3f ns", skew[0], skew[1], skew[2],
             skew[3], lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]);

    // power-up resets
    #(RESET_LENGTH);
    hresetn = 1'b1;
    #(realtime'(random32() % 20000) / 1000.0);
    core_rst_n = 1'b1;
    #(realtime'(random32() % 20000) / 1000.0);
    lane_rst_n = 4'b1111;
    repeat (4) @(posedge hclk);

    // settings
    for (int j = 0; j < 8; j++)
      write_register(ADDR_CODE0 + 12'(4 * j), code[j]);
    write_register(ADDR_THRESHOLD, 32'd0);
    write_register(ADDR_FORGET, 32'd8);
    write_register(ADDR_SHIFT, 32'd12);
    write_register(ADDR_CTRL, 32'd1);

    status = '{32'h0, 32'h0};
    for (int n = 0; n < 200 && !(status[PAUSED][1] && status[STEADY][1]); n++) begin
      read_register(ADDR_STATUS);
      status = read_data;
    end
    if (!(status[PAUSED][1] && status[STEADY][1]))
      $fatal(1, "CONFIGURED not set after 200 reads of STATUS: 0x%08h 0x%08h", status[PAUSED], status[STEADY]);

    // The lanes start only once both cores may search, so that the first marker locks as symbol 0.
    deadline = core_cycle + 20000;
    while (!(acquire[PAUSED] === 1'b1 && acquire[STEADY] === 1'b1) && core_cycle < deadline)
      @(posedge core_clk);
    if (!(acquire[PAUSED] === 1'b1 && acquire[STEADY] === 1'b1))
      $fatal(1, "acquire still low 20000 core cycles after CONFIGURED: %b %b", acquire[PAUSED], acquire[STEADY]);
    @(posedge lane_clk[0]);
    lanes_on = 1;

    // last window at the pins, then the longest report latency and a margin
    deadline = core_cycle + 2 * windows * WINDOW_WORDS + 4 * pause + 10000;
    while (last_word_cycle[PAUSED][windows - 1] < 0 && core_cycle < deadline)
      @(posedge core_clk);
    if (last_word_cycle[PAUSED][windows - 1] < 0)
      $fatal(1, "the lanes did not finish window %0d", windows - 1);
    repeat (LATENCY_LIMIT + 600) @(posedge core_clk);

    // case actually run
    $display("paused lanes: last snapshot at the pins in core cycle %0d, window 0 ends in %0d",
             snapshot_cycle[PAUSED], last_word_cycle[PAUSED][0]);
    for (int i = 0; i < 2; i++)
      $display("%s: first weights_valid in core cycle %0d, first window_done in %0d", instance_name[i],
               weights_cycle[i], done_cycle[i]);
    if (weights_cycle[PAUSED] < 0 || done_cycle[PAUSED] < 0)
      fail("paused lanes: window 0 never ended or never got weights");
    else if (realtime'(pause) * LANE_PERIOD > realtime'(WEIGHTS_LIMIT) * CORE_PERIOD) begin
      if (weights_cycle[PAUSED] >= done_cycle[PAUSED])
        fail($sformatf("paused lanes: window 0 ended in core cycle %0d, before its weights in %0d, so the pause was too short to test",
                       done_cycle[PAUSED], weights_cycle[PAUSED]));
    end else if (done_cycle[PAUSED] >= weights_cycle[PAUSED]) begin
      fail($sformatf("paused lanes: window 0's weights came in core cycle %0d, before its end in %0d, so the pause was not short",
                     weights_cycle[PAUSED], done_cycle[PAUSED]));
    end

    // reports, window by window, against the block without the pause
    check_reports(PAUSED);
    check_reports(STEADY);
    for (int w = 0; w < windows && w < report_value[PAUSED].size() && w < report_value[STEADY].size(); w++)
      if (report_value[PAUSED][w] !== report_value[STEADY][w])
        fail($sformatf("paused lanes, window %0d: report 0x%08h (lag %0d magnitude %0d) differs from the steady lanes' 0x%08h (lag %0d magnitude %0d)",
                       w, report_value[PAUSED][w], report_value[PAUSED][w][23:15], report_value[PAUSED][w][14:0],
                       report_value[STEADY][w], report_value[STEADY][w][23:15], report_value[STEADY][w][14:0]));

    // window count and lost words
    read_register(ADDR_WINDOWS);
    for (int i = 0; i < 2; i++) begin
      $display("%s: WINDOWS reads 0x%08h", instance_name[i], read_data[i]);
      if (read_data[i] !== 32'(windows))
        fail($sformatf("%s: WINDOWS reads 0x%08h, expected %0d", instance_name[i], read_data[i], windows));
    end
    read_register(ADDR_LOST);
    for (int i = 0; i < 2; i++)
      if (read_data[i] !== 32'h0)
        fail($sformatf("%s: LOST reads 0x%08h at full rate", instance_name[i], read_data[i]));

    if (errors == 0) begin
      $display("PASS pause_tb seed %0d pause %0d", seed, pause);
      $finish;
    end else begin
      $display("FAIL pause_tb seed %0d pause %0d: %0d errors", seed, pause, errors);
      $fatal(1, "pause_tb failed");
    end
  end

  initial begin
    #(2.0e6);
    $fatal(1, "pause_tb timed out at %t", $realtime);
  end

endmodule
