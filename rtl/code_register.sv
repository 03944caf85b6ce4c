module code_register (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         load,
  input  logic         advance,
  input  logic [253:0] code,
  output logic [253:0] chips
);

  logic code_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load | advance),
    .test_enable (test_enable),
    .gated_clk   (code_clk)
  );

  // rotate one chip towards chip 0 for each word taken
  always_ff @(posedge code_clk) begin
    if (load) begin
      chips <= code;
    end else if (advance) begin
      chips <= {chips[1:0], chips[253:2]};
    end
  end

endmodule
