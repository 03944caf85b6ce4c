module nsu_boundary (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [3:0]         in_tag,
  input  logic signed [15:0] in_r,
  input  logic signed [15:0] in_x_i,
  input  logic signed [15:0] in_x_q,
  output logic signed [17:0] out_c,
  output logic signed [17:0] out_s_i,
  output logic signed [17:0] out_s_q,
  output logic               out_valid,
  output logic [3:0]         out_tag,
  output logic [17:0]        out_y1,
  output logic [3:0]         out_z,
  output logic               busy
);

  localparam int STAGES = 7;

  // a packed vector, so that the stage flags keep one name per bit in every reading of the source
  logic [STAGES-1:0] valid;
  logic [3:0]        tag [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    for (int k = 1; k < STAGES; k++) begin
      tag[k] <= tag[k-1];
    end
  end

  // three multipliers shared by the stages: squares in cycle 0, y in 4, coefficients in 6
  // each product is kept as two registered halves of the right operand, added by its reader
  logic signed [17:0] left [3];
  logic signed [18:0] right [3];
  logic signed [27:0] product_high [3];
  logic signed [27:0] product_low [3];
  logic signed [36:0] product [3];
  logic               y_stage;
  logic               coefficient_stage;

  logic               zero3;
  logic [3:0]         z3;
  logic [15:0]        mantissa3;
  logic [15:0]        guess3;
  logic [15:0]        square3;
  logic [20:0]        scaled3;
  logic signed [17:0] rn3;
  logic signed [17:0] xin3;
  logic signed [17:0] xqn3;
  logic [15:0]        guess4;
  logic [16:0]        t4;
  logic [17:0]        y6;
  logic signed [17:0] rn6;
  logic signed [17:0] xin6;
  logic signed [17:0] xqn6;

  assign y_stage           = valid[3];
  assign coefficient_stage = valid[5];

  always_comb begin
    left[0]  = 18'(in_r);
    right[0] = 19'(in_r);
    left[1]  = 18'(in_x_i);
    right[1] = 19'(in_x_i);
    left[2]  = 18'(in_x_q);
    right[2] = 19'(in_x_q);
    if (y_stage) begin
      left[2]  = $signed({2'b00, guess4});
      right[2] = $signed({2'b00, t4});
    end
    if (coefficient_stage) begin
      left[0]  = rn6;
      right[0] = $signed({1'b0, y6});
      left[1]  = xin6;
      right[1] = $signed({1'b0, y6});
      left[2]  = xqn6;
      right[2] = $signed({1'b0, y6});
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      product_high[m] <= left[m] * $signed(right[m][18:9]);
      product_low[m]  <= left[m] * $signed({1'b0, right[m][8:0]});
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      product[m] = (37'(product_high[m]) <<< 9) + 37'(product_low[m]);
    end
  end

  // power
  logic signed [15:0] r1;
  logic signed [15:0] xi1;
  logic signed [15:0] xq1;

  always_ff @(posedge clk) begin
    r1  <= in_r;
    xi1 <= in_x_i;
    xq1 <= in_x_q;
  end

  logic signed [15:0] r2;
  logic signed [15:0] xi2;
  logic signed [15:0] xq2;
  logic [31:0]        power;

  always_ff @(posedge clk) begin
    r2    <= r1;
    xi2   <= xi1;
    xq2   <= xq1;
    power <= product[0][31:0] + product[1][31:0] + product[2][31:0];
  end

  // normalise and look up the seed
  logic [5:0]  leading;
  logic [3:0]  shift;
  logic [31:0] normal;
  logic [15:0] guess;
  logic [15:0] guess_square;
  logic [20:0] guess_scaled;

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
    .square (guess_square),
    .scaled (guess_scaled)
  );

  always_ff @(posedge clk) begin
    zero3     <= (power == 32'd0);
    z3        <= shift;
    mantissa3 <= normal[31:16];
    guess3    <= guess;
    square3   <= guess_square;
    scaled3   <= guess_scaled;
    rn3       <= 18'(r2) <<< shift;
    xin3      <= 18'(xi2) <<< shift;
    xqn3      <= 18'(xq2) <<< shift;
  end

  // newton step, t = (n * q) >> 15 with the top seven bits of n times q from the table
  logic [32:0] t_sum;

  assign t_sum = {3'd0, scaled3, 9'd0} + 33'(mantissa3[8:0]) * 33'(square3);

  logic               zero4;
  logic [3:0]         z4;
  logic signed [17:0] rn4;
  logic signed [17:0] xin4;
  logic signed [17:0] xqn4;

  always_ff @(posedge clk) begin
    zero4  <= zero3;
    z4     <= z3;
    guess4 <= guess3;
    t4     <= t_sum[31:15];
    rn4    <= rn3;
    xin4   <= xin3;
    xqn4   <= xqn3;
  end

  logic               zero5;
  logic [3:0]         z5;
  logic [15:0]        guess5;
  logic signed [17:0] rn5;
  logic signed [17:0] xin5;
  logic signed [17:0] xqn5;

  always_ff @(posedge clk) begin
    zero5  <= zero4;
    z5     <= z4;
    guess5 <= guess4;
    rn5    <= rn4;
    xin5   <= xin4;
    xqn5   <= xqn4;
  end

  logic [34:0] y_sum;

  assign y_sum = 35'(guess5) * 35'd98304 - 35'(product[2][32:0]) + 35'd32768;

  logic               zero6;
  logic [3:0]         z6;

  always_ff @(posedge clk) begin
    zero6 <= zero5;
    z6    <= z5;
    y6    <= y_sum[33:16];
    rn6   <= rn5;
    xin6  <= xin5;
    xqn6  <= xqn5;
  end

  // rotation coefficients
  logic zero7;

  always_ff @(posedge clk) begin
    zero7 <= zero6;
  end

  function automatic logic signed [17:0] coefficient(input logic signed [36:0] value);
    logic signed [36:0] rounded;
    rounded = (value + 37'sd32768) >>> 16;
    if (rounded > 37'sd32768) begin
      return 18'sd32768;
    end else if (rounded < -37'sd32768) begin
      return -18'sd32768;
    end else begin
      return 18'(rounded);
    end
  endfunction

  // outputs hold between results, because the rotation latches them at the start of a row
  always_ff @(posedge clk) begin
    if (valid[6]) begin
      if (zero7) begin
        out_c   <= 18'sd32768;
        out_s_i <= 18'sd0;
        out_s_q <= 18'sd0;
      end else begin
        out_c   <= coefficient(product[0]);
        out_s_i <= coefficient(product[1]);
        out_s_q <= coefficient(product[2]);
      end
    end
  end

  assign busy = |valid;

  // the reciprocal is final two cycles ahead of the coefficients
  assign out_valid = valid[5];
  assign out_tag   = tag[5];
  assign out_y1    = y6;
  assign out_z     = z6;

endmodule
