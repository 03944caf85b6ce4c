module lag_unit #(
  parameter int UNIT = 0,
  parameter int TAPS = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic         take,
  input  logic         stop,
  input  logic         parallel,
  input  logic [1:0]   chip_parallel,
  input  logic [1:0]   chip_previous,
  input  logic         token_previous,
  input  logic [2:0]   pass_previous,
  input  logic [55:0]  word,
  output logic [1:0]   chip,
  output logic         token,
  output logic [2:0]   pass,
  output logic         hand_valid,
  output logic [111:0] sums
);

  localparam int GROUPS = 127;

  logic unit_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | take),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // pass state
  // Whether the unit has a lag group in the pass that the token starts is
  // decided as the token arrives, to keep it off the adder path.
  logic running;
  logic pending;
  logic restart;

  assign hand_valid = take & token & pending;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pending <= 1'b0;
      token   <= 1'b0;
      pass    <= 3'd0;
      restart <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      pending <= 1'b1;
      token   <= 1'b0;
    end else if (take) begin
      token   <= token_previous;
      pass    <= pass_previous;
      restart <= (int'(pass_previous) * TAPS + UNIT) < GROUPS;
      if (token) begin
        running <= restart;
        pending <= restart;
      end else if (stop) begin
        running <= 1'b0;
      end
    end
  end

  // chip select
  always_ff @(posedge unit_clk) begin
    if (start | take) begin
      chip <= parallel ? chip_parallel : chip_previous;
    end
  end

  // four complex sums
  logic        nonzero;
  logic        negative;
  logic        accumulate;
  logic [13:0] addend [8];
  logic [13:0] base [8];

  assign nonzero    = chip[0];
  assign negative   = chip[1] & chip[0];
  assign accumulate = take & (token ? restart : running);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      addend[lane] = {{7{word[7*lane+6]}}, word[7*lane +: 7]};
      addend[lane] = (addend[lane] ^ {14{negative}}) & {14{nonzero}};
      base[lane]   = token ? 14'd0 : sums[14*lane +: 14];
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (start) begin
        sums[14*lane +: 14] <= 14'd0;
      end else if (accumulate) begin
        sums[14*lane +: 14] <= base[lane] + addend[lane] + 14'(negative);
      end
    end
  end

endmodule
