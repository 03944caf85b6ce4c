r20: ECO 1 on release 1.2's routed database
===========================================

ECO 1 adds revision 2 (``LOST[19:16]``, ``ID`` 0x48410002) to the final
routed and filled database of release 1.2 (run r19's layout, rebuilt in the
working build from commit fa343e9's flow). The patched RTL was resynthesized
(91,997 cells, 11,464 registers, 16 more than 1.2), and ``make eco1-patch``
found 16 new registers and 43 gates to add, with 25 nets of the frozen
netlist tapped, each proved equal to the resynthesized net over every value
of its inputs. The patch's simulation against the resynthesized netlist
showed 0 differences at 11,531 register inputs and outputs. The ECO stage
(``make eco1``) then ran ten times on the same database, each run from the
start, while the placement and sizing rules were fixed. One run of the stage
takes about 7 minutes on 8 threads, 5 of them in detailed routing, which
ended with 0 violations and 0 antenna violations in every run.

Runs of the ECO stage
---------------------

The flow's own timing (typical extraction at both corners) and sign-off's
slack check on the same layout:

===== ===================================================== ======= ======== =============== ======================
Stage Change                                                Cells   Flow,    Sign-off,       Sign-off, shift
                                                            added   lane     func setup      setup, slow
                                                                    crossing slow
===== ===================================================== ======= ======== =============== ======================
1     gates and flip-flops at the mean of their neighbours  59      -1.17    \-              \-
3     flip-flops beside their nearest register, on the      59      -0.25    \-              \-
      nearest clock leaf with room
5     tap buffers beyond 30 µm, scan hold delay cells       92      +0.20    +0.057          +0.171
6     tap on the strongest driver of the function           92      \-       -1.710          -1.710
9     larger drivers or buffers for nets over 60 µm         116     +0.20    not kept        +0.053
10    gates at the mean of their inputs' drivers            108     +0.20    +0.057          +0.171
===== ===================================================== ======= ======== =============== ======================

Release 1.2 reads +0.24 ns on the flow's lane crossings, and +0.057 ns
(``func``) and +0.211 ns (``shift``) at sign-off (r19).

Stage 1 put the lane cones' gates half way between the lanes' buffers and
the alignment, and a long new wire on lane 3's lap-bit ``xnor2_1`` slowed
release 1.2's own crossing from lane 3's entries into
``u_align.g_pointer[3]`` to -0.25 ns. Stage 5 gave every tap whose new load
stands more than 30 µm away a ``sg13g2_buf_1`` beside the driver, which
brought it back to +0.20 ns; the clock leaves beside the register file were
full, so the flip-flops of ``u_core_regs`` and ``u_ahb_regs`` moved up to
0.6 mm to leaves with room. Stage 6 took the strongest copy of each tapped
function, which moved lane 0's tap to the far end of release 1.2's long
wire; the new gates, all of the smallest size, then drove 0.1 pF each, and
lane 0's new crossing missed by 1.71 ns:

.. code-block:: text

   0.8718 v rebuffer24736/Y (sg13g2_inv_2)
   1.1456 ^ rebuffer24812/Y (sg13g2_inv_2)
   1.5142 ^ eco1_tap3/X (sg13g2_buf_1)          55.6 fF
   1.9179 ^ eco1_cell9/X (sg13g2_and2_1)        33.5 fF
   2.9285 v eco1_cell11/Y (sg13g2_nand2_1)     122.4 fF
   4.5474 ^ eco1_cell12/Y (sg13g2_a21oi_1)     111.0 fF
   4.5907 ^ u_align.overrun_lanes[0]$_DFF_PP0_/D      -1.7104 slack

Stage 9 gave each new net longer than 60 µm the next size of its driver,
and a buffer beyond 400 µm, which met timing but left lane 2's new crossing
at +0.053 ns with three 0.1 pF hops. Stage 10 starts each gate at the mean
of its inputs' drivers, so a cone's gates stand beside its sources and one
buffered net runs to the flip-flop. Its worst ``shift`` path is release
1.2's own lane 2 crossing, whose tapped ``xnor2_1`` now drives one more
input:

.. code-block:: text

   0.9020 v rebuffer28918/Y (sg13g2_inv_2)
   1.1570 ^ _114144_/Y (sg13g2_xnor2_1)   fanout 3, 17.8 fF, slew 0.267
   1.4183 ^ _128941_/X (sg13g2_or2_2)
   ...
   setup, shift, slow corner: +0.171 ns (release 1.2: +0.211 ns)

No stronger net computes that function, and a base cell may not be resized,
so the ECO's goal of each mode and corner within 20 ps of release 1.2 is
missed by 20 ps in ``shift`` at the slow corner (0.171 against 0.191) and by
0.4 ps at the typical corner (1.4288 against 1.4292). Both stand in
``signoff/pending``. ``func`` is unchanged: +0.057 ns setup and +0.103 ns
hold.

What stage 10 added
-------------------

108 cells: the 16 flip-flops and 43 gates of the patch, 28 tap buffers, 20
drive buffers and one ``sg13g2_dlygate4sd3_1`` ahead of
``u_correlator.u_code.chips[55]``'s scan input (-0.008 ns of hold on
placement estimates without it). 50 drivers of long nets, tap buffers among
them, took a larger size instead of a buffer. 63 cells stand in the north beside the register file
and the status holding registers, 10 in the middle beside the alignment and
35 in the south beside the lanes' buffers (picture: ``doc/images/eco1.png``,
``make eco1-picture``). 253 fill cells of the base were displaced and 90 new
ones closed the holes; sign-off does not count fill. 178 nets were touched
(70 of them routed before), and sign-off's ``frozen`` check counts the
nets whose wires changed as ``nets_rerouted``.

The flip-flops joined these chains: ``overrun_lanes`` chain 0, ahead of
``u_align.overrun`` and its neighbours; ``lost_lanes`` and
``sts_hold[204:202]`` chain 9; ``sts_hold[205]`` chain 3; the four hclk
copies chain 15. The chains now hold 857, 853, 853, 854, 853, 853, 853,
853, 853, 860, 846 flops on ``core_clk``, 314 on each lane clock and 820 on
``hclk``.

Tapped nets, by driver and inputs:

============ ================= ===================================================
Net          Driver            Function of
============ ================= ===================================================
_001504_     sg13g2_inv_1      read data phase (``data_phase``, ``data_write``)
_001547_     sg13g2_nor2_1     word address 0
net15776     sg13g2_buf_2      word address 7
_002457_     sg13g2_nor2b_1    status copy in hclk
net14474     sg13g2_buf_1      status copy in hclk, inverted
_002530_     sg13g2_inv_1      start of a status transfer, inverted
_002561_     sg13g2_inv_1      the same, a second copy
_002970_ to  sg13g2_nand4_1    ``lost`` not all ones, by groups of four bits
_002973_
net18467,    buf_8, and2_2,    each lane non-empty (lanes 0 to 3)
_032059_,    buf_8 / inv_1,
net18000 /
_031204_,
net24691
net24794,    inv_2, inv_4,     each lane's head lap bit against its read pointer
net28541,    xnor2_1 (lanes
_033280_,    1 and 2)
_033291_
_033319_ to  sg13g2_o21ai_1    each lane's synchronized occupancy of 9 or more
_033344_
net13429     sg13g2_buf_2      ``u_align.locked`` inverted
============ ================= ===================================================

What was not run here
---------------------

The sign-off figures of the final layout, its own checks and the release
runs are in runs/r21, from a clean clone. These stages ran only the flow's
report and, from stage 5 on, sign-off's ``frozen``, ``parasitics``,
``slack`` and ``goals`` checks.
