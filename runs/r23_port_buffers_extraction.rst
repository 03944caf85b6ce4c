r23: port buffers at their pins, corner estimates, reports on sign-off's extraction
===================================================================================

One layout of release 1.2's RTL with the flow of commit fcba6db, in the
working build (empty at the start): ``make place`` and then ``make layout
NUM_CORES=4 TOOL_THREADS=4 EQUIVALENCE_THREADS=4``, followed by ``signoff
run signoff/hamburg_acq.toml --only parasitics,slack -j 4 --out
build/signoff_slack``. The run is a trial. It is not a release, and its
layout fails sign-off's slack check.

Port buffers
------------

The stock flow buffers every port in global placement, and the placer
leaves each buffer anywhere on the line between its pin and its logic. The
AHB-Lite read mux and decoders lie about 1,150 µm east of their pins on
the west edge, so the read data's ``sg13g2_buf_1`` stood next to the mux
and drove the whole wire and the 20 fF port load. In revision 2's layout
(r22) ``output12083`` took 0.88 ns of the read of ``ahb_hrdata[19]``.

``flow/port_buffers.tcl`` now runs ahead of the placement's design repair
(``PRE_RESIZE_TCL``). It puts each port buffer at its pin and gives it the
smallest buffer whose input capacitance is at least an eighth of its load,
which is 20 fF for an output and the wire's half-perimeter at the slow
corner plus the pins for an input. An output whose driver lies more than
400 µm away also gets a buffer at the driver, sized by the same rule, so
that the logic gate does not drive the wire.

The placed design (``build/flow/placed.def``), distance from the pin to
the buffer's centre:

========================== ============================ ============================
Figure                     Flow of release 1.2          r23
========================== ============================ ============================
port buffers               288                          288
within 40 µm of the pin    159                          288
over 500 µm from the pin   47 (read data, AHB inputs,   0
                           ``phy_enable``,
                           ``phy_restart``)
outputs                    64 buf_1, 17 buf_2           81 buf_2, 80 with a buffer
                                                        at the driver (buf_16)
inputs                     155 buf_1, 25 buf_2,         85 buf_1, 39 buf_2,
                           26 buf_4, 1 buf_16           32 buf_4, 13 buf_8, 38 buf_16
``ahb_hrdata[19]``         ``output12083``, buf_1,      ``output12083``, buf_2,
                           1,148 µm from the pin        18 µm from the pin
hclk group, placed report  +1.00 ns                     +1.44 ns
========================== ============================ ============================

In the final DEF all 288 port buffers still stand within 40 µm of their pins.
Repair after the tree folded 11 of the 80 driver buffers into the gates
before them. ``test_mode`` has no port buffer. The stock port buffering
leaves out inputs under case analysis, and repair later put an
``sg13g2_inv_8`` 278 µm from that pin. The worst hclk path at sign-off,
slow corner, ``func``, is the read of ``ahb_hrdata[13]``:

.. code-block:: text

   5.0537 ^ _082657_/Y (sg13g2_nand4_1)
   5.7255 ^ remap28669/X (sg13g2_and2_2)
   6.2471 ^ output12077/X (sg13g2_buf_2)
   6.2484 ^ ahb_hrdata[13] (out)      slack +2.0464 (release 1.2: +1.2718)

``ahb_hrdata[19]`` reads +2.4907 ns there.

Estimates and extraction
------------------------

The flow's estimates now follow sign-off's extraction at each corner
(``flow/corner_rc.tcl`` through ``LAYER_PARASITICS_FILE``): the platform's
layer capacitance times 1.12 at the slow corner and 0.88 at the fast one,
resistance unscaled, and the kit's via resistances (Via1 to Via4 20 Ω,
TopVia1 4 Ω, TopVia2 2.2 Ω, against the platform's 2, 0.4 and 0.22 Ω). The
routed and final reports (``flow/final_views.tcl``) read sign-off's own
extraction of each DEF, one mode at one corner in each OpenROAD session.

Worst slack by stage, slow corner, ``func``, in ns:

=================================== ========================= ==============
Stage                               Release 1.2 (r22 clone)   r23
=================================== ========================= ==============
after the tree, estimate            -0.453                    -0.367
after repair at global route        +0.184                    -0.655
routed, sign-off's extraction       +0.056                    -0.184
final, sign-off                     +0.0575                   -0.0716
=================================== ========================= ==============

The repair at global route ended at -0.655 ns with 402 endpoints below its
margin (RSZ-0062), where release 1.2's left none. The estimates now read this
layout's worst path far worse than sign-off's extraction does. The same
global-route database (``5_1_grt.odb``) was read again with each set of
values:

================================================ =================
Estimates on r23's 5_1_grt.odb                   worst setup, slow
================================================ =================
platform's layer and via values                  -0.132 ns
kit's via resistances alone                      -0.164 ns
kit's vias and capacitance times 1.12 (the flow) -0.655 ns
the routed design on sign-off's extraction       -0.184 ns
================================================ =================

The platform's layer values thus already come within about 50 ps of
sign-off's slow extraction on this path, and the 12% on top of them cost
0.49 ns. The via resistances add 32 ps. The repair then worked against a
target that the routed design does not have. The ECO on sign-off's
extraction took the routed design from -0.184 to -0.072 ns (193 cells new,
resized or moved, 0 routing violations), and stopped short with RSZ-0062.
Global route left an overflow of 1 (release 1.2: 0). Cells and macros
grew from 2.563 to 2.599 mm² by the routed stage.

Flow against sign-off
---------------------

The flow's final report and sign-off's slack check on the same layout, in
ns:

========= ======= ========================= =============== ===============
Mode      Corner  Check                     Flow, final     Sign-off
========= ======= ========================= =============== ===============
func      slow    setup                     -0.0716         -0.071577
func      slow    hold                      +0.2753         +0.27535
func      fast    setup                     +2.0149         +2.0149
func      fast    hold                      +0.1134         +0.11341
shift     slow    setup                     -0.0451         -0.04505
shift     slow    hold                      +0.2240         +0.22398
shift     fast    setup                     +2.0832         +2.0832
shift     fast    hold                      +0.0588         +0.058778
========= ======= ========================= =============== ===============

The flow's final report gives sign-off's figures in every mode and at both
corners, to the four digits that it prints. Before this run it read the
typical extraction at both corners and gave +0.131 ns where sign-off gave
+0.0575 ns (release 1.2).

Sign-off: **SIGNOFF FAIL (not signed off)**, ``slack`` failed. ``func``
setup at the slow corner misses by 0.0716 ns on 16 endpoints, all in
``u_nsu.u_boundary.product_high`` from ``u_nsu.high_shift[0]``. ``shift``
setup at the slow corner misses by 0.0451 ns on 3 lane crossings
(``g_lane[0].u_lane_rx.entry[6][33]`` to ``u_align.g_pointer[0].pointer[2]``,
3.5 ns bound). Release 1.2 met both with +0.0575 and +0.2109 ns. Hold
passes at both corners.

Not run: the rest of sign-off, the project's own checks (clock, Gray,
floorplan, hand-off, equivalence, scan flush) and ``make ci``. Revision 2's
report (``make eco1-final``) was changed with the same rule but not run.
The placed reports (``flow/placed_reports.tcl``, ``flow/placed_timing.tcl``)
still read the platform's values with the slow libraries alone.
