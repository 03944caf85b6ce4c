r29: release 2.0 from a clean clone
===================================

Commit 31067ee (RTL 9bb8528, revision 3), cloned into an empty folder
(``/var/cache/hamburg_acq_rel20/src``) with an empty build folder, then
``make signoff SIGNOFF_FLAGS=--record`` there (started 16:48: synthesis to
GDS with the ECO, 29 minutes; the whole sign-off with its figures
recorded, 56 minutes, 17:17 to 18:13; then the project's own checks, to
19:16; 2 h 28 min in all, exit 0). All of it used signoff 1.6d on a machine of 15 cores, beside
``.ci/run`` from another clean clone of commit 8f80984 (17:02 to 17:21) and
the metal-only trial (below). Commits after 31067ee change documents,
records and pictures only, nothing that a build reads.

The locked limits were out of that clone's reach, so the ``lock`` check of
``make signoff`` had nothing to compare (N/A, as the excerpt below gives in
its last line). The release run was therefore made
from a second clean clone of 31067ee, at ``/work/rel20``, whose ``build``
links to the first clone's build folder and whose ``runs/signoff.csv`` is
the one that ``--record`` had just written: ``signoff run
signoff/hamburg_acq.toml --release --out build/signoff_release`` (18:15 to
19:10, 54 min 39 s). Its ``lock`` check compared the locked limits and passed.

Layout
------

The final DEF is byte for byte that of r28 (``md5sum`` 164d203a2994... in
both), and the placed DEF that of r26 (69f619bb1f7c...): the flow repeats
exactly at 8 threads. Global routing with the slow corner alone and power
recovery left the design at 2,586,948 µm² (53.5% of the core); sign-off's
extraction of the routed design read -0.111 ns, and the ECO resized 84
cells and inserted 89 hold buffers. Router violations 0, overflow 0.
Sign-off counted 87,446 logic cells (``size``), 92,270 synthesized cells
(record), 11,464 registers, 1.674 mm² of cells, 5.20 m of wire, 158.5 mW
at the typical corner with the workload, and a static IR drop of 0.084%
on VDD (1.00 mV) and 0.095% on VSS (1.14 mV).

Worst path of each check (sign-off's slack check):

- ``func``, setup, slow corner: ``g_lane[0].u_lane_rx.entry[2][32]`` to
  ``u_align.g_pointer[0].pointer[3]`` (the lane crossing's 3.5 ns bound),
  +0.049 ns; the core clock group +0.050 ns, hclk +1.267 ns, lane clocks
  +2.627 ns at least (the flow's final report, which gives the same worst
  slack).
- ``func``, hold, fast corner: ``scan_in[15]`` to
  ``u_hclk_reset.stage1`` (SCD), +0.091 ns.
- ``shift``, setup, slow corner: the same lane crossing, +0.049 ns.
- ``shift``, hold, fast corner: ``lane_word3[2]`` to
  ``g_lane[3].u_lane_rx.capture_word[2]``, +0.058 ns.
- output setup, slow corner: ``phy_report_valid``, +1.225 ns.

The whole sign-off in ``make signoff``
--------------------------------------

::

    PASS  bench        20 of 20 items passed, 295 s
    PASS  slack        36 of 36 items passed, 645 s
    PASS  clocks       40 of 40 items passed, 1154 s
    PASS  gatesim      24 of 24 items passed, 1471 s
    PASS  mutants      2 of 2 items passed, 1625 s
            all: 86.667 % (at least 85), 26 of 30 caught (2 others proved
            equivalent)
            control: 85 % (at least 70), 17 of 20 caught
    PASS  drc          3 of 3 items passed, 2150 s
    PASS  lvs          12 of 12 items passed, 2281 s
    PASS  faults       1 of 1 items passed, 463 s
            lane_bit_dropped | caught by bench:run/test=overrun
    N/A   record       16 figures were written to runs/signoff.csv, not
                       compared
    SIGNOFF PASS hamburg_acq: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, record

Every other check passed: design, size, structure, antenna, placement,
grid, equiv (11,464 of 11,464 registers against the synthesized netlist),
coverage (99.4% of lines, 98.7% of branches), crossings, macros,
electrical 19 of 19, parasitics, corners, exceptions, constrained, sdc,
power, routing, ir, rtl (1,792 of 11,458 registers' next states on random
cycles, not proved), goals. The mutants' survivors are those of release
1.2 (2, 4, 7, 12 over all modules; 96, 102, 103 among the control ones).

The release run
---------------

``signoff run signoff/hamburg_acq.toml --release --out
build/signoff_release`` from the second clone::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 891 s
    PASS  drc          3 of 3 items passed, 2421 s
    PASS  lvs          12 of 12 items passed, 2721 s
    PASS  faults       1 of 1 items passed, 535 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hamburg_acq: 31 passed; not applicable: frozen, rebuilt,
    levels

Every check that ``make signoff`` ran passed again with the release bars,
and ``record`` compared the figures with those that ``make signoff`` had
just written (18 of 18 items).

The project's own checks
------------------------

Every own check that ``make signoff`` runs passed on this build, each
planted fault failing as it should (exit 0):

- clock trees (``clock-check``): core_clk skew 0.200 / 0.134 ns (slow /
  fast), insertion at most 2.634 ns; lane clocks 0.023 ns at most, latest
  arrival 0.565 ns; hclk 0.022 / 0.015 ns. Gray pointers: spread 0.512 ns,
  longest delay 0.851 ns (lane 2, slow corner).
- ``rtl-equivalence``: EQUIVALENT (mode strict, register by register)
  against release 1.3's revision 2; the planted fault is found
  (``_7581_`` data differs).
- ``monitor-faults``, ``saturation`` and its fault, ``timing-checks-fault``
  (a delayed and an open clock pin, a delayed pointer bit), ``four-state``
  (12 passed, 0 failed) and its fault.
- ``handoff``: LEF check 305 pins, 367 pin shapes; the models within 8.3 ps
  (slow) and 2.1 ps (fast) of flat timing, 20 ps allowed; the SDC files
  equal to the project's constraints within 1 ps in every group of both
  modes at both corners; ``handoff-faults``.
- ``equivalence-final``: EQUIVALENT in both jobs.
- ``scan-flush``: 16 of 16 chains (854 x 10 and 848 on core_clk, 314 on
  each lane clock, 820 on hclk); a cut chain gives 15 of 16.
- ``fpcheck-final``: every item, utilization 53.5% (cells 1,674,074 µm²,
  macros 913,803 µm²), revision pairs abutted; the spare check: 1,192 spare
  cells kept, farthest row point 149.2 µm from a gate group.
- ``pins-final``: die and 305 pins as release 1.2's.
- ``long-sim``: 18 windows, 1 alignment, 0 lost, 0 overwritten, 0
  duplicated at seed 7.

Metal-only trial on release 2.0's layout
----------------------------------------

In the working tree of r28 (commit 1c97382, whose final DEF is r29's),
``make rev4-layout`` moved the bit nets of ``ID[0]``, ``[1]`` and ``[2]``
between their tie cells (3 bits, no cell added, moved or removed) and
rerouted them; ``signoff run signoff/hamburg_acq_rev4.toml --only
lock,frozen,routing,lvs,equiv,rtl`` passed all six (``frozen``: 0
changes in base layers, ports, pins, pin order, outline, clock trees and
each of Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2;
``lvs``: 296,219 instances, 112,198 nets and 305 ports compared;
``routing``: 0 of 111,348 signal nets open, 0 violations), and ``signoff run signoff/hamburg_acq_rev4.toml --only
drc --out build/signoff_rev4_drc`` passed (3 of 3, kit's main rules). The
routed trial has 111,348 signal nets against the release's 111,351.

Density rules on release 2.0's GDS
----------------------------------

``signoff run signoff/hamburg_acq_density.toml --only drc -j 8 -D
flow=<r29's build>/flow --out build/signoff_density_r29`` from the working
tree of commit 951e400 (19:42 to 20:39), the kit's main rules and its
density rules, without the extra rules::

    FAIL  drc          3 of 16 items passed, 3386 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1Fil.h: 5 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler
                 coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            fail rule/M2Fil.h: 30 of '5.18. M2Fil.h: ...'  (M3Fil.h, M4Fil.h, M5Fil.h: 30 each)
            fail rule/M1.j to M5.j, TM1.c, TM2.c: 1 each (global minimum densities)

No marker of the main rules. All 133 markers are density minimums that fill
would meet; the block's GDS has no metal or Activ fill (the flow places
filler cells only), so each stands with its rule, count and that reason.
Release 1.2's GDS gave the same rules 132 markers (M1Fil.h 4).
