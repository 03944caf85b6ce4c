module peak_detector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic [14:0]  threshold,
  input  logic         group_valid,
  input  logic [111:0] group_sums,
  output logic [31:0]  report,
  output logic         report_valid,
  output logic         window_end
);

  localparam int LAST_GROUP = 126;

  // group input
  logic         input_valid;
  logic [111:0] input_sums;
  logic [6:0]   input_group;
  logic [6:0]   group_count;

  logic sums_clk;

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (test_enable),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    input_sums <= group_sums;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_group <= 7'd0;
      group_count <= 7'd0;
    end else begin
      input_valid <= group_valid;
      if (start) begin
        group_count <= 7'd0;
      end else if (group_valid) begin
        input_group <= group_count;
        group_count <= group_count + 7'd1;
      end
    end
  end

  // magnitudes
  logic [14:0] magnitude [4];
  logic        magnitude_valid;
  logic [6:0]  magnitude_group;

  function automatic logic [14:0] absolute(input logic [13:0] value);
    logic signed [14:0] wide;
    wide = $signed({value[13], value});
    return value[13] ? -wide : wide;
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      magnitude[p] <= absolute(input_sums[28*p+14 +: 14]) + absolute(input_sums[28*p +: 14]);
    end
    magnitude_group <= input_group;
  end

  // best of each pair, lower phase on a tie
  logic [14:0] pair_magnitude [2];
  logic        pair_select [2];
  logic        pair_valid;
  logic [6:0]  pair_group;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      pair_select[h]    <= magnitude[2*h+1] > magnitude[2*h];
      pair_magnitude[h] <= (magnitude[2*h+1] > magnitude[2*h]) ? magnitude[2*h+1] : magnitude[2*h];
    end
    pair_group <= magnitude_group;
  end

  // best of the group
  logic [14:0] best_magnitude;
  logic [8:0]  best_lag;
  logic        best_valid;
  logic        best_last;

  always_ff @(posedge clk) begin
    if (pair_magnitude[1] > pair_magnitude[0]) begin
      best_magnitude <= pair_magnitude[1];
      best_lag       <= {pair_group, 1'b1, pair_select[1]};
    end else begin
      best_magnitude <= pair_magnitude[0];
      best_lag       <= {pair_group, 1'b0, pair_select[0]};
    end
    best_last <= pair_group == 7'(LAST_GROUP);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      pair_valid      <= 1'b0;
      best_valid      <= 1'b0;
    end else begin
      magnitude_valid <= input_valid;
      pair_valid      <= magnitude_valid;
      best_valid      <= pair_valid;
    end
  end

  // running peak, lowest lag on a tie
  logic [14:0] peak_magnitude;
  logic [8:0]  peak_lag;
  logic [14:0] threshold_held;
  logic        final_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_magnitude <= 15'd0;
      peak_lag       <= 9'd0;
      threshold_held <= 15'd0;
      final_group    <= 1'b0;
    end else begin
      final_group <= best_valid & best_last;
      if (start) begin
        peak_magnitude <= 15'd0;
        peak_lag       <= 9'd0;
        threshold_held <= threshold;
      end else if (best_valid && best_magnitude > peak_magnitude) begin
        peak_magnitude <= best_magnitude;
        peak_lag       <= best_lag;
      end
    end
  end

  // report
  logic [7:0] window_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid  <= 1'b0;
      window_end    <= 1'b0;
      window_number <= 8'd0;
    end else begin
      report_valid <= 1'b0;
      window_end   <= final_group;
      if (final_group) begin
        window_number <= window_number + 8'd1;
        if (peak_magnitude > threshold_held) begin
          report_valid <= 1'b1;
        end
      end
    end
  end

  // open during reset, so that the reset value is also taken at clock edges
  logic report_clk;

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (final_group | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      report <= 32'd0;
    end else begin
      if (final_group) begin
        if (peak_magnitude > threshold_held) begin
          report <= {window_number, peak_lag, peak_magnitude};
        end
      end
    end
  end

endmodule
