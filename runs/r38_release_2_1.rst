r38 to r40: release 2.1 from clean clones
=========================================

r38: clean clone of commit f0081f4
----------------------------------

Commit f0081f4 (RTL 31e25fc, the flow of run r37), cloned into an empty
folder with an empty build folder, then ``make signoff
SIGNOFF_FLAGS=--record`` there (8 threads; started 03:39, the layout with
its ECO done by 04:09). The routed DEF before the ECO was byte for byte
that of r37, and the ECO made the same changes (39 capture delay buffers,
183 hold buffers, 270 instances new, resized or moved).

The whole sign-off took 36 minutes and ended::

    ERROR rtl          0 of 1 items passed, 341 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
            read_verilog: yosys exited with 1: rtl/nsu_boundary.sv:234: ERROR: syntax error, unexpected TOK_CONSTVAL
    OPEN  mutants      1 of 2 items passed, 1195 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: the design has a loop or a cell that the
            prover cannot model
    PASS  power        8 of 8 items passed, 1055 s
    PASS  slack        36 of 36 items passed, 651 s
    PASS  electrical   19 of 19 items passed, 641 s
    PASS  drc          3 of 3 items passed, 1761 s
    PASS  lvs          12 of 12 items passed, 1804 s
    SIGNOFF FAIL hamburg_acq (not signed off): 28 passed; failed: rtl; open: mutants;
    not applicable: frozen, rebuilt, levels, record

Its figures: 134.29 mW at the typical corner on the workload, setup
+0.0388 ns and hold +0.0525 ns (sign-off's worst of both modes), 85,148
synthesized cells, 1.6385 mm² of cells, 5.14 m of wire.

The $mem_v2 cells were not the SRAMs' models, as the pending row of that
commit said: a Yosys script with the rtl check's reading steps
(``read_slang``, ``proc``, ``memory_collect``, ``memory_map``) left ten
memories unmapped, each with the message "write clock 1 is incompatible
with other clocks": the four lanes' buffer entries and the null-steering
unit's ``stage``, ``row_forget``, ``row_x_i``, ``row_x_q``, ``hand_x_i``
and ``hand_x_q``, whose elements each have a clock gate of their own since
the power change. The mutants check's prover stopped on the same cells
(its ``proof.blif`` holds them with eight write clocks each). Design review
finding P14.

Of the own checks that ``make signoff`` runs after the sign-off, these
finished: the clock trees within their targets at both corners (core skew
0.531 ns, insertion 1.793 to 2.324 ns at the slow corner; lanes 0.047 to
0.185 ns), the Gray buses (spread 0.370 ns and delay 0.694 ns at most,
lane 2, slow corner), ``rtl-equivalence`` and ``rtl-equivalence-2-0``
EQUIVALENT with their planted faults found (INCONCLUSIVE, unmatched
registers). The run was stopped during ``monitor-faults``, when the clone
was removed for the next release commit; the other own checks of r38 were
not run.

r39: ECO margins and the arrays read as registers (working build)
-----------------------------------------------------------------

Commit e6205fd's flow in a working tree with an empty build folder, at 8
threads, from synthesis to the final report. The routed DEF before the
ECO was again byte for byte that of r37. With the ECO keeping 0.08 ns of
setup and 0.07 ns of hold in hand, and the lane words' hold repaired as
shift mode bounds them (design review finding P15), the ECO resized 127
cells and inserted 42 capture delay buffers and 586 hold buffers (756
instances new, resized or moved; router violations 0). The flow's final
report on sign-off's extraction::

    func slow worst setup 0.0790 hold 0.3054
    func fast worst setup 2.0243 hold 0.1134
    shift slow worst setup 0.0937 hold 0.3054
    shift fast worst setup 2.1381 hold 0.1108

against r37's +0.039 ns of setup in both modes and +0.100 / +0.053 ns of
hold. The worst shift-mode hold endpoint is now lane 3's ``capture_valid``
(+0.1108 ns), where r37 had ``lane_word3[19]`` at +0.0525 ns.

The RTL of commit 2121fa2 reads the ten arrays through copies of the whole
arrays. Its synthesized netlist is byte for byte that of commit e6205fd
(``cmp``), so the layout is unchanged; ``make bench`` (12 of 12),
``make four-state`` (12 of 12), ``make rtl-equivalence-2-0`` and ``make
rtl-equivalence`` (EQUIVALENT) passed on it, and the Yosys script above left
no memory unmapped. ``signoff run signoff/hamburg_acq.toml --only
rtl,mutants`` with that RTL on r39's layout::

    PASS  mutants      2 of 2 items passed, 508 s
            note: nothing fails under the pending row hamburg_acq:mutants in signoff 1.6d:
            remove the row if its fault is mended
    PASS  rtl          7 of 7 items passed, 766 s
            note: not a full proof: 1872 of 37520 compare points rest on 20000 random cycles
            (u_beamformer.pair_i[0][10], u_beamformer.pair_i[0][11], u_beamformer.pair_i[0][12]
            and 1869 more)

The draw of mutants is that of r38; survivor 19 (``u_nsu.u_memory.enable``
stuck at 1 in ``enable & write``) was proved equivalent and replaced by
another draw (mutant 30, caught), so 26 of 30 were caught over all modules and 17 of 20 in
control logic, with survivors 1, 4, 7, 12 (all) and 96, 104, 105 (control)
as in release 2.0. The pending row was removed (commit 6f71a29).

The core clock tree of r39's layout on sign-off's extraction (``make
clock-levels``, slow corner): the latest sink is
``u_nsu.u_boundary.product_low[0][27]`` at 2.324 ns, behind the null-steering
unit's arithmetic gate (1.006 ns at its output), its tree to the leaf buffer
``clkbuf_leaf_30__000667_`` (2.032 ns) and two of the ECO's capture delay
buffers (2.187 and 2.323 ns), which the ECO puts there on purpose for that
register's setup. 13 levels, 1,841 tree cells; 13 of 9,406 sinks are deeper than level 11.

r40: release 2.1 from a clean clone of commit 6f71a29
-----------------------------------------------------

Commit 6f71a29 (RTL 2121fa2), cloned into ``/work/rel21`` with ``build``
a link to an empty folder, then ``make signoff SIGNOFF_FLAGS=--record``
there (8 threads; started 05:02). Synthesis to GDS with the ECO took 35
minutes, beside ``.ci/run`` on another clean clone of the same commit at 4
threads. The synthesized netlist and the final DEF are byte for byte those
of r39 (``cmp``), and the ECO's counts are r39's (42 capture delay
buffers, 586 hold buffers, 756 instances new, resized or moved).

The whole sign-off (05:38 to 06:18)::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  bench        20 of 20 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      12 of 12 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        8 of 8 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       40 of 40 items passed
    PASS  sdc          27 of 27 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1872 of 37520 compare points rest on 20000 random cycles
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of
            over 10,000 cells
            note: density was not checked
    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_queue_peak=8 bench_lag_cycles=1950 bench_lost_samples=0 synth_cells=85148
    cell_area_um2=1.6417e+06 wire_length_um=5.1425e+06 power_mw=134.37 period_ns=7.142
    setup_slack_ns=0.078952 hold_slack_ns=0.11076 timed_endpoints=49231 exceptions=19
    SIGNOFF PASS hamburg_acq: 30 passed; not applicable: frozen, rebuilt, levels, record

Then, in the same clone, ``signoff run signoff/hamburg_acq.toml --release
--out build/signoff_release`` (06:20 to 07:05)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hamburg_acq: 31 passed; not applicable: frozen, rebuilt, levels

Other figures of the sign-off: 81,102 logic cells, 99.3% of lines and
97.4% of branches covered, static drop 0.099% on VDD (1.19 mV) and 0.095%
on VSS (1.14 mV), LVS on 290,118 instances, 107,164 nets and 305 ports.

Power by group (``make power-groups POWER_SIGNOFF=build/signoff_full``),
mW at the typical corner on the workload:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Group
     - r30 (2.0)
     - r40 (2.1)
   * - ``core_clk`` register clock pins
     - 41.51
     - 26.04
   * - ``core_clk`` tree buffers
     - 18.13
     - 13.47
   * - ``core_clk`` clock gates
     - 0.10
     - 0.23
   * - lane clocks, clock network
     - 10.05
     - 3.29
   * - ``hclk``, clock network
     - 3.79
     - 0.42
   * - register data
     - 5.23
     - 12.26
   * - logic
     - 22.20
     - 21.17
   * - SRAMs
     - 57.48
     - 57.47
   * - total
     - 158.51
     - 134.37

The logic by unit in r40: the null-steering unit 11.11 mW, the correlator
4.41, the accumulator 2.85, the beamformer 1.55, the alignment 0.66, the
lane receivers 0.47, the rest under 0.1 each.

The own checks of ``make signoff``, on sign-off's extraction:

- clock trees (``make clock-check``): every clock within its targets at
  both corners; core skew 0.531 ns (slow) and 0.215 ns (fast), insertion
  1.793 to 2.324 ns (slow); lanes 0.047 to 0.185 ns of skew, 0.834 ns of
  insertion at most; ``hclk`` 0.024 / 0.034 ns;
- Gray buses: spread 0.370 ns and delay 0.694 ns at most (lane 2, slow);
- ``rtl-equivalence`` and ``rtl-equivalence-2-0`` EQUIVALENT, their
  planted faults found; ``equivalence-final`` EQUIVALENT in both jobs;
- hand-off views written and checked: the models within 7.1 ps (slow) and
  1.4 ps (fast) of the flat slack; their planted faults found. The views
  are byte for byte those that r39's working build wrote (``cmp`` of both
  Liberty files, the LEF, the netlist and the pin order);
- scan flush 16 of 16 chains (854 on ``core_clk``, 848 in chain 10, 314 on
  each lane clock, 820 on ``hclk``), the cut chain failing;
- ``fpcheck-final`` (utilization 52.8%, keep-out empty) and ``pins-final``
  (die and 305 pins as in release 1.2) passed;
- ``timing-checks-fault``: the clock and Gray checks failed on their
  planted delays and open clock pin, as required;
- ``four-state`` 12 of 12 runs, its fault failing (no report for windows
  0 to 2); ``long-sim`` at seed 7: 18 windows, 1 alignment, 0 lost, 0
  overwritten, 0 duplicated samples;
- ``monitor-faults``, ``saturation`` and ``saturation-fault``,
  ``unit-regs`` and ``unit-regs-fault`` passed.

``make signoff`` ended at 07:35 with exit 0, 2 h 32 min after it started.

The metal-only trial on r40's final database (``make rev4-signoff`` in the
same clone, ``ID`` 4: bits 0 and 1 moved to their low tie cells, bit 2 to
its high one; router violations 0). Three attempts:

- the router's passes as in release 2.0 (commit 6f71a29; stopped after
  its frozen check): lock and equiv passed, then ``FAIL frozen 12 of 13 items passed: layer/Metal4: 1
  changes: u_ahb_regs.code[64] (Via3_XY new at 1380 1658.16)``. The first
  pass had left one Metal2 short, which the second pass mended;
- the router's first pass only (commit 31f742e; stopped after its frozen
  check): its clean-up mended the
  short (0 violations), and frozen failed in the same place (``Via3_XY new
  at 1380 1659``). The DEF shows ``u_ahb_regs.code[64]``'s Metal2 wire at
  x = 1380 µm split by a Metal4 jumper from y = 1659.0 to 1661.2 µm, with a
  Via2 and a Via3 at each end;
- the router held to Metal2 and Metal3 by ``set_routing_layers`` (working
  build only): 170,670 violations after the first pass, since every
  existing wire above Metal3 is then off the router's layers; not signed
  off.

Commit 2fb9c59 restores the first form, and the miss is listed in
``signoff/pending`` (commit 8bbeb66). With both, ``make rev4-signoff`` in
the same clone (07:49 to 08:17), the checks that the trial's target runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 248 s
    OPEN  frozen       12 of 13 items passed, 524 s
            fail layer/Metal4: 1 changes: u_ahb_regs.code[64] (Via3_XY new at 1380 1658.16)
    PASS  routing      6 of 6 items passed, 1126 s
    PASS  rtl          7 of 7 items passed, 1333 s
    PASS  lvs          12 of 12 items passed, 1488 s
    PASS  drc          3 of 3 items passed, 1491 s
    SIGNOFF PARTIAL hamburg_acq_rev4 (not signed off): 6 passed; open: frozen
