module beamformer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         word_valid,
  input  logic [6:0]   word_index,
  input  logic [3:0]   symbol_index,
  input  logic         abandon,
  input  logic         window_done,
  input  logic         done_half,
  input  logic [127:0] weights,
  input  logic         weights_valid,
  input  logic [4:0]   shift,
  output logic         acc_read,
  output logic [6:0]   acc_address,
  input  logic         acc_grant,
  input  logic [255:0] acc_data,
  input  logic         acc_data_valid,
  output logic         out_valid,
  output logic         out_half,
  output logic [6:0]   out_index,
  output logic [55:0]  out_data
);

  localparam int LAST_WORD = 126;

  // order of a window's weights and its end
  // The weights follow the window's last snapshot (word 112 of symbol 15) by up to 160 cycles, and
  // window_done follows its last word, so a lane pause after that snapshot lets the weights come first.
  // Weights that come first are held until window_done, and dropped when the window is abandoned.
  logic last_snapshot;
  logic last_word;
  logic closing;
  logic owed;
  logic held;
  logic drop;
  logic take;
  logic waiting;
  logic waiting_half;
  logic active;
  logic start;
  logic finish;

  assign last_snapshot = word_valid & (symbol_index == 4'd15) & (word_index == 7'd112);
  assign last_word     = word_valid & (symbol_index == 4'd15) & (word_index == 7'(LAST_WORD));
  assign drop          = abandon & closing;
  assign take          = weights_valid & owed & ~active;
  assign start         = ~active & (waiting | window_done) & (held | take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      owed    <= 1'b0;
      held    <= 1'b0;
    end else begin
      closing <= last_snapshot | (closing & ~last_word & ~abandon);
      owed    <= last_snapshot | (owed & ~weights_valid & ~drop);
      held    <= (held | take) & ~start & ~drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting      <= 1'b0;
      waiting_half <= 1'b0;
    end else begin
      waiting <= (waiting | window_done) & ~start;
      if (window_done) begin
        waiting_half <= done_half;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      out_half <= 1'b0;
    end else if (start) begin
      active   <= 1'b1;
      out_half <= window_done ? done_half : waiting_half;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // weights and shift of the window
  logic signed [15:0] weight_i [4];
  logic signed [15:0] weight_q [4];
  logic [4:0]         shift_held;

  logic weight_clk;

  // The gate is open while weights are owed or held, not only on a load, so that its enable
  // comes from registers and not from weights_valid.
  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      ((owed | held) & ~active),
    .test_enable (test_enable),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (take) begin
      for (int a = 0; a < 4; a++) begin
        weight_i[a] <= weights[32*a +: 16];
        weight_q[a] <= weights[32*a+16 +: 16];
      end
    end
    if (start) begin
      shift_held <= shift;
    end
  end

  // accumulator reads
  // A read is issued at most every fourth cycle, so that each word is done
  // with its four phases before the next one arrives.
  logic       reading;
  logic [1:0] read_gap;
  logic       issued;

  assign acc_read = reading & (read_gap == 2'd0);
  assign issued   = acc_read & acc_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_gap    <= 2'd0;
      acc_address <= 7'd0;
    end else if (start) begin
      reading     <= 1'b1;
      read_gap    <= 2'd0;
      acc_address <= 7'd0;
    end else if (issued) begin
      read_gap    <= 2'd3;
      acc_address <= acc_address + 7'd1;
      if (acc_address == 7'(LAST_WORD)) begin
        reading <= 1'b0;
      end
    end else begin
      read_gap <= (read_gap == 2'd0) ? 2'd0 : read_gap - 2'd1;
    end
  end

  // word held for its four phases
  logic [255:0] word;
  logic         phase_run;
  logic [1:0]   phase;

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (acc_data_valid),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= acc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_run <= 1'b0;
      phase     <= 2'd0;
    end else if (acc_data_valid) begin
      phase_run <= 1'b1;
      phase     <= 2'd0;
    end else if (phase_run) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        phase_run <= 1'b0;
      end
    end
  end

  // phase samples, registered ahead of the multipliers
  logic signed [7:0]  sample_i [4];
  logic signed [7:0]  sample_q [4];
  logic               sample_valid;
  logic [1:0]         sample_phase;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      sample_i[a] <= word[64*a + 16*phase + 8 +: 8];
      sample_q[a] <= word[64*a + 16*phase +: 8];
    end
    sample_phase <= phase;
  end

  // products
  logic signed [23:0] product_ii [4];
  logic signed [23:0] product_qq [4];
  logic signed [23:0] product_iq [4];
  logic signed [23:0] product_qi [4];
  logic               product_valid;
  logic [1:0]         product_phase;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      product_ii[a] <= weight_i[a] * sample_i[a];
      product_qq[a] <= weight_q[a] * sample_q[a];
      product_iq[a] <= weight_i[a] * sample_q[a];
      product_qi[a] <= weight_q[a] * sample_i[a];
    end
    product_phase <= sample_phase;
  end

  // antenna pairs
  logic signed [25:0] pair_i [2];
  logic signed [25:0] pair_q [2];
  logic               pair_valid;
  logic [1:0]         pair_phase;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      pair_i[h] <= 26'(product_ii[2*h]) + 26'(product_qq[2*h])
                 + 26'(product_ii[2*h+1]) + 26'(product_qq[2*h+1]);
      pair_q[h] <= 26'(product_iq[2*h]) - 26'(product_qi[2*h])
                 + 26'(product_iq[2*h+1]) - 26'(product_qi[2*h+1]);
    end
    pair_phase <= product_phase;
  end

  // sum with rounding
  logic signed [31:0] rounding;
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;
  logic               total_valid;
  logic [1:0]         total_phase;

  always_comb begin
    rounding = 32'sd0;
    if (shift_held != 5'd0) begin
      rounding[shift_held - 5'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    total_i     <= 32'(pair_i[0]) + 32'(pair_i[1]) + rounding;
    total_q     <= 32'(pair_q[0]) + 32'(pair_q[1]) + rounding;
    total_phase <= pair_phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      product_valid <= 1'b0;
      pair_valid    <= 1'b0;
      total_valid   <= 1'b0;
    end else begin
      sample_valid  <= phase_run;
      product_valid <= sample_valid;
      pair_valid    <= product_valid;
      total_valid   <= pair_valid;
    end
  end

  // shift and saturate
  logic signed [31:0] shifted_i;
  logic signed [31:0] shifted_q;
  logic [6:0]         output_i;
  logic [6:0]         output_q;

  function automatic logic [6:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd63) begin
      return 7'h3F;
    end else if (value < -32'sd64) begin
      return 7'h40;
    end
    return value[6:0];
  endfunction

  assign shifted_i = total_i >>> shift_held;
  assign shifted_q = total_q >>> shift_held;
  assign output_i  = saturate(shifted_i);
  assign output_q  = saturate(shifted_q);

  // output word
  logic [6:0] word_count;
  logic       word_complete;

  assign word_complete = total_valid & (total_phase == 2'd3);
  assign finish        = word_complete & (word_count == 7'(LAST_WORD));

  // one field per enable, decoded from the phase
  for (genvar field = 0; field < 4; field++) begin : g_field
    logic field_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (total_valid && total_phase == 2'(field)),
      .test_enable (test_enable),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      out_data[14*field +: 14] <= {output_i, output_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_index  <= 7'd0;
      word_count <= 7'd0;
    end else begin
      out_valid <= word_complete;
      if (start) begin
        word_count <= 7'd0;
      end else if (word_complete) begin
        out_index  <= word_count;
        word_count <= word_count + 7'd1;
      end
    end
  end

endmodule
