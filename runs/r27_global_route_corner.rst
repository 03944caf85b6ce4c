r27 and r28: global route with the slow corner alone, then power recovery
=========================================================================

Both runs start from r26's clock-tree database (flow of commit 061ff4e,
7 threads up to the tree) and run global routing, detailed routing, the
ECO and the final report of the flow at 8 threads, in build folders of
their own. Their flow changes landed in commit 83a8b13. The figures are
the flow's reports, which read sign-off's own extraction of the routed and
final DEFs, one mode and corner a session; utilization is the floorplan
check's (``make fpcheck-final``) on the final DEF.

Why r26 grew at global routing
------------------------------

r26's repair at global routing sized up 9,029 cells and inserted 2,818
buffers for 763 failing endpoints (worst -0.629 ns before it, -0.260 ns
after), while sign-off's extraction of the routed design read the same
worst path (``u_nsu.read_data2[34]`` to
``u_nsu.u_boundary.product_low[0][27]``) at +0.039 ns. Its data path
took 6.745 ns at global routing and 6.457 ns once routed; every stage was
a few picoseconds slower.

The same global-route database was read again in scratch sessions with
the flow's own estimate script (``flow/corner_rc.tcl``) and the stock
route guides:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Session
     - worst path slack (ns)
     - ``net37594`` wire (fF)
   * - slow and fast corners loaded, as the stock stage runs
     - -0.260
     - 2.49
   * - slow corner alone
     - +0.132
     - 0.60
   * - slow corner alone, vias at the platform's values
     - +0.132
     - \-
   * - sign-off's extraction of the routed design (r26)
     - +0.039
     - 0.80

With both corners loaded, this build's estimates add 1.4 to 1.9 fF to
each net that was read (``_064876_``: 16.27 fF against 14.9 fF). With one
corner, the path's 52 nets read 229 fF of wire against 254 fF in
sign-off's extraction (its SPEF's unit is 1.12 pF), so a single corner
reads the path about 0.1 ns better than sign-off. The via resistances
made no difference at global routing.

Runs
----

r27 (working tree of commit d4c2883, branch util-trial): the global-route
stage with ``CORNERS=slow``. Repair found 21 failing endpoints at the
0.05 ns margin; the estimate read +0.242 ns after it. Design area after
global routing 2,602,350 µm² (r26: 2,618,617).

r28 (working tree of commit 1c97382): r27 with the stock flow's power
recovery after the repair (``RECOVER_POWER = 100``), which needs a single
corner, since the stock step stops on ``report_power`` with two. It sized
5,176 cells down and 961 up, -0.6% of area, and left the estimate at
+0.103 ns. Sign-off's extraction of the routed design read -0.111 ns; the
ECO resized 84 cells and inserted 89 hold buffers, and ended at +0.049 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - r26
     - r27
     - r28
     - release 1.2 (r19)
   * - setup, `func`, slow corner, routed before ECO (ns)
     - +0.039
     - +0.126
     - -0.111
     - \-
   * - setup, `func`, slow corner, final (ns)
     - +0.0644
     - +0.1256
     - +0.0491
     - +0.0575
   * - setup, `shift`, slow corner, final (ns)
     - +0.1195
     - +0.3282
     - +0.0491
     - +0.2109
   * - hold, `func`, fast corner, final (ns)
     - +0.1174
     - +0.0882
     - +0.0910
     - \-
   * - hold, `shift`, fast corner, final (ns)
     - +0.0579
     - +0.0581
     - +0.0579
     - +0.0591
   * - hclk group setup, `func`, slow (ns)
     - +1.867
     - +1.817
     - +1.267
     - +1.272
   * - design area after global routing (µm²)
     - 2,618,617
     - 2,602,350
     - 2,586,948
     - 2,563,337
   * - utilization, floorplan check on the final DEF
     - 54.1%
     - 53.8%
     - 53.5%
     - 53.0%
   * - router violations
     - 0
     - 0
     - 0
     - 0

r28's worst setup path in both modes is the path delay group
(``g_lane[0].u_lane_rx.entry[2][32]`` to ``u_align.g_pointer[0].pointer[3]``,
the lane crossing's bound), +0.049 ns, the same as the core clock's worst
(+0.050 ns). r28 is 0.003 points under 53.5%: a layout that differs from
it, such as one built from synthesis at another thread count, can land on
either side.

What next: the flow of commit 83a8b13 is built anew from a clean clone
for release 2.0 (the next run). The tree stage's repair also runs with
both corners loaded; it was not changed, since it repairs hold at the fast
corner, and it added 39,000 µm² of movable cells in r26, against 52,600
µm² in release 1.2 (the stage logs' legal placements).
