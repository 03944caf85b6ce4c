r04: the mutants check on this design
=====================================

``signoff run signoff/hamburg_acq.toml --only lock,design,bench,mutants``
(commit 12b3cae, out build/signoff_function)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        20 of 20 items passed, 44 s
    ERROR mutants      0 of 1 items passed, 51 s
            error run: with no mutant on, run test=workload of hamburg_acq_tb
            does not pass on the RTL as Yosys reads it: BENCH FAIL, after:
            36779073 ERROR no report for window 0 (symbols 0 to 15)

Every run fails the same way on the check's own netlist with no mutant on:
no report for the first window, or a wrong peak (jammer: lag 308, magnitude
417, against lag 137, magnitude 2,045). The weights read back are right, so
the accumulator and the null-steering unit behave; the correlation does not.

The same RTL read by Yosys with the check's options (read_slang, proc,
flatten, opt, techmap, write_verilog) passes every run in Verilator with the
check's cell and SRAM models, ``--x-initial unique`` and seeds 1 and 2, both
as a whole and with each unit swapped in alone. With the clock gates made
transparent the check's netlist still fails, so a clock-gating race is not
the cause. The fault lies in the check's own netlist of the RTL; the item is
pending with the reason 'tool:'.

The project's own mutation script (tests/mutants.py) stands in until then.

Cause
-----

The check was run again with sign-off 1.6d on the tree of commit cca37d4
(``--only mutants``, out build/mut_check) and failed the same way. Its
netlist of the unmutated RTL (mutated.v) was then simulated beside the RTL
with the check's own build and run commands, and the two were compared at
the registers of the null-steering unit, the beamformer and the correlator.

The first registers that differ are not in the correlator. In
``test=workload`` (seed 1), ``u_nsu.inverse_y1[31:16]`` keeps 0x0000 where
the RTL loads 0xe9cc at the core clock edge at 1,597.6 ns (rising edge 224),
and ``u_beamformer.out_data[27:14]`` keeps 0 where the RTL loads 0x0bf9 at
18,467.0 ns (edge 2,586). Weights 1 to 3 therefore read 0 inside the
beamformer, and the correlator sees one antenna phase of four, which gives
the missing or wrong peaks.

Both registers are written by a variable part-select in the RTL
(``inverse_y1[16*reciprocal_tag[1:0] +: 16] <= ...``, and the same form for
``inverse_z`` and ``out_data``). The check's netlist writes the shift behind
each such write as a part-select with a negative base, for example::

    assign _02825_ = - { _02736_[1:0], 4'h0 };
    wire [15:0] _10323_ = _02510_[15:0];
    assign _02836_ = _10323_[$signed(_02825_) +: 64];

and the simulator that runs the check warns on exactly these five lines and
takes other bits than the intended shift::

    %Warning-SELRANGE: .../mutants/mutated.v:5934:27: Extracting 64 bits from only 16 bit number

The same netlist passes ``test=workload`` in the four-state simulator. With
only those five lines written as shifts, it passes all 12 bench runs with
the check's own commands, cell and SRAM models and X settings (seeds 1 and
2). The two causes in the RTL that were looked for first, a race between
the gated and the ungated core clock and an unknown that the two readings
resolve differently, are therefore not behind this failure: the runs that
pass with the five lines rewritten keep the check's clock gate models and
its random start state.

The RTL construct is legal SystemVerilog and stays as it is. The pending row
names the construct, the two signals and the cycles. tests/mutants.py stands
in until the check can simulate the block.

=================================== =================== ==========================
Netlist and simulator               test=workload       other 11 runs
=================================== =================== ==========================
check's netlist, check's simulator  FAIL, no report     FAIL
check's netlist, four-state         PASS                not run
five lines as shifts, check's sim.  PASS                PASS (seeds 1 and 2)
=================================== =================== ==========================
