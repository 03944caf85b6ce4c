module core_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         cfg_req,
  input  logic [294:0] cfg_data,
  output logic         cfg_ack,
  output logic         cfg_need,
  output logic         configured,
  output logic         enable,
  output logic [253:0] code,
  output logic [14:0]  threshold,
  output logic [3:0]   forget,
  output logic [15:0]  delta,
  output logic [4:0]   shift,

  input  logic         locked,
  input  logic [127:0] weights,
  input  logic         weights_valid,
  input  logic         overrun,
  input  logic [3:0]   overrun_lanes,
  input  logic         window_end,
  input  logic [31:0]  report,
  input  logic         report_valid,
  input  logic [4:0]   queue_peak,
  input  logic         sts_ready,
  output logic         sts_req,
  output logic [255:0] sts_data,
  input  logic         sts_ack
);

  // settings copy
  // After a core reset the first copy waits for the first status load, so that the first status
  // transfer still shows the core unconfigured.
  logic cfg_req_sync;
  logic cfg_copy;
  logic sts_started;

  sync_bit u_cfg_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cfg_req),
    .data_out (cfg_req_sync)
  );

  assign cfg_copy = cfg_req_sync & ~cfg_ack & sts_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_copy | (cfg_ack & cfg_req_sync);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
      cfg_need   <= 1'b1;
    end else if (cfg_copy) begin
      configured <= 1'b1;
      cfg_need   <= 1'b0;
    end
  end

  // Gates in front of registers with a reset are held open during reset. A simulator that starts
  // with the reset already low sees no reset edge, and the registers then take their reset values
  // only at clock edges.
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (cfg_copy | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 1'b0;
      code      <= '0;
      threshold <= 15'h0400;
      forget    <= 4'd8;
      delta     <= 16'h0100;
      shift     <= 5'd12;
    end else if (cfg_copy) begin
      enable    <= cfg_data[0];
      code      <= cfg_data[254:1];
      threshold <= cfg_data[269:255];
      forget    <= cfg_data[273:270];
      delta     <= cfg_data[289:274];
      shift     <= cfg_data[294:290];
    end
  end

  // event counters
  logic [15:0]  lost;
  logic [15:0]  windows;
  logic [31:0]  last_report;
  logic [127:0] last_weights;
  logic         weights_exist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
    end else if (overrun && lost != 16'hFFFF) begin
      lost <= lost + 16'd1;
    end
  end

  // lanes of the counted events
  logic [3:0] lost_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_lanes <= '0;
    end else if (overrun && lost != 16'hFFFF) begin
      lost_lanes <= lost_lanes | overrun_lanes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows <= '0;
    end else if (window_end) begin
      windows <= windows + 16'd1;
    end
  end

  logic report_clk;

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_report <= '0;
    end else if (report_valid) begin
      last_report <= report;
    end
  end

  logic weights_clk;

  clock_gate u_weights_gate (
    .clk         (clk),
    .enable      (weights_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (weights_clk)
  );

  always_ff @(posedge weights_clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_exist <= 1'b0;
      last_weights  <= '0;
    end else if (weights_valid) begin
      weights_exist <= 1'b1;
      last_weights  <= weights;
    end
  end

  // status transfer to hclk
  logic         sts_ack_sync;
  logic         sts_ready_sync;
  logic         sts_loaded;
  logic         sts_start;
  logic [205:0] sts_hold;

  sync_bit u_sts_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (sts_ack),
    .data_out (sts_ack_sync)
  );

  // After a core reset the hclk side may still copy on the request that the reset withdrew, so the
  // first load waits for the hclk side's ready flag, which that reset clears. The holding registers
  // have no reset and are not loaded before then, so such a copy reads stable data.
  sync_bit u_sts_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (sts_ready),
    .data_out (sts_ready_sync)
  );

  assign sts_start = sts_ready_sync & ~sts_req & ~sts_loaded & ~sts_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_started <= 1'b0;
    end else if (sts_start) begin
      sts_started <= 1'b1;
    end
  end

  // events since the last copy, an event in the loading cycle kept for the next copy
  logic detect_event;
  logic overrun_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_event  <= 1'b0;
      overrun_event <= 1'b0;
    end else if (sts_start) begin
      detect_event  <= report_valid;
      overrun_event <= overrun;
    end else begin
      detect_event  <= detect_event | report_valid;
      overrun_event <= overrun_event | overrun;
    end
  end

  logic status_clk;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (sts_start),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    sts_hold <= {lost_lanes, overrun_event, detect_event, queue_peak, last_report, windows, lost, last_weights, weights_exist,
                 configured, locked};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_loaded <= 1'b0;
      sts_req    <= 1'b0;
    end else begin
      sts_loaded <= sts_start;
      if (sts_loaded) begin
        sts_req <= 1'b1;
      end else if (sts_ack_sync) begin
        sts_req <= 1'b0;
      end
    end
  end

  assign sts_data = {50'd0, sts_hold};

endmodule
