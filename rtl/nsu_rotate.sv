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
  logic signed [15:0] op_r_i;
  logic signed [15:0] op_r_q;
  logic signed [15:0] op_x_i;
  logic signed [15:0] op_x_q;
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
      op_r_i      <= r_i;
      op_r_q      <= r_q;
      op_x_i      <= x_i;
      op_x_q      <= x_q;
    end
    if (load && load_coefficients) begin
      op_c   <= c;
      op_s_i <= s_i;
      op_s_q <= s_q;
    end
  end

  // six products a cycle: r' in the first cycle, x' in the second
  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic signed [15:0] other_i;
  logic signed [15:0] other_q;

  assign data_i  = second ? op_x_i : op_r_i;
  assign data_q  = second ? op_x_q : op_r_q;
  assign other_i = second ? op_r_i : op_x_i;
  assign other_q = second ? op_r_q : op_x_q;

  logic signed [33:0] product [6];
  logic               product_valid;
  logic               product_second;
  logic [3:0]         product_element;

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
    product[0]      <= op_c * data_i;
    product[1]      <= op_c * data_q;
    product[2]      <= op_s_i * other_i;
    product[3]      <= op_s_q * other_q;
    product[4]      <= op_s_i * other_q;
    product[5]      <= op_s_q * other_i;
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

endmodule
