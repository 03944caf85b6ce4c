r19: release 1.2 from a clean clone
===================================

Commit fa343e9 (RTL a326c36, the RTL of 1.1), cloned into an empty folder
with an empty build folder, then ``make signoff SIGNOFF_FLAGS=--record``
there (1 h 25 min 36 s, 16:27 to 17:52: synthesis to GDS with the ECO,
12 minutes; the whole sign-off with its figures recorded, 31 minutes; the
project's own checks), then ``signoff run signoff/hamburg_acq.toml
--release --out build/signoff_release`` on that build (32 min 58 s, 17:52 to 18:25). Both
used signoff 1.6d, on a machine of 15 cores. ``.ci/run`` from a second
clean clone of the same commit ran beside the flow and the sign-off
(16:27 to 16:40). Commits after fa343e9 change documents and records only,
nothing that a build reads.

Layout against release 1.1
--------------------------

The RTL, constraints and flow are those of 1.1, and the build gave the
same result: the synthesized netlist and ``final.def`` are byte for byte
those of r17 (``md5sum``: ``4a41e029...`` and ``f11fe725...`` in both), and
the 16 figures that ``--record`` wrote to ``runs/signoff.csv`` equal r17's
digit for digit (``diff``: none). Cell count 92,346 by sign-off's count
(87,833 logic cells, 11,448 registers), 1.650 mm² of cells, 53.0%
utilisation, 5.06 m of wire, 158.2 mW at the typical corner with the
workload, static IR drop 0.094% on VDD (1.12 mV) and 0.088% on VSS, the
same worst path in each group as r17:

- ``func``, setup, slow corner: ``u_nsu.high_shift[0]`` to
  ``u_nsu.u_boundary.product_high[0][25]``, +0.057 ns.
- ``func``, hold, fast corner: ``u_accumulator.g_antenna[3].g_phase[2].sum_i[7]``
  into ``u_accumulator.g_macro[7]``'s SRAM (``B_DIN[15]``), +0.103 ns.
- ``shift``, setup, slow corner: ``g_lane[3].u_lane_rx.entry[2][33]`` to
  ``u_align.word_index[6]``, +0.211 ns.
- ``shift``, hold, fast corner: ``lane_word0[21]`` to
  ``g_lane[0].u_lane_rx.capture_word[21]``, +0.059 ns.

``make final-picture`` on this build gives the same pixels as r17's
picture (``compare -metric AE``: 0), so ``doc/images/layout.png`` stays.

The whole sign-off in ``make signoff``
--------------------------------------

::

    PASS  bench        20 of 20 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 1121 s
    PASS  mutants      2 of 2 items passed, 1190 s
            all: 86.667 % (at least 85), 26 of 30 caught (2 others proved
            equivalent)
            control: 85 % (at least 70), 17 of 20 caught
    PASS  drc          3 of 3 items passed, 1860 s
    N/A   record       16 figures were written to runs/signoff.csv, not
                       compared
    SIGNOFF PASS hamburg_acq: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Every other check passes as in r17 (lock, design, size, structure,
placement, antenna, grid, equiv, coverage, crossings, macros, parasitics,
electrical, slack 36 of 36, corners, constrained, clocks 40 of 40,
exceptions, sdc, power, routing, ir, rtl, lvs, goals). The survivors of the
mutants check are those of r18 (2, 4, 7 and 12 over all modules; 96, 102
and 103 in control logic). The rtl check notes that 1,785 of 37,417
compare points rest on 20,000 random cycles, as before.

The release run
---------------

::

    PASS  bench        20 of 20 items passed, 204 s
    PASS  gatesim      24 of 24 items passed, 1184 s
    PASS  mutants      2 of 2 items passed, 1264 s
    PASS  lvs          12 of 12 items passed, 1865 s
    PASS  drc          3 of 3 items passed, 1965 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
            note: density was not checked
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hamburg_acq: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The release bars allow no open item, and none is left: the mutants check
meets both bars (26 of 30 and 17 of 20, the same survivors as in the run
above), and the record check compares the 18 recorded items with
``runs/signoff.csv``. Every other check passes with the figures of the run
above. The kit's extra DRC rules and density rules were not run, as
sign-off allows for a release of over 10,000 cells; they stay listed as
open in the README.

The project's own checks in the same ``make signoff``, all passed
-----------------------------------------------------------------

- ``rtl-equivalence``: EQUIVALENT (exit 0), mode strict, register by
  register, against release 1.0 (e949448); ``rtl-equivalence-fault``:
  INCONCLUSIVE (exit 2), ``_7563_[0]:data differs``.
- ``monitor-faults``: both planted faults fail the workload run with the
  gate monitor's message (``arithmetic clock of the null-steering unit runs
  after 4 idle cycles``; ``aligned word of lane 2 loaded from an empty
  lane``).
- clock trees: core 1.737 to 1.988 ns at the slow corner (skew 0.251 ns),
  0.759 to 0.881 ns at the fast corner (0.122 ns); hclk 1.018 to 1.044 ns;
  Gray buses within their targets at both corners; the planted delay
  chains fail.
- hand-off views and their planted faults: models within 7.5 ps of flat
  timing at the slow corner and 2.0 ps at the fast corner; the hand-off SDC
  within 1 ps in both modes at both corners; each planted LEF, Liberty and
  SDC fault fails.
- equivalence of the final netlist: both jobs EQUIVALENT (exit 0).
- scan flush: 16 of 16 chains (853 flip-flops in chains 0 to 9, 846 in
  chain 10, 314 in each lane chain, 816 in the hclk chain); a cut chain
  fails (15 of 16).
- routed floorplan check: 53.0%, no row, cell, pin or shape below TopMetal1
  in the keep-out.
- four-state runs: 12 of 12 with the SRAMs starting unknown and both
  monitors bound, ``handshake`` with its ratio episodes included; the
  planted skipped start fails.
- the 300-symbol run at seed 7: 18 windows, 1 alignment, no sample lost,
  overwritten or duplicated.

The project's mutation script is no longer run: commit fa343e9 removed it,
since the sign-off check meets both bars.

CI on the same commit
---------------------

``.ci/run`` from a clean clone of fa343e9 with an empty HOME passed in
765 s (function 430 s, place 110 s, equivalence 35 s, early 106 s, floorplan
check 15 s, its planted fault 68 s), beside the flow and the sign-off of
this build.
