r22: ECO 1 on leaves of flip-flops with copied taps, release 1.3 from a clean clone
===================================================================================

This run took up the two faults that r21 left in ECO 1's layout (the clock
leaf and the lane 2 tap), ran the ECO's whole sign-off, and then built
release 1.3 from a clean clone and gave it the release runs.

Working build
-------------

The machine was new, with no build folder. In the working build,
``make layout`` rebuilt release 1.2 from commit 2e467b4 in 14 min
(synthesis to GDS, 8 threads), and ``make eco1-final eco1-gds`` ran the ECO
stage on it with the two changes below (working tree of commit 522ddad).

``flow/eco1.tcl`` changed in two places:

- A clock leaf is a net driven by a clock buffer whose sinks are all
  flip-flops' clock pins. In r20 and r21 a net whose only sink was the code
  register's clock gate counted as a leaf with room, and seven new
  flip-flops were clocked 0.6 ns early on it.
- A tapped gate of the smallest size with two or more inputs, whose input
  nets stay below the fanout of 8, is copied onto its own input nets, and
  the copy takes the new loads. In r20 and r21 one more input on lane 2's
  lap-bit ``sg13g2_xnor2_1`` slowed release 1.2's lane crossing by 40 ps.

Stage 11 against r20's stage 10:

========================================= ================== ==================
Figure                                    Stage 10 (r20/r21) Stage 11 (r22)
========================================= ================== ==================
cells added                               108                114
flip-flops, gates of the patch            16, 43             16, 43
copies of tapped gates                    0                  15
tap buffers, drive buffers, delay cells   28, 20, 1          17, 23, 0
nets touched, wires removed               178, 70            231, 117
fill displaced, new fill                  253, 90            259, 106
router violations after the last pass     0                  0
flow report, lane crossings (path delay)  +0.20              +0.23
sign-off setup ``func``, slow             +0.0575            +0.0575
sign-off setup ``shift``, slow            +0.1709            +0.1976
sign-off setup ``shift``, typical         +1.4288            +1.4408
sign-off hold ``shift``, fast             +0.0591            +0.0591
core skew, own, slow                      0.839              0.251
========================================= ================== ==================

The copies stand beside the gates they copy: the lap-bit ``xnor2_1`` of
lanes 1 and 2, the four occupancy ``o21ai_1``, the four ``nand4_1`` of the
``lost`` decode, a ``nor2b_1`` of the status copy, three ``nor2_1`` and an
``and2_1`` of the word address decode. The flip-flops of ``u_core_regs``
stand 0.43 to 0.62 mm from the register file on the first leaves with room,
and joined chain 3; those of ``u_align`` chain 0 and those of
``u_ahb_regs`` chain 15. The chains hold 857, 853, 853, 861, 853, 853, 853,
853, 853, 853, 846 flops on ``core_clk``, 314 on each lane clock and 820 on
``hclk``.

``signoff run signoff/hamburg_acq_eco1.toml --only
parasitics,slack,frozen,goals -j 8`` on that layout (5 min 11 s): frozen 7
of 7, slack 36 of 36, every slack goal met, ``cells_added`` 114. ``make
eco1-timing-checks`` on its extraction:

.. code-block:: text

   corner clock       sinks    min_ns    max_ns  skew_ns    limit insertion  result
   slow   core_clk     9406     1.737     1.988    0.251      0.6       3.0  pass
   fast   core_clk     9406     0.759     0.881    0.122      0.6       3.0  pass

The whole sign-off of revision 2 in the working build (``--record -j 6``,
03:23 to 04:33, beside the clean clone below): **SIGNOFF PASS
hamburg_acq_eco1: 31 passed; not applicable: rebuilt, levels, record**.
``make eco1-handoff eco1-equivalence-final eco1-scan-flush
eco1-fpcheck-final`` passed there on the same layout.

Worst path of each group
------------------------

Worst slack of each path group at sign-off, release 1.2 (clean clone
below) and revision 2, in ns; groups that differ by less than 1 ps in every
report are left out:

=============================== =============== ======= ============ =========
Report                          Group           1.2     Revision 2   Change
=============================== =============== ======= ============ =========
``func`` setup, slow            asynchronous    1.0929  1.0873       -0.0056
``func`` setup, slow            path delay      0.2109  0.1976       -0.0133
``func`` setup, slow            core_clk        0.0575  0.0575       0
``func`` setup, slow            hclk            1.2718  0.9316       -0.3402
``func`` setup, typical         hclk            3.7865  3.6644       -0.1221
``func`` setup, fast            hclk            5.2113  5.1134       -0.0979
``func`` hold, slow             core_clk        0.3015  0.3101       +0.0086
``func`` hold, fast             core_clk        0.1026  0.1028       +0.0002
``shift`` setup, slow           test_hclk       22.6168 22.2767      -0.3401
``shift`` setup, slow           test_lane_clk2  27.1755 27.1580      -0.0175
``shift`` hold, fast            test_lane_clk0  0.0591  0.0591       0
=============================== =============== ======= ============ =========

The path delay group's worst path is release 1.2's lane 3 crossing, from
``g_lane[3].u_lane_rx.entry[2][33]`` to ``u_align.word_index[6]``, in both;
its lap-bit net now drives a tap buffer (13 ps). The hclk group's worst
path is the read of ``ahb_hrdata[19]`` from ``u_ahb_regs.data_word[3]``,
which in revision 2 passes the tap buffer on release 1.2's last gate and the
new ``a21o``:

.. code-block:: text

   5.7867 v _082722_/Y (sg13g2_nand4_1)
   6.0896 v _082723_/X (sg13g2_and2_1)
   6.2424 v eco1_tap17/X (sg13g2_buf_4)
   6.5737 v eco1_cell43/X (sg13g2_a21o_2)
   7.4569 v output12083/X (sg13g2_buf_1)
   7.5589 v ahb_hrdata[19] (out)      slack +0.9316 (release 1.2: +1.2718)

The ECO's target of each group within 20 ps is missed there; sign-off's
goals, which bound each mode and corner, pass. The row stands in
``signoff/pending``.

Release 1.3 from a clean clone
------------------------------

Commit 522ddad was cloned into an empty folder with an empty build folder
(a link to an empty folder under /var/cache), and ``make signoff
SIGNOFF_FLAGS=--record`` ran there from 03:24, release 1.2 first and then
ECO 1, one after the other.

Release 1.2: synthesis to GDS in 14 min (final GDS at 03:38), then
``signoff run signoff/hamburg_acq.toml --record`` (to 04:24): **SIGNOFF PASS
hamburg_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record**, setup +0.057476 ns, hold +0.059085 ns, 158.23 mW. The 16 recorded
figures equal r19's (``runs/signoff.csv`` unchanged), and the final DEF is
byte for byte the working build's. Every one of the project's own checks
passed: clock check (core skew 0.251 / 0.122 ns), Gray report, RTL
equivalence to release 1.0 and its planted fault (no proof, exit 2), the
gate monitor's two faults, hand-off views and their checks and faults,
final equivalence in both jobs, scan flush 16 of 16 and its cut chain, the
routed floorplan check, the timing checks' planted faults, four-state 12 of
12 and its planted fault, and the 300-symbol run at seed 7 (18 windows, 1
alignment, 0 lost, overwritten or duplicated samples).

``signoff run signoff/hamburg_acq.toml --release`` on that build (04:37 to
05:18): **SIGNOFF PASS hamburg_acq: 30 passed; not applicable: frozen,
rebuilt, levels, faults**; record 18 of 18.

Revision 2: the ECO stage in the clone (to 05:24) gave the same report
lines as in the working build (59 cells of the patch, 259 fill cells
displaced, 106 new, 231 nets touched, 117 wires removed, 0 violations), and
its final DEF is byte for byte the working build's. Its sign-off in the make
run (``--record``, from 05:24) was ended by the kernel for lack of memory at
06:32, after 21 checks had passed, while ``--release`` of revision 2 ran
beside it (below): two sign-off runs of about 12 GB each and their tools
did not fit into 47 GB. The make run's own checks of revision 2 had passed
by then (clock check with core skew 0.251 / 0.122 ns, Gray report, hand-off
views and checks, final equivalence in both jobs, scan flush 16 of 16 with
the new lengths, floorplan check, four-state 12 of 12), and make exited 2
on the killed sign-off.

``make eco1-signoff SIGNOFF_FLAGS=--record`` then ran again alone in the
same clone, from 06:35: its sign-off ended at 07:27 with **SIGNOFF PASS
hamburg_acq_eco1: 31 passed; not applicable: rebuilt, levels, record**, and
the 16 figures that it recorded are digit for digit those of the working
build's run. Its own checks of revision 2 then passed again, and make
exited 0 at 07:49 (74 min 18 s): clock check (core skew 0.251 / 0.122 ns),
Gray report, hand-off views and their checks (abstract, models within
0.02 ns, constraints), final equivalence in both jobs, scan flush 16 of 16
with the new lengths, floorplan check and four-state 12 of 12.

``signoff run signoff/hamburg_acq_eco1.toml --release`` in the clone (05:29
to 06:35), with the working build's 16 recorded figures of revision 2
copied into the clone's ``runs/signoff.csv``, since the clone's own record
run had not yet written them (they turned out equal): **SIGNOFF PASS
hamburg_acq_eco1: 32 passed; not applicable: rebuilt, levels**; goals 20 of
20, faults 1 of 1 (the dropped lane bit fails ``bench``), record 18 of 18,
mutants 26 of 30 and 17 of 20.

The committed ``runs/signoff.csv`` holds those 16 rows of revision 2 beside
release 1.2's unchanged 16.

``.ci/run`` on a second clean clone of 522ddad with an empty HOME and
4 threads, beside the two sign-off runs: passed 7 of 7 steps in 21 min
35 s (function 641 s, eco1-ci 239 s, place 127 s, equivalence 34 s, early
144 s, fpcheck 37 s, fpcheck-fault 69 s). On a clean clone of b21f699,
which adds ``eco1-saturation`` and ``eco1-saturation-fault`` to CI, with an
empty HOME and 4 threads beside one sign-off run: passed 9 of 9 steps in
20 min 59 s (function 546 s, eco1-ci 260 s, eco1-saturation 24 s,
eco1-saturation-fault 30 s, place 126 s, equivalence 34 s, early 148 s,
fpcheck 22 s, fpcheck-fault 68 s).

Added after 522ddad
-------------------

Commits ec8f790 and b21f699 add own checks of revision 2 and change no
build input of either layout: ``make eco1-saturation`` (the core register
block alone at a saturated ``LOST`` count; passed in the working build,
8 steps, and ``make eco1-saturation-fault`` failed as planted, with lane 3
set by an uncounted event) and ``make eco1-long-sim`` (the 300-symbol run
at seed 7 on revision 2's bench in the working build: 18 windows, 1
alignment, 0 lost, overwritten or duplicated samples). The clean clone of
522ddad ran neither.

What was not run
----------------

The kit's extra DRC rules and density rules, as for release 1.2. The two
checks added after 522ddad did not run in the clean clone (above).
