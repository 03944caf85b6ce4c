module ahb_regs (
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         test_enable,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  output logic         cfg_req,
  output logic [294:0] cfg_data,
  input  logic         cfg_ack,
  input  logic         cfg_need,

  output logic         sts_ready,
  input  logic         sts_req,
  input  logic [255:0] sts_data,
  output logic         sts_ack
);

  // the revision's low bits come from tie cells, so that metal alone can change them
  localparam logic [27:0] ID_HIGH = 28'h4841_000;
  logic [3:0] revision;

  revision_ties u_revision (.revision(revision));

  // word addresses
  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDR_FORGET    = 10'h003;
  localparam logic [9:0] ADDR_DELTA     = 10'h004;
  localparam logic [9:0] ADDR_SHIFT     = 10'h005;
  localparam logic [9:0] ADDR_STATUS    = 10'h006;
  localparam logic [9:0] ADDR_LOST      = 10'h007;
  localparam logic [9:0] ADDR_WINDOWS   = 10'h008;
  localparam logic [9:0] ADDR_REPORT    = 10'h009;
  localparam logic [9:0] ADDR_QUEUE     = 10'h00A;
  localparam logic [9:0] ADDR_WEIGHT0   = 10'h010;
  localparam logic [9:0] ADDR_WEIGHT1   = 10'h011;
  localparam logic [9:0] ADDR_WEIGHT2   = 10'h012;
  localparam logic [9:0] ADDR_WEIGHT3   = 10'h013;
  localparam logic [9:0] ADDR_CODE0     = 10'h020;
  localparam logic [9:0] ADDR_CODE1     = 10'h021;
  localparam logic [9:0] ADDR_CODE2     = 10'h022;
  localparam logic [9:0] ADDR_CODE3     = 10'h023;
  localparam logic [9:0] ADDR_CODE4     = 10'h024;
  localparam logic [9:0] ADDR_CODE5     = 10'h025;
  localparam logic [9:0] ADDR_CODE6     = 10'h026;
  localparam logic [9:0] ADDR_CODE7     = 10'h027;

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // address phase
  logic       accept;
  logic       data_phase;
  logic       data_write;
  logic [9:0] data_word;

  assign accept = hsel & htrans[1] & hready;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_word  <= '0;
    end else begin
      data_phase <= accept;
      if (accept) begin
        data_write <= hwrite;
        data_word  <= haddr[11:2];
      end
    end
  end

  // write decode
  logic write_strobe;
  logic setting_write;
  logic status_write;

  assign write_strobe = data_phase & data_write;
  assign status_write = write_strobe & (data_word == ADDR_STATUS);

  always_comb begin
    setting_write = 1'b0;
    if (write_strobe) begin
      case (data_word)
        ADDR_CTRL,
        ADDR_THRESHOLD,
        ADDR_FORGET,
        ADDR_DELTA,
        ADDR_SHIFT,
        ADDR_CODE0,
        ADDR_CODE1,
        ADDR_CODE2,
        ADDR_CODE3,
        ADDR_CODE4,
        ADDR_CODE5,
        ADDR_CODE6,
        ADDR_CODE7:
          setting_write = 1'b1;
        default:
          setting_write = 1'b0;
      endcase
    end
  end

  // settings
  logic         enable;
  logic [253:0] code;
  logic [14:0]  threshold;
  logic [3:0]   forget;
  logic [15:0]  delta;
  logic [4:0]   shift;

  // Gates in front of registers with a reset are held open during reset. A simulator that starts
  // with the reset already low sees no reset edge, and the registers then take their reset values
  // only at clock edges.
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (hclk),
    .enable      (setting_write | ~rst_n),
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
    end else if (write_strobe) begin
      case (data_word)
        ADDR_CTRL:      enable          <= hwdata[0];
        ADDR_THRESHOLD: threshold       <= hwdata[14:0];
        ADDR_FORGET:    forget          <= hwdata[3:0];
        ADDR_DELTA:     delta           <= hwdata[15:0];
        ADDR_SHIFT:     shift           <= hwdata[4:0];
        ADDR_CODE0:     code[31:0]      <= hwdata;
        ADDR_CODE1:     code[63:32]     <= hwdata;
        ADDR_CODE2:     code[95:64]     <= hwdata;
        ADDR_CODE3:     code[127:96]    <= hwdata;
        ADDR_CODE4:     code[159:128]   <= hwdata;
        ADDR_CODE5:     code[191:160]   <= hwdata;
        ADDR_CODE6:     code[223:192]   <= hwdata;
        ADDR_CODE7:     code[253:224]   <= hwdata[29:0];
        default:        ;
      endcase
    end
  end

  // settings transfer to the core
  logic cfg_ack_sync;
  logic cfg_need_sync;
  logic cfg_loaded;
  logic cfg_start;
  logic dirty;

  // The request and its acknowledge are cleared by the core reset, not by hresetn, so that hresetn
  // never withdraws a request that the core may still copy.
  sync_bit u_cfg_ack_sync (
    .clk      (hclk),
    .rst_n    (core_rst_n),
    .data_in  (cfg_ack),
    .data_out (cfg_ack_sync)
  );

  sync_bit u_cfg_need_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .data_in  (cfg_need),
    .data_out (cfg_need_sync)
  );

  assign cfg_start = (dirty | cfg_need_sync) & ~cfg_req & ~cfg_loaded & ~cfg_ack_sync;

  // a write in the loading cycle is kept for the next transfer
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 1'b0;
    end else if (setting_write) begin
      dirty <= 1'b1;
    end else if (cfg_start) begin
      dirty <= 1'b0;
    end
  end

  // the holding registers have no reset, so that a transfer in flight when
  // hresetn asserts still delivers one complete setting to the core
  logic transfer_clk;

  clock_gate u_transfer_gate (
    .clk         (hclk),
    .enable      (cfg_start),
    .test_enable (test_enable),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    cfg_data <= {shift, delta, forget, threshold, code, enable};
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
    end else begin
      cfg_loaded <= cfg_start;
    end
  end

  always_ff @(posedge hclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_req <= 1'b0;
    end else if (cfg_loaded) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // status ready after a core reset
  // The core loads no status until this flag has risen, at the fourth hclk edge after core_rst_n
  // rises, by when a copy on a request that the core reset withdrew is over.
  logic sts_ready_stage;

  always_ff @(posedge hclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sts_ready_stage <= 1'b0;
      sts_ready       <= 1'b0;
    end else begin
      sts_ready_stage <= 1'b1;
      sts_ready       <= sts_ready_stage;
    end
  end

  // status copy from the core
  logic         sts_req_sync;
  logic         status_copy;
  logic         detect_set;
  logic         overrun_set;

  logic         locked;
  logic         configured;
  logic         weights_valid;
  logic [127:0] weights;
  logic [15:0]  lost;
  logic [3:0]   lost_lanes;
  logic [15:0]  windows;
  logic [31:0]  report;
  logic [4:0]   queue_peak;
  logic         detect;
  logic         overrun;

  sync_bit u_sts_req_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .data_in  (sts_req),
    .data_out (sts_req_sync)
  );

  assign status_copy = sts_req_sync & ~sts_ack;
  assign detect_set  = status_copy & sts_data[200];
  assign overrun_set = status_copy & sts_data[201];

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ack <= 1'b0;
    end else begin
      sts_ack <= sts_req_sync;
    end
  end

  logic status_clk;

  clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (status_copy | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked        <= 1'b0;
      configured    <= 1'b0;
      weights_valid <= 1'b0;
      weights       <= '0;
      lost          <= '0;
      lost_lanes    <= '0;
      windows       <= '0;
      report        <= '0;
      queue_peak    <= '0;
    end else if (status_copy) begin
      locked        <= sts_data[0];
      configured    <= sts_data[1];
      weights_valid <= sts_data[2];
      weights       <= sts_data[130:3];
      lost          <= sts_data[146:131];
      lost_lanes    <= sts_data[205:202];
      windows       <= sts_data[162:147];
      report        <= sts_data[194:163];
      queue_peak    <= sts_data[199:195];
    end
  end

  // event flags, a set wins over a clear in the same cycle
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      detect <= 1'b0;
    end else if (detect_set) begin
      detect <= 1'b1;
    end else if (status_write & hwdata[8]) begin
      detect <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (overrun_set) begin
      overrun <= 1'b1;
    end else if (status_write & hwdata[9]) begin
      overrun <= 1'b0;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (data_word)
      ADDR_ID:        read_value = {ID_HIGH, revision};
      ADDR_CTRL:      read_value = {31'd0, enable};
      ADDR_THRESHOLD: read_value = {17'd0, threshold};
      ADDR_FORGET:    read_value = {28'd0, forget};
      ADDR_DELTA:     read_value = {16'd0, delta};
      ADDR_SHIFT:     read_value = {27'd0, shift};
      ADDR_STATUS:    read_value = {22'd0, overrun, detect, 5'd0, weights_valid, configured, locked};
      ADDR_LOST:      read_value = {12'd0, lost_lanes, lost};
      ADDR_WINDOWS:   read_value = {16'd0, windows};
      ADDR_REPORT:    read_value = report;
      ADDR_QUEUE:     read_value = {27'd0, queue_peak};
      ADDR_WEIGHT0:   read_value = weights[31:0];
      ADDR_WEIGHT1:   read_value = weights[63:32];
      ADDR_WEIGHT2:   read_value = weights[95:64];
      ADDR_WEIGHT3:   read_value = weights[127:96];
      ADDR_CODE0:     read_value = code[31:0];
      ADDR_CODE1:     read_value = code[63:32];
      ADDR_CODE2:     read_value = code[95:64];
      ADDR_CODE3:     read_value = code[127:96];
      ADDR_CODE4:     read_value = code[159:128];
      ADDR_CODE5:     read_value = code[191:160];
      ADDR_CODE6:     read_value = code[223:192];
      ADDR_CODE7:     read_value = {2'd0, code[253:224]};
      default:        read_value = 32'd0;
    endcase
  end

  assign hrdata = (data_phase & ~data_write) ? read_value : 32'd0;

endmodule
