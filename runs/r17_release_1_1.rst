r17: release 1.1 from a clean clone, with the bench of commit 0fd4465
====================================================================

Commit b93d2a0 (RTL a326c36), cloned into an empty folder with an empty
build folder, then ``make signoff SIGNOFF_FLAGS=--record`` there (1 h 49 min
35 s: synthesis to GDS with the ECO, the whole sign-off with its figures
recorded, and the project's own checks), then ``signoff run
signoff/hamburg_acq.toml --release --out build/signoff_release`` on that
build (30 min 34 s, of which 1,822 s in ``drc``; r15's took 13 min 8 s,
with 781 s in ``drc``). Both used signoff 1.6d, on a machine of 15 cores. The
build ran beside two other jobs of this project: the mutants check of r16
(12:12 to 12:25, 4 threads) during the flow, and ``.ci/run`` from a clean
clone of the same commit (13:25 to 13:37) during the project's own checks;
r15 took 51 min 11 s. Commits after b93d2a0 change documents,
records, ``doc/images/layout.png`` and nothing that a build reads.

It replaces r15 (commit 0fc1274) as the release run of 1.1: the RTL, the
flow and the layout are the same, and the bench adds the lag-phase windows
of r16.

The whole sign-off in ``make signoff``::

    OPEN  mutants      1 of 2 items passed, 1036 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
            proved equivalent)
    N/A   record       16 figures were written to runs/signoff.csv, not
                       compared
    SIGNOFF OPEN hamburg_acq (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

The 16 figures written to ``runs/signoff.csv`` are those that r15 wrote,
digit for digit (``diff`` of the two files: none).

The release run::

    FAIL  mutants      1 of 2 items passed, 1013 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
            proved equivalent) [open: 25 of 30 caught over all modules (bar
            26) and 17 of 20 in control logic (bar 14), run r16 ...]
    PASS  drc          3 of 3 items passed, 1822 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
            note: density was not checked
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL hamburg_acq (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item. The mutants check misses its bar over
all modules by one (25 of 30 against 26); the bar in control logic is met
(17 of 20 against 14). The five survivors over all modules and the reason
that no bench run reaches each are in runs/r14 and r16. Every other check
passes in both runs.

Layout and worst paths
----------------------

The clean build gave the layout of r14 and r15: 92,346 synthesized cells by
sign-off's count (87,833 logic cells, 11,448 registers), 1.650 mm² of
cells, 52.99% utilisation, 108,097 placed cells, 5.06 m of wire, no router
violation, 158.2 mW at the typical corner with the workload, static IR drop
0.094% (1.12 mV), core clock skew 0.205 ns by sign-off's count.

Worst path of each group at sign-off:

- ``func``, setup, slow corner: ``u_nsu.high_shift[0]`` to
  ``u_nsu.u_boundary.product_high[0][25]``, +0.057 ns.
- ``func``, hold, fast corner: ``u_accumulator.g_antenna[3].g_phase[2].sum_i[7]``
  into ``u_accumulator.g_macro[7]``'s SRAM (``B_DIN[15]``), +0.103 ns.
- ``shift``, setup, slow corner: ``g_lane[3].u_lane_rx.entry[2][33]`` to
  ``u_align.word_index[6]``, +0.211 ns.
- ``shift``, hold, fast corner: ``lane_word0[21]`` to
  ``g_lane[0].u_lane_rx.capture_word[21]``, +0.059 ns.

The project's own checks in the same ``make signoff``, all passed:

- ``rtl-equivalence``: EQUIVALENT (exit 0), mode strict, register by
  register, against release 1.0 (e949448); ``rtl-equivalence-fault``:
  INCONCLUSIVE (exit 2), ``_7563_[0]:data differs`` (``u_beamformer.out_data``).
- ``monitor-faults``: both planted faults fail the workload run with the
  gate monitor's message (``arithmetic clock of the null-steering unit runs
  after 4 idle cycles``; ``aligned word of lane 2 loaded from an empty
  lane``).
- clock trees (``make clock-check``): core 1.737 to 1.988 ns at the slow
  corner (skew 0.251 ns), 0.759 to 0.881 ns at the fast corner (0.122 ns);
  lanes 0.502 to 0.528 ns; hclk 1.018 to 1.044 ns. Gray buses within their
  targets at both corners.
- hand-off views and their planted faults: models within 7.5 ps of flat
  timing at the slow corner and 2.0 ps at the fast corner; the hand-off SDC
  gives the flat slack within 1 ps in both modes at both corners.
- equivalence of the final netlist: both jobs EQUIVALENT (exit 0).
- scan flush: 16 of 16 chains (853 flip-flops in chains 0 to 9, 846 in
  chain 10, 314 in each lane chain, 816 in the hclk chain); a cut chain
  fails (15 of 16).
- routed floorplan check: 53.0%, no row, cell, pin or shape below TopMetal1
  in the keep-out.
- the clock and Gray checks' planted faults.
- four-state runs: 12 of 12 with the SRAMs starting unknown and both
  monitors bound; the planted skipped start fails windows 0 to 2.
- the 300-symbol run at seed 7: 18 windows, 1 alignment, no sample lost,
  overwritten or duplicated.
- the project's mutation script: 27 of 30 and 17 of 20 (bars 26 and 14),
  the same six survivors as in r15 (``lane_align.sv:170``,
  ``nsu_solve.sv:219``, ``lane_align.sv:149``, ``correlator.sv:155``,
  ``nsu.sv:805``, ``correlator.sv:95``); the first and the fifth fail the
  gate monitor of the project's builds, as given in r15.

CI on the same commit
---------------------

``.ci/run`` from a clean clone of b93d2a0 with an empty HOME passed in
697 s (function 351 s, place 95 s, equivalence 32 s, early 110 s, floorplan
check 25 s, its planted fault 83 s), beside the project's own checks of this
build; alone on the machine, commit f1ee24e took 4 minutes.
