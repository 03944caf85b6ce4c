module hamburg_acq (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        lane_clk0,
  input  logic        lane_rst_n0,
  input  logic [33:0] lane_word0,
  input  logic        lane_clk1,
  input  logic        lane_rst_n1,
  input  logic [33:0] lane_word1,
  input  logic        lane_clk2,
  input  logic        lane_rst_n2,
  input  logic [33:0] lane_word2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n3,
  input  logic [33:0] lane_word3,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic [31:0] phy_report,
  output logic        phy_report_valid,
  input  logic        phy_enable,
  input  logic        phy_restart
);

  localparam int CORR_TAPS = 24;

  logic [3:0]   lane_clk;
  logic [3:0]   lane_rst_n;
  logic [33:0]  lane_word [4];

  assign lane_clk   = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_word[0] = lane_word0;
  assign lane_word[1] = lane_word1;
  assign lane_word[2] = lane_word2;
  assign lane_word[3] = lane_word3;

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // reset synchronizers
  logic core_rst_sync_n;
  logic hclk_rst_sync_n;
  logic hclk_core_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hclk_rst_sync_n)
  );

  // the core reset also clears the hclk side's settings request and the status ready flag
  reset_sync u_hclk_core_reset (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (hclk_core_rst_n)
  );

  // lane receivers
  logic [3:0]   lane_write_rst_n;
  logic [3:0]   lane_capture_enable;
  logic [3:0]   core_view_sync_n;
  logic [3:0]   core_lane_rst_n;
  logic [15:0]  write_gray_sync;
  logic [135:0] head_word;
  logic [11:0]  read_index;

  for (genvar k = 0; k < 4; k++) begin : g_lane

    reset_sync u_write_reset (
      .clk       (lane_clk[k]),
      .rst_in_n  (core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (lane_write_rst_n[k])
    );

    // A lane reset stops the capture and empties the lane in the core, as data in both clocks, so
    // that no register sees its assertion between edges.
    sync_bit u_capture_sync (
      .clk      (lane_clk[k]),
      .rst_n    (lane_write_rst_n[k]),
      .data_in  (lane_rst_n[k]),
      .data_out (lane_capture_enable[k])
    );

    sync_bit u_core_view_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_sync_n),
      .data_in  (lane_rst_n[k]),
      .data_out (core_view_sync_n[k])
    );

    // The view's release is held back four core cycles, so that the lane's last write, which its
    // capture synchronizer lets through up to four lane cycles after the assertion, has been
    // absorbed into the empty lane.
    logic [3:0] view_release;

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        view_release <= 4'd0;
      end else begin
        view_release <= {view_release[2:0], core_view_sync_n[k]};
      end
    end

    assign core_lane_rst_n[k] = core_view_sync_n[k] & (&view_release);

    lane_rx u_lane_rx (
      .lane_clk        (lane_clk[k]),
      .test_enable     (scan_en),
      .write_rst_n     (lane_write_rst_n[k]),
      .capture_enable  (lane_capture_enable[k]),
      .lane_word       (lane_word[k]),
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_sync_n),
      .write_gray_sync (write_gray_sync[4*k +: 4]),
      .read_index      (read_index[3*k +: 3]),
      .head_word       (head_word[34*k +: 34])
    );

  end

  // configuration and status, core side
  logic         cfg_enable;
  logic [253:0] cfg_code;
  logic [14:0]  cfg_threshold;
  logic [3:0]   cfg_forget;
  logic [15:0]  cfg_delta;
  logic [4:0]   cfg_shift;
  logic         configured;

  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_need;
  logic [294:0] cfg_data;
  logic         sts_ready;
  logic         sts_req;
  logic         sts_ack;
  logic [255:0] sts_data;

  // alignment
  logic         acquire;
  logic         word_valid;
  logic [127:0] word_data;
  logic [6:0]   word_index;
  logic [3:0]   symbol_index;
  logic         abandon;
  logic         locked;
  logic         overrun;
  logic [3:0]   overrun_lanes;
  logic         nsu_ready;

  assign acquire = configured & nsu_ready & cfg_enable & phy_enable;

  lane_align u_align (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .write_gray_sync (write_gray_sync),
    .head_word       (head_word),
    .lane_reset      (~core_lane_rst_n),
    .acquire         (acquire),
    .restart         (phy_restart),
    .read_index      (read_index),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_index      (word_index),
    .symbol_index    (symbol_index),
    .abandon         (abandon),
    .locked          (locked),
    .overrun         (overrun),
    .overrun_lanes   (overrun_lanes)
  );

  // accumulator
  logic         window_done;
  logic         done_half;
  logic         acc_read;
  logic [6:0]   acc_address;
  logic         acc_grant;
  logic [255:0] acc_data;
  logic         acc_data_valid;

  accumulator u_accumulator (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_index     (word_index),
    .symbol_index   (symbol_index),
    .abandon        (abandon),
    .window_done    (window_done),
    .done_half      (done_half),
    .bf_read        (acc_read),
    .bf_address     (acc_address),
    .bf_grant       (acc_grant),
    .bf_data        (acc_data),
    .bf_data_valid  (acc_data_valid)
  );

  // null-steering unit
  logic [127:0] weights;
  logic         weights_valid;
  logic [4:0]   queue_peak;

  nsu u_nsu (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_index    (word_index),
    .symbol_index  (symbol_index),
    .abandon       (abandon),
    .configured    (configured),
    .forget        (cfg_forget),
    .delta         (cfg_delta),
    .ready         (nsu_ready),
    .weights       (weights),
    .weights_valid (weights_valid),
    .queue_peak    (queue_peak)
  );

  // beamformer
  logic         bf_valid;
  logic         bf_half;
  logic [6:0]   bf_index;
  logic [55:0]  bf_data;

  beamformer u_beamformer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .symbol_index   (symbol_index),
    .abandon        (abandon),
    .window_done    (window_done),
    .done_half      (done_half),
    .weights        (weights),
    .weights_valid  (weights_valid),
    .shift          (cfg_shift),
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

  // correlator and peak detector
  logic         window_end;

  correlator #(
    .TAPS (CORR_TAPS)
  ) u_correlator (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_enable  (scan_en),
    .in_valid     (bf_valid),
    .in_half      (bf_half),
    .in_index     (bf_index),
    .in_data      (bf_data),
    .code         (cfg_code),
    .threshold    (cfg_threshold),
    .report       (phy_report),
    .report_valid (phy_report_valid),
    .window_end   (window_end)
  );

  // core copies of the settings, status towards hclk
  core_regs u_core_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .cfg_need      (cfg_need),
    .configured    (configured),
    .enable        (cfg_enable),
    .code          (cfg_code),
    .threshold     (cfg_threshold),
    .forget        (cfg_forget),
    .delta         (cfg_delta),
    .shift         (cfg_shift),
    .locked        (locked),
    .weights       (weights),
    .weights_valid (weights_valid),
    .overrun       (overrun),
    .overrun_lanes (overrun_lanes),
    .window_end    (window_end),
    .report        (phy_report),
    .report_valid  (phy_report_valid),
    .queue_peak    (queue_peak),
    .sts_ready     (sts_ready),
    .sts_req       (sts_req),
    .sts_data      (sts_data),
    .sts_ack       (sts_ack)
  );

  // AHB-Lite slave and register file
  ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .rst_n         (hclk_rst_sync_n),
    .core_rst_n    (hclk_core_rst_n),
    .test_enable   (scan_en),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hrdata        (ahb_hrdata),
    .hresp         (ahb_hresp),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .cfg_need      (cfg_need),
    .sts_ready     (sts_ready),
    .sts_req       (sts_req),
    .sts_data      (sts_data),
    .sts_ack       (sts_ack)
  );

endmodule
