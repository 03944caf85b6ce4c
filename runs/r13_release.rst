r13: release 1.0 from a clean clone
===================================

Commit e949448, cloned into an empty folder with an empty build folder, then
``make signoff`` there (55 min 49 s: synthesis to GDS with the ECO, the
whole sign-off and the project's own checks), then ``signoff run
signoff/hamburg_acq.toml --release`` on that build (16 min 45 s). Both used
signoff 1.6d. Commits after e949448 change documents only.

The whole sign-off in ``make signoff``::

    OPEN  mutants      0 of 1 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN hamburg_acq (not signed off): 29 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults

The release run::

    FAIL  mutants      0 of 1 items passed
            error run: with no mutant on, run test=workload of hamburg_acq_tb
            does not pass on the RTL as Yosys reads it: BENCH FAIL, after:
            36779073 ERROR no report for window 0 (symbols 0 to 15) [open:
            tool: ...]
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL hamburg_acq (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the pending ``mutants`` row, a
fault of the command (runs/r04), fails the release. Every other check
passes in both runs.

The clean build gave the same layout as r11: the same ECO (9 cells resized,
63 hold buffers), and 118 of sign-off's 119 figures equal to r11's (the
one that differs is the RTL simulation's run time, 8.06 s against
8.23 s). The record check compared the 16 recorded figures with
runs/signoff.csv and passed. Each figure of the README's targets table was
compared with this run's sign-off report and own checks and is the same.

The project's own checks in the same ``make signoff`` all passed: clock
trees (core skew 0.234 ns slow, 0.108 ns fast), Gray buses (spread at most
0.519 ns, delay at most 0.844 ns), hand-off views and their planted faults
(models within 8 ps slow and 2 ps fast), equivalence of the final netlist
(both jobs exit 0), scan flush (16 of 16) and its cut chain, the routed
floorplan check (53.5%), the clock and Gray checks' planted faults, the
four-state runs (12 of 12) and their planted fault, the 300-symbol run at
seed 7 (18 windows, 1 alignment, nothing lost or duplicated), and the
mutation script (27 of 30, 17 of 20, the same six survivors as r11).
