r24 to r26: revision 3 with spare cells, port buffers and corner estimates
==========================================================================

Three layouts of revision 3 (RTL of commit 9bb8528) with the spare stage,
the port buffers at their pins and the per-corner estimates together, each
``make layout NUM_CORES=7 TOOL_THREADS=7`` in an empty build folder. The
figures are the flow's final report, which reads sign-off's own extraction
of the final DEF for each mode at each corner (equal to sign-off's slack
check to the four digits it prints, run r23). None of the three had a whole
sign-off run.

r24 (commit 40fbf1b) had the first spare
mix, two flip-flops in each gate group, and the slow estimates at the
platform's values. Global routing's repair kept 0.2 ns of setup in hand and
found 935 failing endpoints, sized up 5,086 cells and inserted 1,006 design
buffers. Its estimate read the worst path at -0.184 ns, sign-off's
extraction of the routed design at -0.042 ns, and the ECO stage on that
extraction left -0.0014 ns (``u_nsu.low_shift[2]`` to
``u_nsu.u_boundary.product_low[0][26]``). The open revision tie cells
stood up to 18 µm from the cells in use, in other rows.

r25 (commit 7f3c013) had one flip-flop in each gate group and the
revision pairs abutted after detailed placement. With the margin still at
0.2 ns it ended at -0.195 ns (`func`, slow corner), worse than r24.

r26 (commit 34fe33e) kept 0.05 ns of setup in hand at every repair. The
estimates at global routing now read about 0.2 ns worse than sign-off's
extraction of the routed design, so the 0.2 ns that was kept while they
read the typical corner only sized up cells on met paths.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - r24
     - r25
     - r26
     - release 1.2 (r19)
   * - setup, `func`, slow corner (ns)
     - -0.0014
     - -0.1945
     - +0.0644
     - +0.0575
   * - setup, `shift`, slow corner (ns)
     - +0.1056
     - +0.0620
     - +0.1195
     - +0.2109
   * - hold, worst, fast corner (ns)
     - +0.0573
     - +0.0596
     - +0.0579
     - +0.0591
   * - hclk group setup, `func`, slow (ns)
     - \-
     - \-
     - +1.867
     - +1.272
   * - design area after global routing (µm²)
     - 2,610,198
     - 2,626,016
     - 2,618,617
     - 2,563,337
   * - router violations, overflow
     - 0, \-
     - 0, \-
     - 0, 0
     - 0, 0

r26's floorplan check on the final DEF passes every item but utilization:
54.1% (cells 1,704,914 µm², macros 913,803 µm²) against 53% within half a
point, which stands in ``signoff/pending``. The revision pairs abut, the
16 chains hold 11,464 scan flip-flops and none of the spares. The spares
take about 16,600 µm², 0.34 points of the core.

On r26's layout (working build of commit 061ff4e, whose flow is r26's),
``signoff run signoff/hamburg_acq.toml --only
lock,parasitics,slack,electrical,clocks`` passed all five checks
(SIGNOFF PARTIAL): slack 36 of 36 (setup_slack_ns=0.064421,
hold_slack_ns=0.057901), electrical 19 of 19, clocks 40 of 40. The
metal-only trial on that layout (``make rev4-layout``, then ``make
rev4-signoff REV4_CHECKS=lock,frozen,routing,equiv,rtl``) passed lock,
equiv, frozen (with Metal4 and above held), rtl and routing (SIGNOFF
PARTIAL, 5 passed); its drc and lvs were not run.

Not run on r26: the rest of the whole sign-off, the hand-off views and their checks,
the scan flush, the four-state runs and the 300-symbol run on its layout.
