`timescale 1ns / 1ps

module regs_tb;

  localparam realtime HCLK_PERIOD = 14.285;
  localparam realtime CORE_PERIOD = 7.142;
  localparam realtime HRESET_MIN  = 57.2;
  localparam realtime CORE_RESET_MIN = 32.1;

  localparam logic [31:0]  ID_VALUE = 32'h4841_0003;
  localparam logic [294:0] DEFAULTS = {5'd12, 16'h0100, 4'd8, 15'h0400, 254'd0, 1'b0};

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_STATUS    = 12'h018;
  localparam logic [11:0] ADDR_LOST      = 12'h01C;
  localparam logic [11:0] ADDR_WINDOWS   = 12'h020;
  localparam logic [11:0] ADDR_REPORT    = 12'h024;
  localparam logic [11:0] ADDR_QUEUE     = 12'h028;
  localparam logic [11:0] ADDR_WEIGHT0   = 12'h040;
  localparam logic [11:0] ADDR_CODE0     = 12'h080;

  // clocks and resets
  logic    hclk = 1'b0;
  logic    core_clk = 1'b0;
  logic    hresetn = 1'b0;
  logic    core_rst_n = 1'b0;
  realtime hclk_half;
  realtime core_half;
  realtime core_nominal;
  int      seed;

  // bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // core side
  logic         locked = 1'b0;
  logic [127:0] weights = '0;
  logic         weights_valid = 1'b0;
  logic         overrun = 1'b0;
  logic [3:0]   overrun_lanes = '0;
  logic         window_end = 1'b0;
  logic [31:0]  report = '0;
  logic         report_valid = 1'b0;
  logic [4:0]   queue_peak = '0;

  logic         core_enable;
  logic [253:0] core_code;
  logic [14:0]  core_threshold;
  logic [3:0]   core_forget;
  logic [15:0]  core_delta;
  logic [4:0]   core_shift;
  logic         configured;
  logic [294:0] core_settings;

  logic         hclk_rst_sync_n;
  logic         core_rst_sync_n;
  logic         hclk_core_rst_n;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_need;
  logic [294:0] cfg_data;
  logic         sts_ready;
  logic         sts_req;
  logic         sts_ack;
  logic [255:0] sts_data;

  assign core_settings = {core_shift, core_delta, core_forget, core_threshold, core_code, core_enable};

  logic test_mode = 1'b0;

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hclk_rst_sync_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_hclk_core_reset (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (hclk_core_rst_n)
  );

  ahb_regs u_ahb_regs (
    .hclk        (hclk),
    .rst_n       (hclk_rst_sync_n),
    .core_rst_n  (hclk_core_rst_n),
    .test_enable (1'b0),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .cfg_req     (cfg_req),
    .cfg_data    (cfg_data),
    .cfg_ack     (cfg_ack),
    .cfg_need    (cfg_need),
    .sts_ready   (sts_ready),
    .sts_req     (sts_req),
    .sts_data    (sts_data),
    .sts_ack     (sts_ack)
  );

  core_regs u_core_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (1'b0),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .cfg_need      (cfg_need),
    .configured    (configured),
    .enable        (core_enable),
    .code          (core_code),
    .threshold     (core_threshold),
    .forget        (core_forget),
    .delta         (core_delta),
    .shift         (core_shift),
    .locked        (locked),
    .weights       (weights),
    .weights_valid (weights_valid),
    .overrun       (overrun),
    .overrun_lanes (overrun_lanes),
    .window_end    (window_end),
    .report        (report),
    .report_valid  (report_valid),
    .queue_peak    (queue_peak),
    .sts_ready     (sts_ready),
    .sts_req       (sts_req),
    .sts_data      (sts_data),
    .sts_ack       (sts_ack)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %t: %s", $realtime, message);
  endtask

  // register model
  logic [294:0] model = DEFAULTS;
  logic [294:0] history [$];

  function automatic bit is_setting(input logic [9:0] word);
    return (word >= 10'h001 && word <= 10'h005) || (word >= 10'h020 && word <= 10'h027);
  endfunction

  function automatic logic [294:0] apply_write(input logic [294:0] settings, input logic [9:0] word, input logic [31:0] data);
    logic [294:0] result;
    result = settings;
    case (word)
      10'h001: result[0]       = data[0];
      10'h002: result[269:255] = data[14:0];
      10'h003: result[273:270] = data[3:0];
      10'h004: result[289:274] = data[15:0];
      10'h005: result[294:290] = data[4:0];
      10'h027: result[254:225] = data[29:0];
      default: begin
        if (word >= 10'h020 && word <= 10'h026) begin
          result[1 + 32 * (word - 10'h020) +: 32] = data;
        end
      end
    endcase
    return result;
  endfunction

  function automatic logic [31:0] settings_read(input logic [294:0] settings, input logic [9:0] word);
    logic [31:0] value;
    value = '0;
    case (word)
      10'h001: value[0]    = settings[0];
      10'h002: value[14:0] = settings[269:255];
      10'h003: value[3:0]  = settings[273:270];
      10'h004: value[15:0] = settings[289:274];
      10'h005: value[4:0]  = settings[294:290];
      10'h027: value[29:0] = settings[254:225];
      default: begin
        if (word >= 10'h020 && word <= 10'h026) begin
          value = settings[1 + 32 * (word - 10'h020) +: 32];
        end
      end
    endcase
    return value;
  endfunction

  function automatic bit in_history(input logic [294:0] value);
    foreach (history[i]) begin
      if (history[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // status reference
  logic [15:0]  expect_lost;
  logic [3:0]   expect_lost_lanes;
  logic [15:0]  expect_windows;
  logic [31:0]  expect_report;
  logic [127:0] expect_weights;
  logic         expect_weights_exist;

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      expect_lost          = '0;
      expect_lost_lanes    = '0;
      expect_windows       = '0;
      expect_report        = '0;
      expect_weights       = '0;
      expect_weights_exist = 1'b0;
    end else begin
      if (overrun && expect_lost != 16'hFFFF) begin
        expect_lost = expect_lost + 16'd1;
        expect_lost_lanes = expect_lost_lanes | overrun_lanes;
      end
      if (window_end) begin
        expect_windows = expect_windows + 16'd1;
      end
      if (report_valid) begin
        expect_report = report;
      end
      if (weights_valid) begin
        expect_weights       = weights;
        expect_weights_exist = 1'b1;
      end
    end
  end

  // background core events
  bit traffic = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (traffic) begin
        overrun      = ($urandom_range(0, 39) == 0);
        overrun_lanes = overrun ? 4'($urandom_range(1, 15)) : 4'd0;
        window_end   = ($urandom_range(0, 29) == 0);
        report_valid = ($urandom_range(0, 19) == 0);
        report       = report_valid ? $urandom : report;
        weights_valid = ($urandom_range(0, 49) == 0);
        weights      = weights_valid ? {$urandom, $urandom, $urandom, $urandom} : weights;
        if ($urandom_range(0, 63) == 0) begin
          locked = ~locked;
        end
        if ($urandom_range(0, 63) == 0) begin
          queue_peak = 5'($urandom_range(0, 16));
        end
      end
    end
  end

  task automatic stop_traffic();
    traffic = 1'b0;
    @(negedge core_clk);
    overrun       = 1'b0;
    overrun_lanes = '0;
    window_end    = 1'b0;
    report_valid  = 1'b0;
    weights_valid = 1'b0;
  endtask

  // transfer counters
  int cfg_req_rises = 0;
  int cfg_copies = 0;

  int sts_req_rises = 0;
  int hclk_cycles = 0;

  always @(posedge cfg_req) cfg_req_rises++;
  always @(posedge cfg_ack) cfg_copies++;

  // bus response never changes, reads in reset return 0
  always @(negedge hclk) begin
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail("hreadyout or hresp not OKAY");
    end
    if (!hclk_rst_sync_n && hrdata !== 32'd0) begin
      fail("hrdata not 0 during hclk reset");
    end
  end

  // core settings are always one complete register state
  logic [294:0] core_seen = DEFAULTS;
  logic [294:0] allowed [$];
  bit           window_open = 1'b0;
  bit           started = 1'b0;

  always @(negedge core_clk) begin
    if (started && core_settings !== core_seen) begin
      core_seen = core_settings;
      if (!in_history(core_settings)) begin
        fail($sformatf("core settings are a mix: %h", core_settings));
      end
      if (window_open) begin
        bit found;
        found = 1'b0;
        foreach (allowed[i]) begin
          if (allowed[i] == core_settings) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          fail("core settings outside the expected old and new values");
        end
      end
    end
  end

  // holding data changes only while the receiver cannot copy
  always @(cfg_data) begin
    if (started && (u_core_regs.u_cfg_req_sync.stage1 || (u_core_regs.u_cfg_req_sync.stage2 && !cfg_ack))) begin
      fail("settings holding registers changed while the core may copy");
    end
  end

  always @(sts_data) begin
    if (started && (u_ahb_regs.u_sts_req_sync.stage1 || (u_ahb_regs.u_sts_req_sync.stage2 && !sts_ack))) begin
      fail("status holding registers changed while hclk may copy");
    end
  end

  // the holding registers must not change between the receiver's first sample of the request and
  // its copy, nor within two periods of its clock before the copy. A zero-delay copy of changed
  // registers still looks whole, so the edge times are compared.
  realtime      status_changed = 0.0;
  realtime      settings_changed = 0.0;
  realtime      status_sampled;
  realtime      settings_sampled;
  bit           status_seen = 1'b0;
  bit           settings_seen = 1'b0;
  realtime      status_copy_edge = -1.0;
  realtime      settings_copy_edge = -1.0;
  realtime      hclk_rises [2];
  realtime      core_rises [2];
  int           status_breaks = 0;
  int           settings_breaks = 0;
  int           late_status_copies = 0;
  bit           status_withdrawn = 1'b0;
  logic [294:0] settings_copied [$];

  task automatic status_break(input realtime changed);
    status_breaks++;
    fail($sformatf("status copied %0.3f ns after a change of its holding registers, since hclk sampled the request", $realtime - changed));
  endtask

  task automatic settings_break(input realtime changed);
    settings_breaks++;
    fail($sformatf("settings copied %0.3f ns after a change of their holding registers, since the core sampled the request", $realtime - changed));
  endtask

  always @(sts_data) begin
    status_changed = $realtime;
    if (started && status_copy_edge == $realtime) begin
      status_break(status_changed);
    end
  end

  always @(cfg_data) begin
    settings_changed = $realtime;
    if (started && settings_copy_edge == $realtime) begin
      settings_break(settings_changed);
    end
  end

  always @(posedge hclk) begin
    if (started && u_ahb_regs.status_copy) begin
      status_copy_edge = $realtime;
      if (status_withdrawn) begin
        late_status_copies++;
      end
      if (status_changed >= hclk_rises[1] || (status_seen && status_changed >= status_sampled)) begin
        status_break(status_changed);
      end
    end
    if (!hclk_rst_sync_n || !sts_req) begin
      status_seen = 1'b0;
    end else if (!status_seen) begin
      status_seen = 1'b1;
      status_sampled = $realtime;
    end
    hclk_rises[1] = hclk_rises[0];
    hclk_rises[0] = $realtime;
    hclk_cycles++;
  end

  always @(posedge core_clk) begin
    if (started && u_core_regs.cfg_copy) begin
      settings_copy_edge = $realtime;
      settings_copied.push_back(cfg_data);
      if (settings_changed >= core_rises[1] || (settings_seen && settings_changed >= settings_sampled)) begin
        settings_break(settings_changed);
      end
    end
    if (!core_rst_sync_n || !cfg_req) begin
      settings_seen = 1'b0;
    end else if (!settings_seen) begin
      settings_seen = 1'b1;
      settings_sampled = $realtime;
    end
    core_rises[1] = core_rises[0];
    core_rises[0] = $realtime;
  end

  // first status load after each core reset, which must show the core unconfigured
  bit first_load_due = 1'b0;
  int first_loads = 0;

  always @(negedge core_rst_n) begin
    first_load_due = 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n && first_load_due && u_core_regs.sts_start) begin
      first_load_due = 1'b0;
      first_loads++;
      if (configured !== 1'b0) begin
        fail("first status load after a core reset shows the core configured");
      end
    end
  end

  always @(posedge sts_req) begin
    sts_req_rises++;
    status_withdrawn = 1'b0;
  end

  // four-phase order, every request answered unless a reset cut it short
  bit cfg_answered = 1'b0;
  bit cfg_cut = 1'b0;
  bit sts_answered = 1'b0;
  bit sts_cut = 1'b0;

  always @(posedge cfg_req) begin
    if (started && cfg_ack) begin
      fail("settings request raised while the acknowledge is high");
    end
    cfg_answered = 1'b0;
    cfg_cut = 1'b0;
  end

  always @(posedge sts_req) begin
    if (started && sts_ack) begin
      fail("status request raised while the acknowledge is high");
    end
    sts_answered = 1'b0;
    sts_cut = 1'b0;
  end

  always @(posedge cfg_ack) cfg_answered = 1'b1;
  always @(posedge sts_ack) sts_answered = 1'b1;

  always @(negedge hclk_rst_sync_n or negedge core_rst_sync_n) begin
    cfg_cut = 1'b1;
    sts_cut = 1'b1;
  end

  always @(negedge cfg_req) begin
    if (started && !cfg_answered && !cfg_cut) begin
      fail("settings request dropped without an acknowledge");
    end
  end

  always @(negedge sts_req) begin
    if (started && !sts_answered && !sts_cut) begin
      fail("status request dropped without an acknowledge");
    end
  end

  // event flags, set wins over clear
  int detect_races = 0;
  int overrun_races = 0;

  always @(negedge hclk) begin
    logic detect_next;
    logic overrun_next;
    logic detect_set;
    logic overrun_set;
    logic status_clear;
    #0.5;
    if (hclk_rst_sync_n) begin
      detect_set   = u_ahb_regs.status_copy && sts_data[200];
      overrun_set  = u_ahb_regs.status_copy && sts_data[201];
      status_clear = u_ahb_regs.data_phase && u_ahb_regs.data_write && u_ahb_regs.data_word == 10'h006;
      detect_next  = detect_set ? 1'b1 : ((status_clear && hwdata[8]) ? 1'b0 : u_ahb_regs.detect);
      overrun_next = overrun_set ? 1'b1 : ((status_clear && hwdata[9]) ? 1'b0 : u_ahb_regs.overrun);
      if (detect_set && status_clear && hwdata[8]) begin
        detect_races++;
      end
      if (overrun_set && status_clear && hwdata[9]) begin
        overrun_races++;
      end
      @(posedge hclk);
      #0.5;
      if (hclk_rst_sync_n && (u_ahb_regs.detect !== detect_next || u_ahb_regs.overrun !== overrun_next)) begin
        fail("DETECT or OVERRUN wrong after a copy or a write");
      end
    end
  end

  // bus transfers, driven on the falling edge
  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic bus_address(input logic write, input logic [11:0] address);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    bus_address(1'b1, address);
    @(negedge hclk);
    bus_idle();
    hwdata = data;
    @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    bus_address(1'b0, address);
    @(negedge hclk);
    bus_idle();
    data = hrdata;
  endtask

  task automatic model_write(input logic [9:0] word, input logic [31:0] data);
    model = apply_write(model, word, data);
    history.push_back(model);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    ahb_write(address, data);
    model_write(address[11:2], data);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s at %h read %h, expected %h", name, address, value, expected));
    end
  endtask

  function automatic logic [11:0] random_setting_address();
    int pick;
    pick = $urandom_range(0, 12);
    if (pick < 5) begin
      return 12'(4 * (pick + 1));
    end
    return 12'(12'h080 + 4 * (pick - 5));
  endfunction

  // a write that changes most bits of its field
  task automatic write_random_setting();
    logic [11:0] address;
    logic [31:0] current;
    address = random_setting_address();
    current = settings_read(model, address[11:2]);
    write_register(address, ~current ^ ($urandom & $urandom & $urandom));
  endtask

  task automatic pulse_hresetn(input realtime length);
    hresetn = 1'b0;
    model = DEFAULTS;
    history.push_back(model);
    #(length);
    hresetn = 1'b1;
  endtask

  task automatic pulse_core_reset(input realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  // four core_clk periods where core_clk runs slower than its own period
  function automatic realtime core_reset_length();
    return (8.0 * core_half > CORE_RESET_MIN) ? 8.0 * core_half : CORE_RESET_MIN;
  endfunction

  function automatic realtime phase_offset(input realtime period);
    return $urandom_range(0, int'(period * 1000.0) - 1) * 1ps;
  endfunction

  // a clock switch that makes no phase shorter than the faster of the two settings
  task automatic set_clocks(input realtime hclk_period, input realtime core_period);
    hclk_half = hclk_period / 2.0;
    core_half = core_period / 2.0;
    repeat (2) @(posedge hclk);
    repeat (2) @(posedge core_clk);
  endtask

  // a request rise after the count given, which may already have come
  task automatic wait_request_rise(input bit status, input int rises);
    int start;
    start = hclk_cycles;
    wait ((status ? sts_req_rises : cfg_req_rises) != rises || hclk_cycles - start > 400);
    if ((status ? sts_req_rises : cfg_req_rises) == rises) begin
      fail($sformatf("no %s request rose within 400 hclk cycles", status ? "status" : "settings"));
    end
  endtask

  // handshake idle and the core holding the register state
  task automatic wait_settled();
    int cycles;
    int quiet;
    cycles = 0;
    quiet = 0;
    while (quiet < 4) begin
      @(negedge hclk);
      cycles++;
      if (core_settings == model && !cfg_req && !cfg_ack && !u_ahb_regs.dirty && !u_ahb_regs.cfg_loaded && !u_ahb_regs.cfg_need_sync && hclk_rst_sync_n && core_rst_sync_n) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycles > 400) begin
        fail($sformatf("settings did not settle: core %h model %h", core_settings, model));
        return;
      end
    end
    if (!configured || cfg_need) begin
      fail("core not configured after a transfer");
    end
  endtask

  task automatic check_status(input logic detect_expected, input logic overrun_expected);
    logic [31:0] status_expected;
    repeat (30) @(negedge hclk);
    status_expected = {22'd0, overrun_expected, detect_expected, 5'd0, expect_weights_exist, configured, locked};
    check_read(ADDR_STATUS, status_expected, "STATUS");
    check_read(ADDR_LOST, {12'd0, expect_lost_lanes, expect_lost}, "LOST");
    check_read(ADDR_WINDOWS, {16'd0, expect_windows}, "WINDOWS");
    check_read(ADDR_REPORT, expect_report, "REPORT");
    check_read(ADDR_QUEUE, {27'd0, queue_peak}, "QUEUE");
    for (int a = 0; a < 4; a++) begin
      check_read(12'(ADDR_WEIGHT0 + 4 * a), expect_weights[32 * a +: 32], "WEIGHT");
    end
  endtask

  task automatic clear_flags();
    ahb_write(ADDR_STATUS, 32'h0000_0300);
  endtask

  function automatic logic [31:0] expected_read(input logic [9:0] word);
    case (word)
      10'h000: return ID_VALUE;
      10'h006: return {29'd0, expect_weights_exist, configured, locked};
      10'h007: return {12'd0, expect_lost_lanes, expect_lost};
      10'h008: return {16'd0, expect_windows};
      10'h009: return expect_report;
      10'h00A: return {27'd0, queue_peak};
      10'h010: return expect_weights[31:0];
      10'h011: return expect_weights[63:32];
      10'h012: return expect_weights[95:64];
      10'h013: return expect_weights[127:96];
      default: return settings_read(model, word);
    endcase
  endfunction

  task automatic quiesce();
    stop_traffic();
    repeat (30) @(negedge hclk);
    clear_flags();
  endtask

  task automatic check_map();
    quiesce();
    for (int word = 0; word < 1024; word++) begin
      check_read(12'(4 * word), expected_read(10'(word)), "register map");
    end
  endtask

  // tests
  task automatic test_defaults();
    logic [31:0] value;
    $display("test defaults");
    for (int word = 0; word < 1024; word++) begin
      if (is_setting(10'(word)) || word == 0) begin
        check_read(12'(4 * word), expected_read(10'(word)), "default");
      end
    end
    wait_settled();
    if (core_settings !== DEFAULTS) begin
      fail("core settings differ from the defaults");
    end
    ahb_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail("STATUS.CONFIGURED not set after the first transfer");
    end
  endtask

  task automatic test_register_map();
    int rises;
    $display("test register map");
    for (int word = 0; word < 1024; word++) begin
      if (is_setting(10'(word))) begin
        write_register(12'(4 * word), $urandom);
      end
    end
    wait_settled();
    check_map();

    // read-only and unmapped words take no write and start no transfer
    rises = cfg_req_rises;
    for (int word = 0; word < 1024; word++) begin
      if (!is_setting(10'(word))) begin
        logic [31:0] data;
        data = $urandom;
        if (word == 6) begin
          data[9:8] = 2'b00;
        end
        ahb_write(12'(4 * word), data);
      end
    end
    repeat (20) @(negedge hclk);
    if (cfg_req_rises != rises || u_ahb_regs.dirty) begin
      fail("a write outside the settings started a transfer");
    end
    check_map();

    // settings arrive at the core
    for (int i = 0; i < 20; i++) begin
      write_random_setting();
      if ($urandom_range(0, 1) == 0) begin
        wait_settled();
      end
    end
    wait_settled();
    check_map();
  endtask

  task automatic test_bus_corners();
    logic [31:0] data;
    $display("test hsize and hready");
    hsize = 3'b000;
    write_register(ADDR_THRESHOLD, 32'h0000_1234);
    hsize = 3'b010;
    check_read(ADDR_THRESHOLD, 32'h0000_1234, "byte write");

    // an address phase with hready low is not taken
    @(negedge hclk);
    bus_address(1'b1, ADDR_THRESHOLD);
    hready = 1'b0;
    @(negedge hclk);
    bus_idle();
    hready = 1'b1;
    hwdata = 32'h0000_4321;
    @(posedge hclk);
    check_read(ADDR_THRESHOLD, 32'h0000_1234, "hready low");

    // back-to-back write then read of one register
    @(negedge hclk);
    bus_address(1'b1, ADDR_CODE0);
    @(negedge hclk);
    bus_address(1'b0, ADDR_CODE0);
    hwdata = 32'hCAFE_F00D;
    model_write(10'h020, 32'hCAFE_F00D);
    @(negedge hclk);
    bus_idle();
    data = hrdata;
    if (data !== 32'hCAFE_F00D) begin
      fail($sformatf("read after write returned %h", data));
    end
    wait_settled();
  endtask

  task automatic test_status();
    $display("test status");
    clear_flags();
    traffic = 1'b1;
    repeat (3000) @(negedge core_clk);
    stop_traffic();
    check_status(1'b1, 1'b1);

    // each flag clears alone, a zero bit leaves it
    ahb_write(ADDR_STATUS, 32'hFFFF_FCFF);
    check_status(1'b1, 1'b1);
    ahb_write(ADDR_STATUS, 32'h0000_0100);
    check_status(1'b0, 1'b1);
    ahb_write(ADDR_STATUS, 32'h0000_0200);
    check_status(1'b0, 1'b0);

    // one report sets DETECT alone
    @(negedge core_clk);
    report = $urandom;
    report_valid = 1'b1;
    @(negedge core_clk);
    report_valid = 1'b0;
    check_status(1'b1, 1'b0);
    check_map();
  endtask

  task automatic test_w1c_race();
    int detect_before;
    int overrun_before;
    $display("test W1C race");
    detect_before = detect_races;
    overrun_before = overrun_races;
    fork
      begin
        for (int i = 0; i < 1200; i++) begin
          @(negedge core_clk);
          report_valid = 1'b1;
          report = $urandom;
          overrun = 1'b1;
          overrun_lanes = 4'b0001;
        end
        @(negedge core_clk);
        report_valid = 1'b0;
        overrun = 1'b0;
        overrun_lanes = '0;
      end
      begin
        @(negedge hclk);
        bus_address(1'b1, ADDR_STATUS);
        hwdata = 32'h0000_0300;
        repeat (700) @(negedge hclk);
        bus_idle();
        @(posedge hclk);
      end
    join
    if (detect_races - detect_before < 5 || overrun_races - overrun_before < 5) begin
      fail($sformatf("W1C race seen only %0d and %0d times", detect_races - detect_before, overrun_races - overrun_before));
    end
    check_status(1'b0, 1'b0);
  endtask

  task automatic test_counter_limits();
    $display("test counter limits");
    @(negedge core_clk);
    overrun = 1'b1;
    overrun_lanes = 4'b0100;
    window_end = 1'b1;
    repeat (65540) @(negedge core_clk);
    overrun = 1'b0;
    overrun_lanes = '0;
    window_end = 1'b0;
    check_status(1'b0, 1'b1);
    if (expect_lost !== 16'hFFFF) begin
      fail("LOST reference did not saturate");
    end
    clear_flags();
  endtask

  // address phase sampled at edge k after hresetn rises (0: while low)
  task automatic access_after_hresetn(input int edge_index, input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge hclk);
    hresetn = 1'b0;
    model = DEFAULTS;
    history.push_back(model);
    #(HRESET_MIN);
    @(negedge hclk);
    if (edge_index == 0) begin
      bus_address(write, address);
      @(negedge hclk);
      hresetn = 1'b1;
    end else begin
      hresetn = 1'b1;
      repeat (edge_index - 1) @(negedge hclk);
      bus_address(write, address);
      @(negedge hclk);
    end
    bus_idle();
    hwdata = data;
    read_data = hrdata;
    @(posedge hclk);
    if (write && edge_index >= 3) begin
      model_write(address[11:2], data);
    end
    wait (hclk_rst_sync_n === 1'b1);
  endtask

  task automatic test_first_access();
    logic [31:0] value;
    logic [31:0] data;
    logic [294:0] core_before;
    int rises;
    $display("test access right after hresetn");

    // status copies are nonzero before the reset
    traffic = 1'b1;
    repeat (400) @(negedge core_clk);
    stop_traffic();
    wait_settled();

    for (int k = 0; k <= 3; k++) begin
      core_before = core_settings;
      rises = cfg_req_rises;
      data = 32'h0000_7000 | 32'($urandom_range(0, 4095));
      access_after_hresetn(k, 1'b1, ADDR_THRESHOLD, data, value);
      repeat (30) @(negedge hclk);
      if (k < 3) begin
        if (cfg_req_rises != rises || core_settings !== core_before) begin
          fail($sformatf("hresetn or an ignored write at edge %0d started a transfer", k));
        end
      end
      check_read(ADDR_THRESHOLD, settings_read(model, 10'h002), $sformatf("write at edge %0d after hresetn", k));
      write_random_setting();
      wait_settled();

      access_after_hresetn(k, 1'b0, ADDR_ID, 32'd0, value);
      if (value !== ((k == 3) ? ID_VALUE : 32'd0)) begin
        fail($sformatf("read at edge %0d after hresetn returned %h", k, value));
      end

      access_after_hresetn(k, 1'b0, ADDR_LOST, 32'd0, value);
      if (value !== 32'd0) begin
        fail($sformatf("LOST read %h at edge %0d after hresetn, before any status copy", value, k));
      end
      if (expect_lost == 16'd0) begin
        fail("LOST is zero, the copy check proves nothing");
      end
      write_random_setting();
      wait_settled();
    end
    check_status(1'b0, 1'b0);
  endtask

  // reads stream into the reset, writes stream until it ends
  task automatic test_hresetn_mid_bus();
    logic [294:0] core_before;
    int rises;
    bit in_reset;
    $display("test hresetn in mid-bus traffic");
    for (int i = 0; i < 16; i++) begin
      wait_settled();
      core_before = core_settings;
      rises = cfg_req_rises;
      in_reset = 1'b0;
      fork
        begin
          @(negedge hclk);
          while (!in_reset || !hclk_rst_sync_n) begin
            if (!hresetn) begin
              in_reset = 1'b1;
            end
            if (in_reset) begin
              bus_address(1'b1, random_setting_address());
            end else begin
              bus_address(1'b0, 12'(4 * $urandom_range(0, 40)));
            end
            hwdata = $urandom;
            @(negedge hclk);
          end
          bus_idle();
          hwdata = $urandom;
          @(posedge hclk);
        end
        begin
          #($urandom_range(0, 150000) * 1ps);
          pulse_hresetn(HRESET_MIN + $urandom_range(0, 20000) * 1ps);
        end
      join
      repeat (30) @(negedge hclk);
      if (core_settings !== core_before || cfg_req_rises != rises) begin
        fail("a write during hclk reset reached the core");
      end
      check_map();
      write_random_setting();
    end
    wait_settled();
  endtask

  task automatic test_hresetn_after_transfers();
    logic [294:0] core_before;
    int rises;
    $display("test hresetn after 1, 2 and 3 transfers");
    for (int transfers = 1; transfers <= 3; transfers++) begin
      #($urandom_range(0, 20000) * 1ps);
      pulse_hresetn(HRESET_MIN);
      wait (hclk_rst_sync_n === 1'b1);
      rises = cfg_req_rises;
      for (int i = 0; i < transfers; i++) begin
        write_random_setting();
        wait_settled();
      end
      if (cfg_req_rises != rises + transfers) begin
        fail($sformatf("expected %0d transfers, saw %0d", transfers, cfg_req_rises - rises));
      end
      core_before = core_settings;
      rises = cfg_req_rises;
      #($urandom_range(0, 20000) * 1ps);
      pulse_hresetn(HRESET_MIN);
      repeat (40) @(negedge hclk);
      if (core_settings !== core_before || cfg_req_rises != rises || !configured) begin
        fail($sformatf("hresetn after %0d transfers changed the core settings", transfers));
      end
      check_map();
      write_random_setting();
      wait_settled();
    end
  endtask

  // test mode passes every reset port around its synchronizer, so after a core reset given in test
  // mode the settings and status transfers go on as soon as the port is released
  task automatic test_test_mode();
    $display("test test mode");
    quiesce();
    test_mode = 1'b1;
    repeat (4) @(posedge hclk);
    pulse_core_reset(CORE_RESET_MIN);
    wait_settled();
    write_random_setting();
    wait_settled();
    traffic = 1'b1;
    repeat (300) @(negedge core_clk);
    stop_traffic();
    check_status(1'b1, 1'b1);
    clear_flags();
    test_mode = 1'b0;
    repeat (4) @(posedge hclk);
    check_map();
  endtask

  task automatic test_core_reset_after_transfers();
    int copies;
    $display("test core reset after 1, 2 and 3 transfers");
    for (int transfers = 1; transfers <= 3; transfers++) begin
      #($urandom_range(0, 20000) * 1ps);
      pulse_core_reset(CORE_RESET_MIN);
      wait_settled();
      copies = 1;
      while (copies < transfers) begin
        write_random_setting();
        wait_settled();
        copies++;
      end
      copies = cfg_copies;
      #($urandom_range(0, 20000) * 1ps);
      core_rst_n = 1'b0;
      #1;
      if (core_settings !== DEFAULTS || configured || !cfg_need) begin
        fail("core reset did not return the settings to the defaults");
      end
      #(CORE_RESET_MIN - 1.0);
      core_rst_n = 1'b1;
      wait_settled();
      if (cfg_copies != copies + 1) begin
        fail($sformatf("core reset after %0d transfers took %0d copies", transfers, cfg_copies - copies));
      end
      check_map();
    end
  endtask

  // handshake states of the settings transfer, in the order of the steps that the specification's
  // section Clock-domain crossings gives; those marked need belong to the full copy that the core
  // requests with cfg_need after its reset. Each reset sweep counts the state in which each of its
  // resets lands, and fails when a state that its transfers pass through was never reached
  typedef enum int {
    HS_IDLE,
    HS_NEED,
    HS_PENDING,
    HS_PENDING_NEED,
    HS_LOADED,
    HS_LOADED_NEED,
    HS_REQUEST,
    HS_REQUEST_NEED,
    HS_COPY,
    HS_COPY_NEED,
    HS_ACK,
    HS_ACK_SEEN,
    HS_REQUEST_LOW,
    HS_ACK_DROP,
    HS_ACK_LOW,
    HS_HCLK_RESET,
    HS_OTHER
  } handshake_t;

  localparam int HS_COUNT = 17;

  function automatic string state_short(input int state);
    case (state)
      HS_IDLE:         return "idle";
      HS_NEED:         return "need";
      HS_PENDING:      return "pending";
      HS_PENDING_NEED: return "pending-need";
      HS_LOADED:       return "loaded";
      HS_LOADED_NEED:  return "loaded-need";
      HS_REQUEST:      return "request";
      HS_REQUEST_NEED: return "request-need";
      HS_COPY:         return "copy";
      HS_COPY_NEED:    return "copy-need";
      HS_ACK:          return "ack";
      HS_ACK_SEEN:     return "ack-seen";
      HS_REQUEST_LOW:  return "request-low";
      HS_ACK_DROP:     return "ack-drop";
      HS_ACK_LOW:      return "ack-low";
      HS_HCLK_RESET:   return "hclk-reset";
      default:         return "other";
    endcase
  endfunction

  function automatic string state_name(input int state);
    case (state)
      HS_IDLE:         return "no transfer and nothing to send";
      HS_NEED:         return "cfg_need high, not yet through the hclk synchronizer";
      HS_PENDING:      return "settings dirty, holding registers load at the next hclk edge";
      HS_PENDING_NEED: return "cfg_need seen, holding registers load at the next hclk edge";
      HS_LOADED:       return "holding registers loaded, cfg_req rises at the next hclk edge";
      HS_LOADED_NEED:  return "holding registers loaded for cfg_need, cfg_req rises at the next hclk edge";
      HS_REQUEST:      return "cfg_req high, not yet through the core synchronizer";
      HS_REQUEST_NEED: return "cfg_req high for cfg_need, not yet through the core synchronizer";
      HS_COPY:         return "cfg_req seen, the core copies at its next edge";
      HS_COPY_NEED:    return "cfg_req seen for cfg_need, the core copies at its next edge";
      HS_ACK:          return "cfg_ack high, not yet through the hclk synchronizer";
      HS_ACK_SEEN:     return "cfg_ack seen, cfg_req drops at the next hclk edge";
      HS_REQUEST_LOW:  return "cfg_req low, not yet through the core synchronizer";
      HS_ACK_DROP:     return "cfg_req low seen, cfg_ack drops at the next core edge";
      HS_ACK_LOW:      return "cfg_ack low, not yet through the hclk synchronizer";
      HS_HCLK_RESET:   return "the hclk side in reset";
      default:         return "levels that no step of a transfer gives";
    endcase
  endfunction

  // the state from the levels of both sides; a core in reset gives the levels of a core that has
  // raised cfg_need and not yet copied, so its transfer is still classified
  function automatic handshake_t handshake_state();
    if (!hclk_rst_sync_n) begin
      return HS_HCLK_RESET;
    end
    if (cfg_req) begin
      if (!cfg_ack) begin
        if (!u_core_regs.cfg_req_sync) begin
          return cfg_need ? HS_REQUEST_NEED : HS_REQUEST;
        end
        return cfg_need ? HS_COPY_NEED : HS_COPY;
      end
      return u_ahb_regs.cfg_ack_sync ? HS_ACK_SEEN : HS_ACK;
    end
    if (u_ahb_regs.cfg_loaded) begin
      return cfg_need ? HS_LOADED_NEED : HS_LOADED;
    end
    if (cfg_ack) begin
      return u_core_regs.cfg_req_sync ? HS_REQUEST_LOW : HS_ACK_DROP;
    end
    if (u_core_regs.cfg_req_sync) begin
      return HS_OTHER;
    end
    if (u_ahb_regs.cfg_ack_sync) begin
      return HS_ACK_LOW;
    end
    if (u_ahb_regs.dirty) begin
      return HS_PENDING;
    end
    if (u_ahb_regs.cfg_need_sync) begin
      return HS_PENDING_NEED;
    end
    return cfg_need ? HS_NEED : HS_IDLE;
  endfunction

  // the states that a transfer passes through while both sides run: every state for one that a
  // write starts; for the full copy after a core reset, those from the request on, since with both
  // clocks at their periods the hclk side sees cfg_need and loads while the core is still in reset
  // (whether the load is still pending at the core's release depends on the clocks' phase)
  function automatic bit [HS_COUNT-1:0] transfer_states(input bit after_core_reset);
    bit [HS_COUNT-1:0] states;
    states = '0;
    states[HS_IDLE]        = 1'b1;
    states[HS_ACK]         = 1'b1;
    states[HS_ACK_SEEN]    = 1'b1;
    states[HS_REQUEST_LOW] = 1'b1;
    states[HS_ACK_DROP]    = 1'b1;
    states[HS_ACK_LOW]     = 1'b1;
    if (after_core_reset) begin
      states[HS_REQUEST_NEED] = 1'b1;
      states[HS_COPY_NEED]    = 1'b1;
    end else begin
      states[HS_PENDING]     = 1'b1;
      states[HS_LOADED]      = 1'b1;
      states[HS_REQUEST]     = 1'b1;
      states[HS_COPY]        = 1'b1;
    end
    return states;
  endfunction

  // counts of landings: each sweep by the transfer's start, a write (0) or a core reset (1)
  localparam int LANDED_HRESETN = 0;
  localparam int LANDED_CORE    = 2;
  localparam int LANDED_FIRST   = 4;
  localparam int LANDED_SECOND  = 5;

  int landed [6][HS_COUNT];
  bit first_landed;

  task automatic note_landing(input int sweep);
    landed[sweep][int'(handshake_state())]++;
  endtask

  // in the test of both resets, the first reset to assert and the second are counted apart
  task automatic note_both_landing();
    note_landing(first_landed ? LANDED_SECOND : LANDED_FIRST);
    first_landed = 1'b1;
  endtask

  task automatic report_landings(input string sweep, input int index, input bit [HS_COUNT-1:0] required);
    int    reached;
    int    states;
    int    resets;
    string note;
    reached = 0;
    states = 0;
    resets = 0;
    for (int state = 0; state < HS_COUNT; state++) begin
      resets += landed[index][state];
      if (required[state]) begin
        note = "";
      end else begin
        note = ", not required";
      end
      if (required[state] || landed[index][state] != 0) begin
        $display("%s, state %s (%s): %0d%s", sweep, state_short(state), state_name(state), landed[index][state], note);
      end
      if (required[state]) begin
        states++;
        if (landed[index][state] != 0) begin
          reached++;
        end else begin
          fail($sformatf("%s: no reset landed in handshake state %s (%s)", sweep, state_short(state), state_name(state)));
        end
      end
    end
    if (states == 0) begin
      $display("%s: %0d resets, no state required", sweep, resets);
    end else begin
      $display("%s: %0d resets, %0d of %0d handshake states reached", sweep, resets, reached, states);
    end
  endtask

  // a sweep's 192 offsets, a sixteenth of an hclk cycle apart over 12 hclk cycles, in a random
  // order: the clocks' phase drifts slowly from step to step, and in the order of the offsets a
  // state of one core cycle could move along with the sweep and be passed over
  localparam int SWEEP_STEPS = 192;
  int sweep_order [SWEEP_STEPS];

  task automatic shuffle_sweep();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      sweep_order[step] = step;
    end
    for (int step = SWEEP_STEPS - 1; step > 0; step--) begin
      int other;
      int value;
      other = $urandom_range(0, step);
      value = sweep_order[step];
      sweep_order[step] = sweep_order[other];
      sweep_order[other] = value;
    end
  endtask

  function automatic realtime sweep_offset(input int step);
    return sweep_order[step] * HCLK_PERIOD / 16.0 + $urandom_range(0, 2000) * 1ps;
  endfunction

  // the transfer that a sweep's reset lands in: a write starts it, or a core reset of minimum
  // length, after which the core requests a full copy; the sweep's offset counts from the write's
  // data phase or from the core's synchronized reset release
  task automatic start_transfer(input bit after_core_reset);
    if (after_core_reset) begin
      pulse_core_reset(CORE_RESET_MIN);
      wait (core_rst_sync_n === 1'b1);
    end else begin
      write_random_setting();
    end
  endtask

  task automatic test_hresetn_sweep();
    logic [294:0] old_value;
    logic [294:0] new_value;
    int delivered [2];
    $display("test hresetn in every cycle of a transfer");
    traffic = 1'b1;
    for (int kind = 0; kind < 2; kind++) begin
      delivered[kind] = 0;
      shuffle_sweep();
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        wait_settled();
        old_value = core_settings;
        if (kind == 0) begin
          start_transfer(1'b0);
          allowed = {old_value, model};
          window_open = 1'b1;
        end else begin
          allowed = {old_value, DEFAULTS};
          window_open = 1'b1;
          start_transfer(1'b1);
        end
        new_value = model;
        #(sweep_offset(step));
        note_landing(LANDED_HRESETN + kind);
        pulse_hresetn(HRESET_MIN + $urandom_range(0, 1) * $urandom_range(0, 20000) * 1ps);
        wait (hclk_rst_sync_n === 1'b1);
        if (core_settings == new_value) begin
          delivered[kind]++;
        end
        write_random_setting();
        allowed.push_back(model);
        wait_settled();
        window_open = 1'b0;
        if ($urandom_range(0, 7) == 0) begin
          quiesce();
          check_status(1'b0, 1'b0);
          traffic = 1'b1;
        end
      end
    end
    $display("hresetn sweep: new setting delivered in %0d of %0d steps", delivered[0], SWEEP_STEPS);
    $display("hresetn sweep: full copy after a core reset delivered in %0d of %0d steps", delivered[1], SWEEP_STEPS);
    report_landings("hresetn sweep after a write", LANDED_HRESETN, transfer_states(1'b0));
    report_landings("hresetn sweep after a core reset", LANDED_HRESETN + 1, transfer_states(1'b1));
    check_map();
  endtask

  task automatic test_core_reset_sweep();
    logic [294:0] old_value;
    $display("test core reset in every cycle of a transfer");
    traffic = 1'b1;
    for (int kind = 0; kind < 2; kind++) begin
      shuffle_sweep();
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        wait_settled();
        old_value = core_settings;
        if (kind == 0) begin
          start_transfer(1'b0);
          allowed = {old_value, model, DEFAULTS};
          window_open = 1'b1;
        end else begin
          allowed = {old_value, DEFAULTS};
          window_open = 1'b1;
          start_transfer(1'b1);
        end
        #(sweep_offset(step));
        note_landing(LANDED_CORE + kind);
        pulse_core_reset(CORE_RESET_MIN + $urandom_range(0, 1) * $urandom_range(0, 20000) * 1ps);
        wait_settled();
        window_open = 1'b0;
      end
    end
    report_landings("core reset sweep after a write", LANDED_CORE, transfer_states(1'b0));
    report_landings("core reset sweep after a core reset", LANDED_CORE + 1, transfer_states(1'b1));
    quiesce();
    check_status(1'b0, 1'b0);
    check_map();
  endtask

  // 40 cases at random points after a write, then the first reset swept over the transfer's
  // cycles as above; the two resets assert in either order, up to 30 ns apart
  task automatic test_both_resets();
    logic [294:0] old_value;
    realtime      hresetn_delay;
    realtime      core_delay;
    $display("test both resets together");
    traffic = 1'b1;
    shuffle_sweep();
    for (int i = 0; i < 40 + SWEEP_STEPS; i++) begin
      wait_settled();
      old_value = core_settings;
      write_random_setting();
      allowed = {old_value, model, DEFAULTS};
      window_open = 1'b1;
      if (i < 40) begin
        #($urandom_range(0, 200000) * 1ps);
        hresetn_delay = $urandom_range(0, 30000) * 1ps;
        core_delay = $urandom_range(0, 30000) * 1ps;
      end else begin
        #(sweep_offset(i - 40));
        hresetn_delay = 0.0;
        core_delay = 0.0;
        if ($urandom_range(0, 1) == 0) begin
          hresetn_delay = $urandom_range(0, 30000) * 1ps;
        end else begin
          core_delay = $urandom_range(0, 30000) * 1ps;
        end
      end
      first_landed = 1'b0;
      fork
        begin
          #(hresetn_delay);
          note_both_landing();
          pulse_hresetn(HRESET_MIN + $urandom_range(0, 30000) * 1ps);
        end
        begin
          #(core_delay);
          note_both_landing();
          pulse_core_reset(CORE_RESET_MIN + $urandom_range(0, 30000) * 1ps);
        end
      join
      wait_settled();
      window_open = 1'b0;
      if (core_settings !== DEFAULTS) begin
        fail("core settings not at the defaults after both resets");
      end
    end
    report_landings("both resets, first", LANDED_FIRST, transfer_states(1'b0));
    report_landings("both resets, second", LANDED_SECOND, '0);
    check_map();
  endtask

  // core resets while a status request crosses to a slow hclk, where the hclk side can still
  // copy on the withdrawn request well after the core's release
  task automatic test_status_sweep(input realtime hclk_period);
    string sweep;
    int    last;
    int    resets;
    int    held;
    int    late_before;
    int    breaks_before;
    int    rises;
    sweep = $sformatf("status sweep at hclk %0.1f MHz", 1000.0 / hclk_period);
    $display("test %s", sweep);
    set_clocks(hclk_period, core_nominal);
    last = int'($ceil(4.0 * hclk_period / core_nominal));
    resets = 0;
    held = 0;
    late_before = late_status_copies;
    breaks_before = status_breaks;
    for (int k = 0; k <= last; k++) begin
      for (int pass = 0; pass < 2; pass++) begin
        wait_settled();
        traffic = 1'b1;
        rises = sts_req_rises;
        wait_request_rise(1'b1, rises);
        repeat (k) @(posedge core_clk);
        #(phase_offset(core_nominal));
        if (sts_req && !sts_ack && (u_ahb_regs.u_sts_req_sync.stage1 || u_ahb_regs.u_sts_req_sync.stage2)) begin
          held++;
        end
        status_withdrawn = sts_req;
        fork
          pulse_core_reset(CORE_RESET_MIN);
          stop_traffic();
        join
        resets++;

        // a late copy may set the flags for events from before the reset
        wait_settled();
        clear_flags();
        check_status(1'b0, 1'b0);
      end
    end
    $display("%s: %0d resets, %0d with the request held at hclk, %0d withdrawn requests copied, %0d copies broke the holding rule",
             sweep, resets, held, late_status_copies - late_before, status_breaks - breaks_before);
    if (status_breaks != breaks_before) begin
      fail($sformatf("%s: %0d copies of holding registers changed since the request was sampled", sweep, status_breaks - breaks_before));
    end
    if (held == 0 || late_status_copies == late_before) begin
      fail($sformatf("%s: no reset withdrew a request that hclk still held", sweep));
    end
    set_clocks(HCLK_PERIOD, core_nominal);
    check_map();
  endtask

  // hresetn while a settings request crosses to a slow core_clk, then a write as soon as the hclk
  // side serves one, whose load must wait until the request in flight has completed
  task automatic test_settings_sweep(input realtime core_period);
    string        sweep;
    int           last;
    int           resets;
    int           held;
    int           lost;
    int           breaks_before;
    int           rises;
    logic [294:0] old_value;
    logic [294:0] sent;
    set_clocks(HCLK_PERIOD, core_period);
    last = int'($ceil(6.0 * core_period / HCLK_PERIOD));
    traffic = 1'b1;
    for (int kind = 0; kind < 2; kind++) begin
      sweep = $sformatf("settings sweep at core_clk %0.1f MHz after a ", 1000.0 / core_period);
      if (kind == 0) begin
        sweep = {sweep, "write"};
      end else begin
        sweep = {sweep, "core reset"};
      end
      $display("test %s", sweep);
      resets = 0;
      held = 0;
      lost = 0;
      breaks_before = settings_breaks;
      for (int k = 0; k <= last; k++) begin
        for (int pass = 0; pass < 2; pass++) begin
          wait_settled();
          old_value = core_settings;
          settings_copied.delete();
          rises = cfg_req_rises;
          if (kind == 0) begin
            write_random_setting();
            allowed = {old_value, model};
            window_open = 1'b1;
          end else begin
            allowed = {old_value, DEFAULTS, model};
            window_open = 1'b1;
            pulse_core_reset(core_reset_length());
          end
          wait_request_rise(1'b0, rises);
          sent = cfg_data;
          if (sent !== model) begin
            fail($sformatf("%s: holding registers %h at the request, settings %h", sweep, sent, model));
          end
          repeat (k) @(posedge hclk);
          #(phase_offset(HCLK_PERIOD));
          if (cfg_req && !cfg_ack && (u_core_regs.u_cfg_req_sync.stage1 || u_core_regs.u_cfg_req_sync.stage2)) begin
            held++;
          end
          pulse_hresetn(HRESET_MIN);
          resets++;

          // the first address phase served is the one after the synchronized release
          wait (hclk_rst_sync_n === 1'b1);
          write_random_setting();
          allowed.push_back(model);
          wait_settled();
          window_open = 1'b0;

          // the request in flight arrives first, every later copy carries the new write
          if (settings_copied.size() == 0 || settings_copied[0] !== sent) begin
            lost++;
            fail($sformatf("%s: the transfer in flight at hresetn (%0d hclk cycles after the request) was not delivered", sweep, k));
          end
          for (int i = 1; i < settings_copied.size(); i++) begin
            if (settings_copied[i] !== model) begin
              fail($sformatf("%s: copy %0d after the request carried %h, expected %h", sweep, i, settings_copied[i], model));
            end
          end
        end
      end
      $display("%s: %0d resets, %0d with the request held in the core, %0d copies broke the holding rule, %0d transfers in flight lost",
               sweep, resets, held, settings_breaks - breaks_before, lost);
      if (settings_breaks != breaks_before) begin
        fail($sformatf("%s: %0d copies of holding registers changed since the request was sampled", sweep, settings_breaks - breaks_before));
      end
      if (held == 0) begin
        fail($sformatf("%s: no hresetn landed while the core held the request", sweep));
      end
    end
    set_clocks(HCLK_PERIOD, core_nominal);
    check_map();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 12);
    $printtimescale;
    history.push_back(DEFAULTS);

    // random phase, and a core clock a little off nominal so the phase drifts
    hclk_half = HCLK_PERIOD / 2.0;
    core_nominal = CORE_PERIOD * (1.0 + ($urandom_range(0, 6000) - 3000.0) * 1.0e-6);
    core_half = core_nominal / 2.0;
    fork
      begin
        #($urandom_range(0, 14285) * 1ps);
        forever begin
          #(hclk_half);
          hclk = ~hclk;
        end
      end
      begin
        #($urandom_range(0, 7142) * 1ps);
        forever begin
          #(core_half);
          core_clk = ~core_clk;
        end
      end
    join_none
    $display("seed %0d, core clock period %0.4f ns", seed, 2.0 * core_half);

    #($urandom_range(60000, 120000) * 1ps);
    if ($urandom_range(0, 1) == 0) begin
      hresetn = 1'b1;
      #($urandom_range(0, 50000) * 1ps);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #($urandom_range(0, 50000) * 1ps);
      hresetn = 1'b1;
    end
    wait (hclk_rst_sync_n === 1'b1);
    wait (core_rst_sync_n === 1'b1);
    core_seen = core_settings;
    started = 1'b1;

    test_defaults();
    test_register_map();
    test_bus_corners();
    test_status();
    test_w1c_race();
    test_counter_limits();
    test_first_access();
    test_hresetn_mid_bus();
    test_hresetn_after_transfers();
    test_core_reset_after_transfers();
    test_test_mode();
    test_hresetn_sweep();
    test_core_reset_sweep();
    test_both_resets();
    test_status_sweep(50.0);
    test_status_sweep(57.143);
    test_settings_sweep(100.0);
    test_settings_sweep(58.824);

    $display("transfers %0d, W1C races %0d DETECT and %0d OVERRUN", cfg_copies, detect_races, overrun_races);
    $display("first status loads after a core reset: %0d", first_loads);
    if (first_loads == 0) begin
      fail("no first status load after a core reset was checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL regs_tb seed %0d: %0d errors", seed, errors);
    end
    $display("PASS regs_tb seed %0d", seed);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL regs_tb: timeout");
  end

endmodule
