module nsu_boundary (
  input  logic               clk,
  input  logic               in_valid,
  input  logic [3:0]         in_tag,
  input  logic signed [15:0] in_r,
  input  logic signed [15:0] in_x_i,
  input  logic signed [15:0] in_x_q,
  output logic               out_valid,
  output logic [3:0]         out_tag,
  output logic signed [17:0] out_c,
  output logic signed [17:0] out_s_i,
  output logic signed [17:0] out_s_q,
  output logic [17:0]        out_y1,
  output logic [3:0]         out_z
);

  localparam int STAGES = 9;

  logic               valid [STAGES];
  logic [3:0]         tag [STAGES];

  always_ff @(posedge clk) begin
    valid[0] <= in_valid;
    tag[0]   <= in_tag;
    for (int k = 1; k < STAGES; k++) begin
      valid[k] <= valid[k-1];
      tag[k]   <= tag[k-1];
    end
  end

  // squares
  logic signed [15:0] r1;
  logic signed [15:0] xi1;
  logic signed [15:0] xq1;
  logic [31:0]        square_r;
  logic [31:0]        square_i;
  logic [31:0]        square_q;

  always_ff @(posedge clk) begin
    r1       <= in_r;
    xi1      <= in_x_i;
    xq1      <= in_x_q;
    square_r <= in_r * in_r;
    square_i <= in_x_i * in_x_i;
    square_q <= in_x_q * in_x_q;
  end

  logic signed [15:0] r2;
  logic signed [15:0] xi2;
  logic signed [15:0] xq2;
  logic [31:0]        power;

  always_ff @(posedge clk) begin
    r2    <= r1;
    xi2   <= xi1;
    xq2   <= xq1;
    power <= square_r + square_i + square_q;
  end

  // normalise and look up the seed
  logic [5:0]  leading;
  logic [3:0]  shift;
  logic [31:0] normal;
  logic [15:0] guess;
  logic [15:0] guess_square;

  // a zero power takes the reciprocal of 1
  logic [31:0] power_floor;

  assign power_floor = {power[31:1], power[0] | (power == 32'd0)};

  always_comb begin
    leading = 6'd32;
    for (int k = 0; k < 32; k++) begin
      if (power_floor[k]) begin
        leading = 6'(31 - k);
      end
    end
  end

  assign shift  = leading[4:1];
  assign normal = power_floor << {shift, 1'b0};

  nsu_rsqrt_table u_table (
    .index  (normal[31:25]),
    .guess  (guess),
    .square (guess_square)
  );

  logic               zero3;
  logic [3:0]         z3;
  logic [15:0]        mantissa3;
  logic [15:0]        guess3;
  logic [15:0]        square3;
  logic signed [17:0] rn3;
  logic signed [17:0] xin3;
  logic signed [17:0] xqn3;

  always_ff @(posedge clk) begin
    zero3     <= (power == 32'd0);
    z3        <= shift;
    mantissa3 <= normal[31:16];
    guess3    <= guess;
    square3   <= guess_square;
    rn3       <= 18'(r2) <<< shift;
    xin3      <= 18'(xi2) <<< shift;
    xqn3      <= 18'(xq2) <<< shift;
  end

  // newton step
  logic               zero4;
  logic [3:0]         z4;
  logic [15:0]        guess4;
  logic [31:0]        t_product;
  logic signed [17:0] rn4;
  logic signed [17:0] xin4;
  logic signed [17:0] xqn4;

  always_ff @(posedge clk) begin
    zero4     <= zero3;
    z4        <= z3;
    guess4    <= guess3;
    t_product <= mantissa3 * square3;
    rn4       <= rn3;
    xin4      <= xin3;
    xqn4      <= xqn3;
  end

  logic               zero5;
  logic [3:0]         z5;
  logic [15:0]        guess5;
  logic [16:0]        t5;
  logic signed [17:0] rn5;
  logic signed [17:0] xin5;
  logic signed [17:0] xqn5;

  always_ff @(posedge clk) begin
    zero5  <= zero4;
    z5     <= z4;
    guess5 <= guess4;
    t5     <= t_product[31:15];
    rn5    <= rn4;
    xin5   <= xin4;
    xqn5   <= xqn4;
  end

  logic               zero6;
  logic [3:0]         z6;
  logic [15:0]        guess6;
  logic [32:0]        y_product;
  logic signed [17:0] rn6;
  logic signed [17:0] xin6;
  logic signed [17:0] xqn6;

  always_ff @(posedge clk) begin
    zero6     <= zero5;
    z6        <= z5;
    guess6    <= guess5;
    y_product <= guess5 * t5;
    rn6       <= rn5;
    xin6      <= xin5;
    xqn6      <= xqn5;
  end

  logic [34:0] y_sum;

  assign y_sum = 35'(guess6) * 35'd98304 - 35'(y_product) + 35'd32768;

  logic               zero7;
  logic [3:0]         z7;
  logic [17:0]        y17;
  logic signed [17:0] rn7;
  logic signed [17:0] xin7;
  logic signed [17:0] xqn7;

  always_ff @(posedge clk) begin
    zero7 <= zero6;
    z7    <= z6;
    y17   <= y_sum[33:16];
    rn7   <= rn6;
    xin7  <= xin6;
    xqn7  <= xqn6;
  end

  // rotation coefficients
  logic               zero8;
  logic [3:0]         z8;
  logic [17:0]        y18;
  logic signed [36:0] c_product;
  logic signed [36:0] si_product;
  logic signed [36:0] sq_product;

  always_ff @(posedge clk) begin
    zero8      <= zero7;
    z8         <= z7;
    y18        <= y17;
    c_product  <= rn7 * $signed({1'b0, y17});
    si_product <= xin7 * $signed({1'b0, y17});
    sq_product <= xqn7 * $signed({1'b0, y17});
  end

  function automatic logic signed [17:0] coefficient(input logic signed [36:0] product);
    logic signed [36:0] rounded;
    rounded = (product + 37'sd32768) >>> 16;
    if (rounded > 37'sd32768) begin
      return 18'sd32768;
    end else if (rounded < -37'sd32768) begin
      return -18'sd32768;
    end else begin
      return 18'(rounded);
    end
  endfunction

  // outputs hold between results, because rotations read them for up to four cycles
  always_ff @(posedge clk) begin
    if (valid[STAGES-2]) begin
      out_y1 <= y18;
      out_z  <= z8;
      if (zero8) begin
        out_c   <= 18'sd32768;
        out_s_i <= 18'sd0;
        out_s_q <= 18'sd0;
      end else begin
        out_c   <= coefficient(c_product);
        out_s_i <= coefficient(si_product);
        out_s_q <= coefficient(sq_product);
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag   = tag[STAGES-1];

endmodule
