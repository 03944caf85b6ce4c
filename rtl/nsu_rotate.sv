module nsu_rotate (
  input  logic               clk,
  input  logic               in_valid,
  input  logic [3:0]         in_element,
  input  logic signed [17:0] c,
  input  logic signed [17:0] s_i,
  input  logic signed [17:0] s_q,
  input  logic signed [15:0] r_i,
  input  logic signed [15:0] r_q,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  output logic               out_valid,
  output logic [3:0]         out_element,
  output logic signed [15:0] out_r_i,
  output logic signed [15:0] out_r_q,
  output logic signed [15:0] out_x_i,
  output logic signed [15:0] out_x_q
);

  // products
  logic signed [33:0] c_r_i;
  logic signed [33:0] c_r_q;
  logic signed [33:0] c_x_i;
  logic signed [33:0] c_x_q;
  logic signed [33:0] si_x_i;
  logic signed [33:0] si_x_q;
  logic signed [33:0] sq_x_i;
  logic signed [33:0] sq_x_q;
  logic signed [33:0] si_r_i;
  logic signed [33:0] si_r_q;
  logic signed [33:0] sq_r_i;
  logic signed [33:0] sq_r_q;
  logic               valid1;
  logic [3:0]         element1;

  always_ff @(posedge clk) begin
    valid1   <= in_valid;
    element1 <= in_element;
    c_r_i    <= c * r_i;
    c_r_q    <= c * r_q;
    c_x_i    <= c * x_i;
    c_x_q    <= c * x_q;
    si_x_i   <= s_i * x_i;
    si_x_q   <= s_i * x_q;
    sq_x_i   <= s_q * x_i;
    sq_x_q   <= s_q * x_q;
    si_r_i   <= s_i * r_i;
    si_r_q   <= s_i * r_q;
    sq_r_i   <= s_q * r_i;
    sq_r_q   <= s_q * r_q;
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

  logic signed [35:0] sum_r_i;
  logic signed [35:0] sum_r_q;
  logic signed [35:0] sum_x_i;
  logic signed [35:0] sum_x_q;

  assign sum_r_i = 36'(c_r_i) + 36'(si_x_i) + 36'(sq_x_q);
  assign sum_r_q = 36'(c_r_q) + 36'(si_x_q) - 36'(sq_x_i);
  assign sum_x_i = 36'(c_x_i) - 36'(si_r_i) + 36'(sq_r_q);
  assign sum_x_q = 36'(c_x_q) - 36'(si_r_q) - 36'(sq_r_i);

  assign out_valid   = valid1;
  assign out_element = element1;
  assign out_r_i     = settle(sum_r_i);
  assign out_r_q     = settle(sum_r_q);
  assign out_x_i     = settle(sum_x_i);
  assign out_x_q     = settle(sum_x_q);

endmodule
