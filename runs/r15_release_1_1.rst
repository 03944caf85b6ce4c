r15: release 1.1 from a clean clone
===================================

r17 (commit b93d2a0) replaces this run as the release run of 1.1: the same
RTL and layout, with the bench of commit 0fd4465.

Commit 0fc1274 (RTL a326c36), cloned into an empty folder with an empty
build folder, then ``make signoff SIGNOFF_FLAGS=--record`` there (51 min
11 s: synthesis to GDS with the ECO, the whole sign-off with its figures
recorded, and the project's own checks), then ``signoff run
signoff/hamburg_acq.toml --release`` on that build (13 min 8 s). Both used
signoff 1.6d. Commits after 0fc1274 change documents, records and
``runs/signoff.csv`` only; the figures recorded in that file here are the
ones the release run compared.

The whole sign-off in ``make signoff``::

    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved
            equivalent)
    N/A   record       16 figures were written to runs/signoff.csv, not
                       compared
    SIGNOFF OPEN hamburg_acq (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

The release run::

    FAIL  mutants      1 of 2 items passed, 544 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved
            equivalent) [open: 24 of 30 caught over all modules (bar 26)
            and 17 of 20 in control logic (bar 14), run r14 ...]
    PASS  drc          3 of 3 items passed, 781 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL hamburg_acq (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item. The mutants check now runs on this RTL
and misses its bar over all modules by two (24 of 30 against 26); the bar
in control logic is met (17 of 20 against 14). The six survivors over all
modules and the reason that no bench run reaches each are in runs/r14.
Every other check passes in both runs.

The clean build gave the same layout as r14: setup +0.057 ns (``func``,
slow corner, ``u_nsu.high_shift[0]`` to
``u_nsu.u_boundary.product_high[0][25]``), hold +0.059 ns (``shift``, fast
corner, ``lane_word0[21]`` to ``g_lane[0].u_lane_rx.capture_word[21]``),
92,346 synthesized cells by sign-off's count, 1.650 mm² of cells, 53.0%
utilisation, 158.2 mW, static IR drop 0.09%. The worst path of each group
is as given in runs/r14.

The project's own checks in the same ``make signoff``, all passed:

- ``rtl-equivalence``: EQUIVALENT (exit 0), mode strict, register by
  register, against release 1.0 (e949448); ``rtl-equivalence-fault``:
  exit 2, ``_7563_[0]:data differs`` (``u_beamformer.out_data``).
- ``monitor-faults``: both planted faults fail the workload run with the
  gate monitor's message.
- clock trees: core skew 0.251 ns slow, 0.122 ns fast, insertion at most
  1.988 ns; lanes 0.502 to 0.528 ns; hclk 1.018 to 1.044 ns. Gray buses:
  spread at most 0.565 ns, delay at most 0.896 ns (lane 2, slow corner).
- hand-off views and their planted faults: models within 7.5 ps of flat
  timing at the slow corner and 2.0 ps at the fast corner.
- equivalence of the final netlist: both jobs exit 0.
- scan flush: 16 of 16 chains (853 flip-flops in chains 0 to 9, 846 in
  chain 10, 314 in each lane chain, 816 in the hclk chain); a cut chain
  fails (15 of 16).
- routed floorplan check: 53.0%, no row, cell, pin or shape below
  TopMetal1 in the keep-out.
- the clock and Gray checks' planted faults.
- four-state runs: 12 of 12 with the SRAMs starting unknown and both
  monitors bound; the planted skipped start fails windows 0 to 2.
- the 300-symbol run at seed 7: 18 windows, 1 alignment, no sample lost,
  overwritten or duplicated.
- the project's mutation script: 27 of 30 and 17 of 20 (bars 26 and 14),
  six survivors: ``lane_align.sv:170`` (lane 2 loading while empty),
  ``nsu_solve.sv:219``, ``lane_align.sv:149``, ``correlator.sv:155``,
  ``nsu.sv:805`` (the idle count's test inverted) and ``correlator.sv:95``.
  The script builds the bench as sign-off does, without the monitors. With
  the monitors, the first is the planted fault ``lane_load_when_empty`` of
  ``monitor-faults`` (the same change), which fails; the fifth, applied by
  hand to the RTL of this commit and run in the project's build
  (``test=workload``), fails at 315.6 ns with "arithmetic clock of the
  null-steering unit runs after 4 idle cycles". The other four change no
  output, as analysed in runs/r11.
