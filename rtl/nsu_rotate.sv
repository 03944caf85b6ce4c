module nsu_rotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [3:0]         load_element,
  input  logic               load_diagonal,
  input  logic               load_coefficients,
  input  logic signed [17:0] c,
  input  logic signed [17:0] s_i,
  input  logic signed [17:0] s_q,
  input  logic signed [15:0] r_i,
  input  logic signed [15:0] r_q,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  input  logic               solve_load,
  input  logic signed [17:0] solve_c,
  input  logic signed [17:0] solve_s_i,
  input  logic signed [17:0] solve_s_q,
  input  logic signed [15:0] solve_data_i,
  input  logic signed [15:0] solve_data_q,
  input  logic signed [15:0] solve_other_i,
  input  logic signed [15:0] solve_other_q,
  output logic               solve_free,
  output logic signed [35:0] solve_sum_i,
  output logic signed [35:0] solve_sum_q,
  output logic               out_valid,
  output logic               out_remainder,
  output logic [3:0]         out_element,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // operands, loaded the cycle before the first product
  logic signed [17:0] op_c;
  logic signed [17:0] op_s_i;
  logic signed [17:0] op_s_q;
  logic [3:0]         op_element;
  logic               op_diagonal;
  logic               first;
  logic               second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= load;
      second <= first && !op_diagonal;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      op_element  <= load_element;
      op_diagonal <= load_diagonal;
    end
    if (load && load_coefficients) begin
      op_c   <= c;
      op_s_i <= s_i;
      op_s_q <= s_q;
    end else if (solve_load) begin
      op_c   <= solve_c;
      op_s_i <= solve_s_i;
      op_s_q <= solve_s_q;
    end
  end

  // the solve takes the multipliers only in a cycle that no rotation needs, and a row loads its
  // elements back to back, so the solve never overwrites the coefficients in the middle of a row
  assign solve_free = !load && !(first && !op_diagonal);

  // r and x swap places for the second cycle, so the multipliers see registers only
  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic signed [15:0] other_i;
  logic signed [15:0] other_q;

  always_ff @(posedge clk) begin
    if (load) begin
      data_i  <= r_i;
      data_q  <= r_q;
      other_i <= x_i;
      other_q <= x_q;
    end else if (solve_load) begin
      data_i  <= solve_data_i;
      data_q  <= solve_data_q;
      other_i <= solve_other_i;
      other_q <= solve_other_q;
    end else if (first) begin
      data_i  <= other_i;
      data_q  <= other_q;
      other_i <= data_i;
      other_q <= data_q;
    end
  end

  // six products a cycle, each as two registered halves of the 16-bit operand
  logic signed [17:0] left  [6];
  logic signed [15:0] right [6];
  logic signed [25:0] product_high [6];
  logic signed [26:0] product_low  [6];
  logic               product_valid;
  logic               product_second;
  logic [3:0]         product_element;

  always_comb begin
    left[0]  = op_c;
    right[0] = data_i;
    left[1]  = op_c;
    right[1] = data_q;
    left[2]  = op_s_i;
    right[2] = other_i;
    left[3]  = op_s_q;
    right[3] = other_q;
    left[4]  = op_s_i;
    right[4] = other_q;
    left[5]  = op_s_q;
    right[5] = other_i;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= first || second;
    end
  end

  always_ff @(posedge clk) begin
    product_second  <= second;
    product_element <= op_element;
    for (int m = 0; m < 6; m++) begin
      product_high[m] <= left[m] * $signed(right[m][15:8]);
      product_low[m]  <= left[m] * $signed({1'b0, right[m][7:0]});
    end
  end

  logic signed [35:0] product [6];

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      product[m] = (36'(product_high[m]) <<< 8) + 36'(product_low[m]);
    end
  end

  // sums, rounding and saturation, registered by the caller
  function automatic logic signed [15:0] settle(input logic signed [35:0] sum);
    logic signed [35:0] rounded;
    rounded = (sum + 36'sd16384) >>> 15;
    if (rounded > 36'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -36'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(rounded);
    end
  endfunction

  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;

  always_comb begin
    if (product_second) begin
      sum_i = 36'(product[0]) - 36'(product[2]) + 36'(product[3]);
      sum_q = 36'(product[1]) - 36'(product[4]) - 36'(product[5]);
    end else begin
      sum_i = 36'(product[0]) + 36'(product[2]) + 36'(product[3]);
      sum_q = 36'(product[1]) + 36'(product[4]) - 36'(product[5]);
    end
  end

  assign out_valid     = product_valid;
  assign out_remainder = product_second;
  assign out_element   = product_element;
  assign out_i         = settle(sum_i);
  assign out_q         = settle(sum_q);
  assign solve_sum_i   = sum_i;
  assign solve_sum_q   = sum_q;

endmodule
