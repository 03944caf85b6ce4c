Hamburg-ACQ integration notes
=============================

``hamburg_acq`` is hardened flat on IHP SG13G2 as one block of 2,430.24 ×
2,029.86 µm with ten SRAM macros. One block sits on each anchor chip, with
the four RF chains and ADCs to its south, the PHY controller to its east and
the fabric to its west. Port timing and register behaviour are given in
*Hamburg-ACQ interface*, and the function in *Hamburg-ACQ specification*.

The figures in these notes come from run r19, release 1.2 (commit fa343e9,
RTL a326c36) built from a clean clone, whose layout is that of run r17,
release 1.1, byte for byte; the routed design on the frozen
outline after its timing ECO, and from its sign-off extraction,
unless a figure names another source; sections *Release 2.0* and
*Release 2.1* give what changes with release 2.0 (run r29) and release 2.1
(run r40). Timing and power figures rest on the
SRAMs' Liberty models wherever a path or a current passes through a macro.

Hand-off views
--------------

``make handoff`` writes the views from the routed database and sign-off's
extraction into one folder, together with a file list (``README.txt``) and
the logs of the checks that the views passed (``checks/``).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``hamburg_acq.gds``
     - layout with the SRAM layouts merged
   * - ``hamburg_acq.lef``
     - abstract with the pins on their layers and edges and the obstructions
       described under *Keep-out* and *Power*
   * - ``hamburg_acq_slow.lib``
     - timing model at the slow corner (1.08 V, 125 °C)
   * - ``hamburg_acq_fast.lib``
     - timing model at the fast corner (1.32 V, -40 °C, SRAMs at -55 °C)
   * - ``hamburg_acq.v``
     - netlist without fill cells
   * - ``hamburg_acq_slow.spef``, ``hamburg_acq_fast.spef``
     - sign-off's extraction, with maximum RC at the slow corner and minimum
       RC at the fast corner
   * - ``hamburg_acq_func_slow.sdc``, ``hamburg_acq_func_fast.sdc``
     - constraints of the mode ``func`` at each corner
   * - ``hamburg_acq_shift_slow.sdc``, ``hamburg_acq_shift_fast.sdc``
     - constraints of the mode ``shift`` at each corner
   * - ``pin_order.txt``
     - every pin shape with its edge, layer and centre
   * - ``gray_report.txt``
     - bit-to-bit spread and source-to-synchronizer delay of each lane's
       Gray write pointer at both corners

The timing models are written one corner at a time, from the block's own
constraints without driving cells, with clocks propagated over the built
trees. Their setup and hold arcs include the block's 5% on-chip variation,
but their clock-to-output arcs do not. The chip's derate of 5% on cell and
net delays must therefore also apply to the block instance, as it does in
flat timing, and it leaves the setup and hold arcs unchanged. In the
hand-off check on run r19, with that derate, the models gave the flat slack
of the routed design within 8 ps (7.5 ps) at the slow corner and within 2 ps
at the fast corner, for setup and hold at ``lane_word1[12]``, ``ahb_hwdata[3]``,
``ahb_hrdata[7]``, ``phy_report[5]`` and ``phy_report_valid``. The check
allows 20 ps.

The SDC files are the block's constraints as sign-off reads them on the
routed design, written out by the timer with nothing sourced and no
environment setting left. Their port delays count from the mean clock
arrival at the block's registers, for which each file names one register's
clock pin with ``-reference_pin``. That register differs between the
corners, so each corner has a file of its own. In the same check, read with
the netlist and the SPEF of its corner, each file gave the same worst setup
and hold slack in every path group as the project's constraints, in both
modes at both corners. That check, like sign-off, analysed on-chip
variation with recovery, removal and clock-gating checks on, which the
files do not set. The ``set_driving_cell`` and ``set_load`` lines stand for
the chip's drivers and loads and can be replaced by them.

Revision 2
----------

Revision 2 (release 1.3, ECO 1) adds ``LOST[19:16]`` and reads 2 in
``ID[15:0]`` (*Hamburg-ACQ interface*, section *Revisions*). It is release
1.2's layout with 114 cells added in free sites and no cell of 1.2 moved,
resized or removed, so the outline, the pins, their order and layers, the
keep-out and the power grid are those of 1.2. ``make eco1-handoff`` writes
its views into ``build/eco1/handoff``, in the same files and with the same
checks as ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Revision 2 against release 1.2
   * - LEF, pin order
     - the same pins, edges, layers and order; the abstract differs only in
       its header
   * - Liberty
     - the same pins and arcs. The clock-to-output arcs of
       ``ahb_hrdata[0]``, ``[1]`` and ``[19:16]`` are longer, because their
       read data passes one more gate: at the slow corner the largest table
       value of ``ahb_hrdata[19]`` grows from 7.646 to 8.020 ns, of
       ``[18]`` by 0.334 ns, ``[17]`` by 0.262 ns, ``[16]`` by 0.209 ns and
       ``[1:0]`` by 0.10 and 0.09 ns (at the fast corner ``[19]`` from
       3.009 to 3.162 ns). The other ``ahb_hrdata`` arcs move by up to
       0.08 ns; the ECO adds loads to the word address decode (taps, and
       copies of its gates), which is the likely cause, not traced path by
       path (views of run r22)
   * - GDS, netlist, SPEF
     - of the changed layout; take all of them from one revision
   * - SDC
     - the same constraints, resolved on the changed layout

A chip that takes revision 2 needs no change to its floorplan, its power
grid or its constraints. Its timing must be run again with revision 2's
Liberty or netlist and SPEF, and software reads ``ID`` before it reads
``LOST[19:16]``.

Release 2.0
-----------

Release 2.0 (revision 3) is laid out anew from revision 2's function, with
spare cells, on release 1.2's outline. Its figures here come from run r29,
release 2.0 built from a clean clone of commit 31067ee, its hand-off views
compared with release 1.2's (as run r22's clean clone of commit 522ddad
built them, on release 1.2's layout), value by value, by a script that was
run once and is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Release 2.0 against release 1.2
   * - LEF, pin order
     - the same die, 305 pins and 367 pin shapes on the same layers, edges
       and places (``make pins-final`` against release 1.2's final DEF;
       the hand-off LEF check). Keep-out and supply pins as in 1.2
   * - Liberty
     - the same 525 arcs on the same pins. The core clock's tree is later:
       its clock tree path grows from 2.292 to 2.907 ns (largest value,
       slow corner) and from 1.066 to 1.327 ns (fast). The outputs follow
       it: at the slow corner, with the smallest slew and load of each
       table, ``phy_report_valid`` grows from 3.083 to 4.666 ns,
       ``phy_report`` by 0.62 to 0.98 ns, ``scan_out`` by up to 1.66 ns and
       ``ahb_hrdata`` by -0.55 to +1.28 ns (median +0.32 ns); at the fast
       corner ``phy_report_valid`` from 1.268 to 1.872 ns. The lane inputs'
       setup and hold move by less than 0.13 ns; ``core_rst_n``'s setup
       grows by up to 1.50 ns, ``phy_enable``'s and ``phy_restart``'s hold
       by 0.76 and 0.95 ns (slow). The lane clocks' and hclk's tree paths
       move by less than 0.03 ns
   * - GDS, netlist, SPEF
     - of the new layout, with 1,192 spare cells named ``spare_*``; take
       all of them from one release
   * - SDC
     - the same constraints, resolved on the new layout

The block still meets every port budget of *Hamburg-ACQ interface*
(sign-off's slack check, run r29: ``phy_report_valid`` +1.225 ns of output
setup at the slow corner, the tightest output). The models gave the flat
slack of the routed design within 8.3 ps at the slow corner and 2.1 ps at
the fast corner in the hand-off check (20 ps allowed). The causes of the
later core clock tree (2.634 ns of insertion at the slow corner, against
1.988 ns in release 1.2) were not looked for.

A chip that takes release 2.0 needs no change to its floorplan, power grid
or constraints. It must take the new views together, and run its timing
again: the core clock's latency into the block and the later report
outputs change the chip's balance of ``core_clk`` and its paths from
``phy_report`` and ``phy_report_valid``.

``ID[3:0]`` comes from a tie-high and a tie-low cell for each bit
(``u_ahb_regs.u_revision.g_bit[n].u_high`` and ``u_low``), side by side
in one row (*Hamburg-ACQ specification*, section *Revision 3 and the
revision bits*). A later revision of the block can change those bits by
Metal1 to Metal3 and their vias alone; the block's pins, its outline and
its Metal4 and upper layers stay. Software tells the revisions apart by
``ID`` (*Hamburg-ACQ interface*, section *Revisions*).

Release 2.2
-----------

Release 2.2 has release 2.1's registers, ``ID``, pins and outline, and is
laid out anew. Three behaviours seen at the ports change (*Hamburg-ACQ
interface*, sections *Resets seen at the ports* and *Where requests meet*):

- A window whose lanes pause after its last snapshot is reported like any
  other, numbered in order.
- A lane reset is sampled in its lane clock and in ``core_clk``. The lane
  writes up to four more words after the assertion, and the core treats
  the lane as empty from one or two core cycles after the assertion until
  five or six core cycles after the release, so the search restarts about
  four core cycles later than in release 2.1.
- After a core reset the first status transfer waits for a ready flag from
  the hclk side, which rises at the fourth ``hclk`` edge after
  ``core_rst_n`` rises, and the first settings copy waits for that first
  status load, so ``CONFIGURED`` and the lock come that much later, and
  ``hclk`` must run for them. ``hresetn`` leaves a settings transfer in
  flight to complete.

Its views here are those of run r43; the release run r44 built the same
Liberty, LEF, netlist, SDC and pin order byte for byte, and the same GDS and
SPEF but for their dates. They are compared with release 2.1's (run
r40's commit 6f71a29, whose views were rebuilt with ``make handoff``) by
``doc/liberty_compare.py``, first points at the slow corner unless the text
says otherwise. The LEF, pin order and SDC constraints are those of 2.1;
the GDS, netlist and SPEF belong to the new layout.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Arcs
     - Release 2.2 against release 2.1
   * - count
     - 607 against 606: one new setup arc, ``core_rst_n`` to ``hclk``
       (-0.32 ns at the first point, the release of the core reset's new
       hclk copy)
   * - ``core_rst_n`` to the lane clocks, ``hresetn`` to ``hclk``
     - setup 0.37 to 1.37 ns larger (fast 0.12 to 0.49 ns), ``hresetn``
       0.90 ns (fast 0.33 ns); the core reset's net reaches one more
       synchronizer
   * - ``lane_rst_n<k>``
     - setup arcs to the lane clock and ``core_clk`` now end at data
       synchronizers instead of reset synchronizers, within 0.52 ns of 2.1's
   * - AHB-Lite inputs
     - ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` setup 0.86 to
       0.88 ns larger and hold as much smaller (fast 0.31 and 0.27 ns),
       ``ahb_hwdata`` and ``ahb_haddr`` -0.81 to +0.90 ns; the paths were
       not traced further
   * - ``ahb_hrdata``
     - -1.00 to +0.38 ns (median -0.24 ns)
   * - clock trees
     - core 0.08 to 0.10 ns longer (1.714 to 2.201 ns), ``hclk`` 0.12 ns
       shorter (1.144 to 1.179 ns); ``hclk``'s minimum period 6.870 to
       7.488 ns, within its 14.285 ns
   * - ``phy_report_valid``, ``phy_report``
     - 0.43 ns earlier (3.772 ns; fast 1.525 ns), and -0.15 to +0.19 ns

The port budgets of the locked limits hold (sign-off's ``constrained``
check, r44). A chip must run its timing again with the new views.

Release 2.1
-----------

Release 2.1 has release 2.0's function, registers, ``ID``, pins and
outline, with 78 more clock gates in the RTL (*Hamburg-ACQ
specification*, section *Power target*), and is laid out anew. Its views
here are those of run r40, release 2.1 built from a clean clone,
compared with release 2.0's (run r29) and release 1.2's (run r22's clean
clone of commit 522ddad, on release 1.2's layout) by
``doc/liberty_compare.py``, which prints each arc's change at the first
point of its tables (smallest slew and load) and at their largest value.
The figures below are the first point at the slow corner unless they say
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Release 2.1 against releases 2.0 and 1.2
   * - LEF, pin order
     - the same die, pins, layers, edges and order (``make pins-final``
       against release 1.2's final DEF; the hand-off LEF check). The
       abstract's antenna areas differ, as the wires to the pins do
   * - Liberty
     - the same 606 timing arcs on the same 305 pins. The arcs move for
       four reasons, each given below with its arcs
   * - GDS, netlist, SPEF
     - of the new layout; take all of them from one release
   * - SDC
     - the same constraints, resolved on the new layout

The moved arcs and their causes:

- The core clock's tree is shorter and, with gated branches, spread
  wider: its largest tree path falls from 2.420 ns (2.0) to 2.119 ns (1.2:
  1.806 ns), its smallest from 2.230 to 1.614 ns (fast corner: 1.080 to
  0.921 and 0.940 to 0.720 ns). The spare cells no longer stand in the
  rows during the tree step (*Hamburg-ACQ specification*, section *Power
  target*), and the gated registers' branches end earlier than the free
  ones. The outputs that the core clock launches follow: ``phy_report``
  is 0.30 to 0.68 ns earlier than in 2.0 (0.18 to 0.56 ns later than in
  1.2), ``phy_report_valid`` 4.666 to 4.201 ns (1.2: 3.083 ns; fast
  corner 1.872 to 1.698 ns, 1.2: 1.268 ns), and ``phy_enable``'s and
  ``phy_restart``'s setup grow by 0.59 and 0.63 ns while their hold falls
  by 0.48 and 0.46 ns.
- The ``hclk`` tree is 0.36 ns longer (0.941 to 1.301 ns; fast 0.444 to
  0.590 ns), since 677 registers of the ``hclk`` domain now sit behind
  clock gates, a level more. The AHB-Lite inputs' setup therefore falls
  by 0.31 to 0.97 ns and their hold grows by 0.35 to 0.84 ns
  (``ahb_hsel`` hold -0.592 to +0.209 ns), and ``ahb_hrdata`` is later by
  -0.26 to +1.31 ns (median +0.49 ns). ``hclk``'s minimum period grows
  from 6.401 to 6.870 ns, within its 14.285 ns.
- The lane clocks' trees are 0.21 to 0.24 ns longer (about 0.42 to
  0.65 ns), since each lane's eight buffer entries sit behind clock
  gates. The lane words' setup falls by 0.03 to 0.16 ns and their hold
  grows by up to 0.16 ns (lane 3's largest first point 0.221 ns, against
  the interface's 1.2 ns of hold at the pins). The lane clocks' minimum
  period arcs fall from 4.0 to 5.4 ns to 2.4 to 2.7 ns, well inside the
  8.012 ns period; the paths behind them were not traced.
- The scan ports' arcs move with the trees of their chains' clocks and
  with the new chains' order (``scan_out`` of the core chains by -1.43 to
  +0.73 ns against 2.0). The resets' setup arcs move by up to 1.46 ns,
  with the trees.

The block still meets every port budget of *Hamburg-ACQ interface*
(sign-off's slack check, run r40; in the flow's final report on
sign-off's extraction the hclk group's worst setup is +1.137 ns and the
lane crossings' +0.094 ns). The models gave the flat slack
of the routed design within 7.1 ps at the slow corner and 1.4 ps at the
fast corner in the hand-off check (20 ps allowed). A chip that takes release 2.1 needs no
change to its floorplan, power grid or constraints. It must take the new
views together and run its timing again: the core clock's latency into
the block is about 0.3 ns shorter and ``hclk``'s 0.36 ns longer, which
changes the chip's balance of both clocks and its AHB-Lite and PHY
controller paths.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Clock port
     - Frequency
     - Edge
     - Source
   * - ``core_clk``
     - 140 MHz (7.142 ns)
     - north
     - chip synthesizer
   * - ``lane_clk0`` to ``lane_clk3``
     - 124.8 MHz (8.012 ns)
     - south
     - forwarded by ADC k with lane k's word
   * - ``hclk``
     - 70 MHz (14.285 ns)
     - west
     - fabric

The five clocks are asynchronous to each other. The lane clocks share a
reference but have unknown, wandering phase, so no lane clock has a
relation to another or to ``core_clk``. If the chip derives ``hclk`` from
the synthesizer, the block neither needs nor uses a phase relation to
``core_clk``. Every crossing between the clocks passes a synchronizer or a
handshake inside the block and is bounded there at 3.5 ns.

The settings and status transfers hold at any ratio of ``hclk`` to
``core_clk``, with ``hclk`` at most 70 MHz and ``core_clk`` at most
140 MHz (*Hamburg-ACQ specification*, section *Clock-domain crossings*).
Acquisition needs ``core_clk`` at 140 MHz. While acquisition is off
(``phy_enable`` or ``CTRL.ENABLE`` low), ``core_clk`` may run slower and
change its frequency, so the fabric may program the block at bring-up while
the synthesizer is not yet locked and ``core_clk`` runs at its reference
frequency, for example 26 MHz against ``hclk`` at 70 MHz; ``core_clk`` then
steps to 140 MHz, and ``phy_enable`` rises after the step. The chip's clock
switch must make no ``core_clk`` period shorter than 7.142 ns and no phase
shorter than half of it, and a core reset given while ``core_clk`` is slow
lasts at least four of its periods. The testbench applies ``hclk`` to
``core_clk`` at 70 to 26 MHz and 70 to 10 MHz with acquisition off and at
17.5 to 140 MHz while the core acquires (``handshake`` run); other ratios
follow from the design of the handshake, not from a run.

Each lane clock must be routed with its own lane word, so that the word keeps
its input delay at the block pins. The PHY controller must be clocked from
``core_clk``, because ``phy_enable``, ``phy_restart`` and the report are
timed on it.

The insertion delays inside the block at the slow corner, from the
project's clock check of run r19 on sign-off's extraction, are:

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 20 26

   * - Clock
     - Sinks
     - Earliest (ns)
     - Latest (ns)
     - Specification's limit (ns)
   * - ``core_clk``
     - 9,394
     - 1.737
     - 1.988
     - 3.0
   * - ``lane_clk0`` to ``lane_clk3``
     - 314 each
     - 0.502
     - 0.528
     - 2.7
   * - ``hclk``
     - 816
     - 1.018
     - 1.044
     - none

The timing models carry these delays in their arcs. A chip clock tree that is
balanced to the block's clock pins places the block's registers this much
later than its own.

Resets
------

Each domain has its own active-low asynchronous reset port. ``core_rst_n``
and ``hresetn`` assert at once and are released through a two-flop
synchronizer in every domain that they clear, and a lane reset is sampled
by a two-flop synchronizer in its lane clock and in ``core_clk``, so the
clocks of those domains must run for a reset to take effect and end.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length (low)
     - Clears
   * - ``core_rst_n``
     - 4 lane_clk cycles, 32.05 ns
     - the core domain, each lane's capture valid bit and Gray write
       pointer, and the hclk side's settings request and status ready flag
   * - ``lane_rst_n<k>``
     - 4 lane_clk cycles, 32.05 ns
     - nothing; lane k stops writing and the core treats it as empty
   * - ``hresetn``
     - 4 hclk cycles, 57.1 ns
     - the hclk registers

The resets may be asserted and released in any order. A lane whose clock has
not started keeps its write side in reset, and the core cannot lock until it
runs. ``DELTA`` is used only once after each core reset, so a chip that
programs a value other than the reset value uses this order:

#. Release ``hresetn`` while ``core_rst_n`` is held low.
#. Write the settings over AHB-Lite, ``DELTA`` and ``CTRL.ENABLE``
   included.
#. Release ``core_rst_n`` and the lane resets.

The core then copies the settings, starts its factor from ``DELTA`` and
searches for the preamble once ``phy_enable`` is high. A ``DELTA`` written
later takes effect at the next core reset. After a core reset, software
clears ``STATUS.DETECT`` and ``STATUS.OVERRUN`` before it relies on them.

Power
-----

The block has one core supply. Its pins are vertical TopMetal1 straps, which
the abstract lists as the ports of ``VDD`` and ``VSS``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - straps
     - 32 ``VDD`` and 32 ``VSS``, 2.2 µm wide, in pairs with centres
       4.4 µm apart
   * - pitch
     - 75.6 µm, the first ``VSS`` strap centred at x = 23.68 µm and the
       first ``VDD`` strap at x = 28.08 µm
   * - extent
     - between y = 10.71 µm and 2,019.15 µm
   * - obstruction
     - TopMetal1 over the whole block except the keep-out, nothing on
       TopVia2 and TopMetal2

TopMetal2 over the block belongs to the chip, which joins the straps from it
through TopVia2. Inside the block the grid continues on Metal5 and Metal1
and feeds the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.
``VDDARRAY!`` is joined to ``VDD`` inside the block.

The specification's limit for static IR drop is 2.5% on each rail, which the
block and the chip share because their drops add. Sign-off of run r19 read
0.09% on each rail inside the block (1.12 mV on ``VDD`` and 1.05 mV on
``VSS`` at 1.20 V), at the typical corner with the workload's activity
(158.2 mW) and the supplies ideal at the TopMetal1 pins. The SRAMs' share of
that power comes from their Liberty models. The chip's grid, from its supply
pads to the block's TopMetal1 pins, is left 2.41% on each rail.

Keep-out
--------

A 180 × 180 µm area at the block's south-east corner (x = 2,250.24 µm to
2,430.24 µm, y = 0 to 180 µm) is kept free for the chip's process and
temperature monitor. The block places no cell there and draws no shape below
TopMetal1, which the project's floorplan check confirmed on run r19. Two
``VDD`` and two ``VSS`` straps pass over the area on TopMetal1 with no via
down. Because the area touches the block's south and east edges, the monitor
can be connected from outside the outline.

The abstract obstructs Metal1 to Metal5 and the cuts from Via1 to TopVia1
over the whole block, the keep-out included, so that the chip's router does
not route through the block's outline below TopMetal1. TopMetal1 is not
obstructed over the keep-out, where only the four straps are drawn, and
TopVia2 and TopMetal2 are not obstructed anywhere. The monitor is placed and
connected by the chip, which must accept its overlap with the block's
outline.

Pin placement
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Edge
     - Layer
     - Pins
     - Ports
   * - north
     - Metal2
     - 36
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``, between x = 1,046.88 µm and
       1,382.88 µm
   * - south
     - Metal2
     - 144
     - lane 0 to lane 3 from west to east, each group ``lane_clk<k>``,
       ``lane_rst_n<k>`` and ``lane_word<k>[33:0]``, between x = 128.16 µm
       and 2,122.08 µm, all west of the keep-out
   * - west
     - Metal3
     - 88
     - ``hclk``, ``hresetn`` and the ``ahb_`` ports
   * - east
     - Metal3
     - 35
     - ``phy_report[31:0]``, ``phy_report_valid``, ``phy_enable``,
       ``phy_restart``

The exact positions are those of ``pin_order.txt`` and the abstract, which
the hand-off check compares with each other and with the netlist's ports.

Scan capture
------------

The block is fully scanned with 16 chains, each within one clock domain, so
no chain has a lockup latch:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flip-flops in run r19
   * - 0 to 10
     - ``core_clk``
     - 853 each, 846 in chain 10
   * - 11 to 14
     - ``lane_clk0`` to ``lane_clk3``
     - 314 each
   * - 15
     - ``hclk``
     - 816

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. In the mode ``shift``
the chip drives every clock port from the test clock at 40 ns, with
``scan_en`` and ``test_mode`` at 1 and the reset ports held high while the
chains shift. In ``func`` both ``scan_en`` and ``test_mode`` are held at 0.

Capture paths between clock domains are not timed in any mode, and the block
does not prevent their capture. The chip must therefore pulse one clock
domain at a time during capture, with the other clock ports held low. Paths
from the other domains then start from flip-flops that hold still during the
pulse.

What the chip level provides
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - clocks
     - as in the clock table, with the test clock on every clock port in
       ``shift``; ``core_clk`` below 140 MHz only while acquisition is off,
       switched without glitches
   * - lane words
     - valid and marker as in *Hamburg-ACQ interface*, section *Lane word*,
       within the input delay of the port table
   * - PHY controller
     - ``phy_enable`` and ``phy_restart`` driven from ``core_clk``, and the
       report taken on ``core_clk``
   * - resets
     - one asynchronous reset for each domain, at least the minimum length
   * - test control
     - ``scan_en`` and ``test_mode`` static in each mode, capture pulses one
       domain at a time
   * - timing
     - the chip's 5% derate applied to the block's timing models, or the
       netlist, SPEF and SDC of each corner for flat analysis
   * - power
     - TopMetal2 straps over the block joined to its TopMetal1 pins, and a
       grid whose drop stays within 2.41% on each rail
   * - keep-out
     - the process and temperature monitor, placed and connected by the
       chip
