// Bound into the bench in the project's own builds only, since it reads design names.
// The factor memory's write enable is the unit's write request gated by its memory enable, so
// the request must never come without the enable. A mutant that drops that gate changes no output,
// and sign-off's mutants check proves it equivalent (run r39); this monitor checks the rule itself in
// every bench run of the project's builds.
module memory_monitor;

  import acq_bench_pkg::*;

  int writes = 0;

  always @(posedge hamburg_acq_tb.dut.u_nsu.u_memory.clk) begin
    if (hamburg_acq_tb.dut.u_nsu.u_memory.write === 1'b1) begin
      writes++;
      if (hamburg_acq_tb.dut.u_nsu.u_memory.enable !== 1'b1)
        fail("factor memory write requested with its enable low");
    end
  end

  final
    $display("- memory monitor: %0d factor memory writes", writes);

endmodule

bind hamburg_acq_tb memory_monitor u_memory_monitor ();
