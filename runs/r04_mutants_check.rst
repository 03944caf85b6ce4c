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
