Hamburg-ACQ release notes
=========================

Release 2.2 (three mends)
-------------------------

Release 2.2 is commit a407c7b, built from a clean clone in run r44. It is
not signed off, for one reason: the own floorplan check gives 52.49%
utilization against 53% within half a point, listed in ``signoff/pending``
and in the README. ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF
PASS (30 passed), ``signoff run signoff/hamburg_acq.toml --release`` on
that build SIGNOFF PASS (31 passed, record 18 of 18), and every other own
check passed. It has release 2.1's registers, ``ID`` (0x48410003), pins and
outline, and mends three faults of release 2.1 and a fourth of the same
cause (design review findings F1 to F6). Its runs are
in runs/r41_release_2_2.rst and runs/r44_release_2_2.rst, its
hand-off views against 2.1's in *Hamburg-ACQ integration notes*, section
*Release 2.2*.

- RTL (commit e58e7d8): the beamformer starts on a finished window once
  both its ``window_done`` and its weights have come, in either order; a
  lane reset is sampled by two-flop synchronizers in its lane clock and in
  ``core_clk``, and the core's copy is released four core cycles later;
  after a core reset the core loads no status until the hclk side's ready
  flag has reached it, and takes its first settings copy after that first
  load; ``cfg_req`` and its acknowledge synchronizer are cleared by the core
  reset's new hclk copy instead of ``hresetn``.
- Sign-off configuration: the lane resets are listed as synchronized data
  in both clocks, and the status ready flag as a synchronized level.
- Benches: ``make unit-beamformer``, ``make unit-pause`` and the status,
  settings, first-status and test-mode runs of ``make unit-regs``, each with
  a planted fault; CI and ``make signoff`` run them. The top-level bench's
  ``registers`` run reads ``WINDOWS`` after its window with ``test_mode``
  high, so a status transfer stalled in test mode fails it (sign-off's
  mutants: 26 of 30 over all modules, 17 of 20 in control logic). ``make
  rtl-equivalence`` and ``make rtl-equivalence-2-0`` leave ``make signoff``,
  since this RTL differs from releases 1.3 and 2.0; they pass at commit
  29254ed.

Release 2.1 (power)
-------------------

Release 2.1 is commit 6f71a29 (RTL 2121fa2), built and signed off from a
clean clone in run r40. It has release 2.0's function, registers, ``ID``
(0x48410003), pins and outline, and draws 134.4 mW at the typical corner
on the workload, against 158.5 mW (sign-off's power check). Its status,
power by group, targets and open items are in the README; its runs in
runs/r30_power_breakdown.rst, runs/r31_clock_gates.rst and
runs/r38_release_2_1.rst; its hand-off views against 2.0's and 1.2's in
*Hamburg-ACQ integration notes*, section *Release 2.1*.

- RTL: 78 clock gates, one for each load condition of the registers that
  load rarely (*Hamburg-ACQ specification*, section *Power target*); the
  gated register arrays read through whole-array copies (design review
  finding P14). ``make rtl-equivalence-2-0`` proves the RTL equal to 2.0's
  with each clock gate taken as its registers' enable.
- Bench: the register unit bench's time unit and its counted reset sweeps
  (``make unit-regs``); the clock gate and memory monitors in the
  project's builds.
- Flow: the spare cells out of the rows for the clock tree step, clock
  gates on a port net behind a buffer, the scan stitch's first-stage rule,
  and the timing ECO's capture delays, margins and shift-mode hold of the
  lane words (design review finding P15).

Release 2.0 (revision 3, spare cells)
-------------------------------------

Release 2.0 folds ECO 1 back into the RTL and lays the block out anew on
the same outline, pins and locked limits, with spare cells, so that the
next fix can be made in metal alone. Release 2.0 is commit 31067ee for
everything that builds; later commits add its recorded figures
(``runs/signoff.csv``), run records, pictures and documents.

From a clean clone of 31067ee, ``make signoff SIGNOFF_FLAGS=--record`` took
29 minutes to GDS, 56 for the whole sign-off (SIGNOFF PASS, 29 passed) and
63 minutes for the own checks; ``signoff run --release`` took 55 minutes
(SIGNOFF PASS, 31 passed). Its final DEF is byte for byte that of the
working run r28 (runs/r29). What is signed off: revision 3's RTL, its
layout and hand-off views as that build makes them, against every check of
the sign-off command with the release bars and the locked limits.

What landed:

- RTL (commits a85ee38, 9bb8528): revision 2's patches applied to the RTL,
  bench, model and test data; ``ID`` reads 0x48410003, its bits 3 to 0 from
  a tie-high and a tie-low cell for each bit (*Hamburg-ACQ specification*,
  section *Revision 3 and the revision bits*; *Hamburg-ACQ interface*,
  section *Revisions*). ``make rtl-equivalence`` proves this RTL with its
  revision bits set to 2 equal to release 1.3's revision 2, register by
  register, and fails on a planted fault. The dropped lane bit is a
  ``[[fault]]`` of the sign-off configuration (sign-off's ``faults``:
  caught by the ``overrun`` run); ``make saturation`` and its planted fault
  run in CI.
- Spare cells (*Hamburg-ACQ specification*, section *Spare cells*): 83
  gate groups (one ``sg13g2_sdfrbpq_1``, NAND2, NOR2, two inverters,
  AOI21, OAI21, MUX2, XOR2 and ``sg13g2_buf_4``, with their tie cells) and
  5 flip-flop groups beside the lane receivers and the AHB registers; 1,192
  cells, 16,432 µm², about 1.0% of the cell area and 0.34 points of the
  core. Every point of the rows lies within 150 µm of a gate group. Their
  inputs are tied, their outputs open; the flip-flops are on no clock tree
  and no scan chain. Utilization is 53.5% with them and about 53.2%
  without (floorplan check, r29), against 53.0% in release 1.2.
- Pins: ``make pins`` and ``make pins-final`` hold the die and every
  port's layer, shape and place to release 1.2's
  (``tests/cases/pins_release_1_2.txt``, written by ``tests/pins.py`` from
  release 1.2's final DEF); ``make pins-fault`` fails on a pin moved by a
  track.
- Port buffers: each stands beside its pin, sized for its load
  (``flow/port_buffers.tcl``). The worst hclk path spent 0.88 ns in the
  ``sg13g2_buf_1`` ``output12083`` in r22; in r26, with the buffers at
  their pins, the hclk group had +1.867 ns. In r29, after power recovery
  sized cells down on paths with slack to spare, it has +1.267 ns (release
  1.2: +1.272 ns).
- Extraction and repair: the flow's estimates follow sign-off's corners,
  and the routed and final reports read sign-off's own extraction of each
  DEF, one mode and corner a session (difference to sign-off's slack check
  at the slow corner: 0.0 ps in both modes, r23, and r29's final report
  gives sign-off's +0.0491 ns and +0.0579 ns). With both corners loaded,
  this build's global-route estimates add 1.4 to 1.9 fF to each net and
  read the worst path 0.3 ns worse than sign-off; global routing now
  repairs on the slow corner alone and then sizes cells down where paths
  have slack (runs/r27), which took utilization from 54.1% (r26) to 53.5%.
  The ECO on the routed design repairs on sign-off's extraction (r29: 84
  cells resized, 89 hold buffers, from -0.111 to +0.049 ns).
- Metal-only trial (``make rev4-layout``, ``make rev4-signoff``): on a copy
  of the final database ``ID`` is set to 4 by moving three bit nets between
  their tie cells, with no cell added, moved or removed. On release 2.0's
  layout (the working build of r28, whose final DEF is r29's), sign-off's
  ``lock``, ``frozen`` (base layers, ports, pins, pin order, outline, clock
  trees, and Metal4 to TopMetal2 with their vias: 0 changes), ``routing``,
  ``lvs``, ``equiv`` and ``rtl`` passed against a copy of the RTL that
  reads 4, and ``drc`` passed in a run of its own (runs/r29). A recorded
  trial, not a release.

Release 2.0 against release 1.2's margins, on sign-off's extraction (r29,
sign-off's slack check and the flow's final report, which agree; release
1.2 from the hand-off checks of r22's clean clone):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group, mode, corner
     - Release 1.2
     - Release 2.0 (r29)
   * - setup, ``func``, slow, worst
     - +0.0575 (core_clk)
     - +0.0491 (path delay, a lane crossing)
   * - setup, ``func``, slow, core_clk
     - +0.0575
     - +0.050
   * - setup, ``func``, slow, hclk
     - +1.2718
     - +1.267
   * - setup, ``func``, slow, path delay (crossings)
     - +0.2109
     - +0.049
   * - setup, ``func``, slow, lane_clk0 to 3
     - +3.289, +3.399, +2.873, +3.366
     - +3.083, +2.627, +3.717, +3.199
   * - setup, ``shift``, slow, worst
     - +0.2109
     - +0.0491
   * - hold, ``func``, fast, worst
     - +0.1026
     - +0.0910
   * - hold, ``shift``, fast, worst
     - +0.0591
     - +0.0579

Every target is met, but release 1.2's margins are not all kept: the lane
crossings' bound (the path delay group, worst in both modes:
``g_lane[0].u_lane_rx.entry[2][32]`` to ``u_align.g_pointer[0].pointer[3]``)
has +0.049 ns against +0.211 ns, the core clock 8 ps less, hold in
``shift`` 1 ps less and in ``func`` 12 ps less. Power recovery at global
routing sized down cells on paths that the estimates read with slack to
spare, which the routed design did not have; without it (r27) the margins
were +0.126 ns (``func``), +0.328 ns (``shift``) and +0.058 ns (hold), at
53.8% utilization, outside the limit. The core clock's insertion delay is
2.634 ns at the slow corner against 1.988 ns in release 1.2, within
3.0 ns; its cause was not looked for.

The kit's density rules ran on release 2.0's GDS (r29's build, with the
main rules, ``signoff run signoff/hamburg_acq_density.toml --only drc``, 57
minutes, run r29): the main rules gave no marker, and the density rules 133
markers, all for want of fill, since the block's GDS carries no metal or
Activ fill: M1Fil.h 5, M2Fil.h, M3Fil.h, M4Fil.h and M5Fil.h 30 each (the
800 µm windows), and the global minimum densities AFil.g, M1.j to M5.j,
TM1.c and TM2.c once each. On release 1.2's GDS the same rules gave 132
(M1Fil.h 4). The kit's extra rules were not run on 2.0's GDS: on release
1.2's (``signoff/hamburg_acq_decks.toml``) they had not finished after 180
minutes, which the check failed. Fill is not part of the block.

Open for release 2.0:

- The density rules' 133 markers on 2.0's GDS (no fill in the block), and
  the kit's extra rules, not run on 2.0's GDS.
- Release 1.2's margins, as the table above gives.
- ``make unit-regs`` fails its test of both resets together (see
  *Hamburg-ACQ*, section *Open items and known weaknesses*); the target is
  not among the own checks.

How to build each release: release 2.0 is commit 31067ee and the top of
this tree (``make layout``, ``make signoff``, ``make rev4-signoff`` for the
trial). Release 1.3 is commit 522ddad (``make signoff`` there builds
release 1.2 and ECO 1 on it, and ``make eco1-signoff`` signs off revision
2). Release 1.2 is commit fa343e9 (``make signoff``). Each builds from a
clean clone of its commit.

Release 1.3 (revision 2, ECO 1)
-------------------------------

Revision 2 adds the lanes of the counted overrun events in ``LOST[19:16]``
and reads 0x48410002 in ``ID`` (*Hamburg-ACQ interface*, section
*Revisions*). It is built as ECO 1 (*Hamburg-ACQ specification*, section
*Revision 2 and ECO 1*). Release 1.2 has no spare cells, so the ECO adds
cells to the base layers. The RTL, bench, model and test-data changes are
the patches in ``eco/``, applied to a copy; the patch of the frozen netlist
comes from the resynthesized RTL (59 cells, 25 nets of the frozen netlist
tapped, each proved over every value of its inputs); and ``flow/eco1.tcl``
places it into release 1.2's final database with every start cell locked.
Its own sign-off configuration, ``signoff/hamburg_acq_eco1.toml``, includes
the same locked limits and holds the layout to release 1.2's with a
``[frozen]`` table. The picture below marks the added cells (run r22,
commit 522ddad).

.. image:: images/eco1.png
   :alt: ECO 1's cells

Release 1.3 is commit 522ddad for everything that builds; later commits
add its recorded figures (``runs/signoff.csv``), the pending row and
documents, and two own checks of revision 2 (``make eco1-saturation``,
``make eco1-long-sim``, run in the working build, not in the clone). From a
clean clone of 522ddad into an empty folder with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` built release 1.2 and ECO 1 on it
and gave **SIGNOFF PASS** for release 1.2 (29 passed); its sign-off of
revision 2 was ended by the kernel for lack of memory after 21 passed
checks, while ``--release`` of revision 2 ran beside it, and ``make
eco1-signoff SIGNOFF_FLAGS=--record`` run again alone in the same clone
gave **SIGNOFF PASS** (31 passed). Every one of the project's own checks
passed on both layouts. ``signoff run --release`` on that build gave
**SIGNOFF PASS** for both configurations (30 and 32 passed; runs/r22). The
ECO's final DEF and hand-off views are byte for byte those of the working
build, whose whole sign-off of revision 2 also passed (31 passed). What is
signed off: revision 2's RTL, its layout and hand-off views as that build
makes them, against every check of the sign-off command with the release
bars, including the ``[frozen]`` check against release 1.2's final layout
and the ECO's goals.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - ECO target
     - Goal
     - Measured (run r22)
   * - cells moved, removed, resized
     - 0
     - 0, 0, 0
   * - cells added
     - at most 118 (twice the planned 59)
     - 114: 16 flip-flops, 43 gates, 15 copies of tapped gates, 17 tap
       buffers, 23 drive buffers
   * - nets rerouted
     - recorded
     - 261 (sign-off's ``frozen``); 231 nets touched by the ECO stage
   * - worst setup and hold slack of each mode and corner (sign-off's goals)
     - release 1.2 less 20 ps
     - met at all 12: setup ``func`` +0.057 ns (1.2: +0.057), ``shift``
       +0.198 ns (1.2: +0.211); hold +0.103 and +0.059 ns (1.2: the same)
   * - worst slack of each path group
     - release 1.2 less 20 ps
     - **missed by the hclk setup group**: +0.932 ns against +1.272 ns at
       the slow corner (pending); every other group within 18 ps
   * - core clock skew, own, slow / fast
     - 0.6 ns
     - 0.251 / 0.122 ns, as release 1.2
   * - equivalence
     - proved
     - sign-off's ``equiv`` and ``rtl`` pass; ``make eco1-equivalence-final``
       equivalent
   * - scan flush, own
     - every chain
     - 16 of 16 with the new lengths
   * - floorplan, keep-out, Gray report, hand-off models, own
     - as release 1.2
     - pass
   * - bench of revision 2
     - 12 runs, under 40 s, on RTL and netlists
     - 12 of 12 (sign-off's ``bench``, 22.6 s), ``gatesim`` passed; fails on
       revision 1's RTL and on the planted dropped lane bit (``faults``)
   * - coverage, mutants on revision 2
     - 90%; 26 of 30, 14 of 20
     - 99.4% lines, 98.7% branches; 26 of 30, 17 of 20

The hclk group's miss was not tried against a resize of the port buffer
``output12083`` in place, an ``sg13g2_buf_1`` that spent 0.88 ns of that
path; the pending row's reason leaves this out. Revision 2 mends the read
bits after release 1.2's read mux, so the read of ``ahb_hrdata[19]`` from
the word address passes the new ``sg13g2_a21o_2`` and a tap buffer,
0.48 ns together; one gate in series costs at least about 0.2 ns at the
slow corner, so no placement of the mend comes within 20 ps. The output
budget of 6.4 ns holds with 0.93 ns. The Liberty arcs of the read data grow
with it (*Hamburg-ACQ integration notes*, section *Revision 2*).

Release 1.2 builds from its own commit. This tree's flow differs from it
since commit fcba6db (see *Hamburg-ACQ*, section *Open items and known
weaknesses*).

Release 1.2
-----------

Release 1.2 is commit fa343e9 (RTL a326c36, the RTL of 1.1); later commits
change documents, run records and the layout picture only. From a clean
clone of it into an empty folder with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt synthesis to GDS with the ECO on the frozen
outline in 1 h 25 min 36 s, gave **SIGNOFF PASS (29 passed)** and passed
every one of the project's own checks; ``signoff run
signoff/hamburg_acq.toml --release`` on that build gave **SIGNOFF PASS**
(runs/r19). What is signed off: the RTL, the layout and its hand-off views
as that build makes them, against every check of the sign-off command with
the release bars. The worst paths: setup +0.057 ns (``func``, slow corner,
``u_nsu.high_shift[0]`` to ``u_nsu.u_boundary.product_high[0][25]``), hold
+0.059 ns (``shift``, fast corner, ``lane_word0[21]`` to the lane 0 capture
register), +0.103 ns in ``func``.

What changed from 1.1, and why:

- Bench (commit 91ebde1): the settings and status transfers had run only
  at the clocks' own periods (``hclk`` at half ``core_clk``'s rate), where
  a settings transfer started before the synchronized acknowledge falls
  (survivor 10 of the mutants check) still reaches the core. ``handshake``
  adds nine ratio episodes: ``core_clk`` at 26 MHz (six) and at 10 MHz
  (one) against ``hclk`` at 70 MHz, as at bring-up before the synthesizer
  locks, and ``hclk`` at 17.5 MHz against ``core_clk`` at 140 MHz (two),
  with every setting written back to back and a last ``SHIFT`` landing in a
  transfer in flight; the first window after each must match the model with
  the last ``SHIFT``. Survivor 10 applied by hand fails five of the seven
  slow-core episodes at seed 1 (runs/r18); the mutants check catches 26 of
  30 and 17 of 20.
- Specification and integration notes: the clock ratios for which the
  transfers hold, ``core_clk`` slower or changing only while acquisition is
  off, a glitch-free clock switch, and a core reset of at least four
  periods of the slowest clock at a slower ``core_clk`` (*Hamburg-ACQ
  specification*, sections *Clock-domain crossings* and *Minimum lengths*;
  *Hamburg-ACQ integration notes*, section *Clocks*).
- ``signoff/pending`` removed (no row left), and with it the project's own
  mutation script and its make target, since the sign-off check stands.
- RTL, constraints and flow: unchanged. The layout is that of 1.1 (the same
  final DEF, byte for byte, and the same synthesized netlist), and the 16
  recorded figures equal r17's digit for digit.

Still open, as weaknesses that no check of the sign-off fails on (see
*Hamburg-ACQ*, section *Open items and known weaknesses*): the rtl check's
1,785 registers on random cycles (not a full proof), the uncounted
overwrite within 3.5 ns of a pop, the weights' latency of 143 to 150 cycles
against 160 in the unit bench, the kit's extra DRC rules and density rules
not run, and the TopMetal1 straps over the keep-out with no via down.

Release 1.1
-----------

Release 1.1 is commit b93d2a0 (RTL a326c36); later commits change
documents, run records and the layout picture only. From a clean clone of
it into an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``
rebuilt synthesis to GDS with the ECO on the frozen outline, gave SIGNOFF
OPEN (28 passed, ``mutants`` open, the figures recorded) and passed every
one of the project's own checks; ``signoff run signoff/hamburg_acq.toml
--release`` on that build gave **SIGNOFF FAIL (not signed off): 29 passed;
failed: mutants** (runs/r17). Each layout figure of the targets table
(*Hamburg-ACQ*, section *Targets and results*) is the same in r14 and r17.
An earlier release run of 1.1, r15 on commit 0fc1274, had the same layout
and 24 of 30; the bench of b93d2a0 replaces it.

**Release 1.1 is not signed off.** The release bars allow no open item, and
the mutants check catches 25 of 30 mutants over all modules, one under its
bar of 26. The five survivors (runs/r14, r16): the solve's wait moved to an
earlier step, which only delays the weights by 9 cycles within their
160-cycle bound; the chips of units 5 to 23 negated in the later passes,
which the exact \|I| + \|Q| does not see; and ``busy``, ``threshold_held``'s
reset and an early settings transfer, which act only in cases that the
specification's timeline or clocks exclude.

What changed from 1.0, and why:

- RTL (commit a326c36), for sign-off's mutants report (runs/r04, r13): the
  five variable field writes (``inverse_y1`` and ``inverse_z`` in the
  null-steering unit, ``out_data`` in the beamformer) are decoded writes,
  one field per enable. The check's netlist wrote them as reads at a
  negative base, which its simulator took wrongly, so the check could not
  run. The RTL is proved equal to 1.0's, register by register (``make
  rtl-equivalence``), and that proof fails on a planted fault. Synthesis
  grew by 500 cells (92,356), with the same 11,448 registers.
- Bench (commit 182632c): ``registers`` rotates ``CODE`` so that the peak
  falls into every lag unit, in the first pass and in a later one, and runs
  a window with ``test_mode`` high; ``hclk_reset`` times ``STATUS`` after an
  ``hresetn``. These raised the check from 22 to 24 of 30 and from 16 to 17
  of 20. Bench (commit 0fd4465): ``registers`` adds 72 windows whose
  samples are moved by 1 to 3, so that the peak falls on lag phases 0, 3
  and 2 in a later pass of every lag unit; this raised the check to 25 of
  30. The gate monitor of the project's builds checks the clock gates' idle
  rules and that no aligned-word register loads from an empty lane, the two
  survivors of the project's mutation script with effects; ``make
  monitor-faults`` shows it failing on both.
- Layout: rebuilt from the revised RTL with the same flow and outline;
  setup +0.057 ns and hold +0.059 ns at sign-off (1.0: +0.054, +0.058).

Still open, with figures and causes: the mutants bar (above); the rtl
check's 1,785 registers on random cycles (not a full proof); the uncounted
overwrite within 3.5 ns of a pop; the weights' latency of 143 to 150 cycles
against 160 in the unit bench; the kit's extra DRC rules and density rules
not run (see *Hamburg-ACQ*, section *Open items and known weaknesses*).

Release 1.0
-----------

Release 1.0 is commit e949448 (RTL ee0c883) and stays buildable from that
commit. From a clean clone of it, ``make signoff`` gave SIGNOFF OPEN with 29
checks passed and ``mutants`` pending, and ``signoff run --release`` gave
**SIGNOFF FAIL (not signed off): 29 passed; failed: mutants** (runs/r13):
the mutants check could not run on that RTL, because its own simulation of
five variable part-select writes took the wrong bits (runs/r04). Its
figures (run r11): setup +0.054 ns, hold +0.058 ns, core skew 0.234 /
0.108 ns, 91,856 synthesized cells, 1.67 mm² of cells, 160.3 mW; the
project's mutation script caught 27 of 30 and 17 of 20.
