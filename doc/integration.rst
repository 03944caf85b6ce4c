Hamburg-ACQ integration notes
=============================

One ``hamburg_acq`` block sits on each anchor chip, with the four RF chains
and ADCs to its south, the PHY controller to its east and the fabric to its
west. The block is hardened flat and delivered as GDS, LEF, Liberty models
at the slow and fast corners, a netlist, SPEF and SDC for the modes
``func`` and ``shift``. Port timing and register behaviour are given in
*Hamburg-ACQ interface*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Clock port
     - Source
     - Requirement
   * - ``core_clk``
     - chip synthesizer, 140 MHz
     - enters from the north. The PHY controller must be clocked from the
       same clock, because its ports are timed on ``core_clk``.
   * - ``lane_clk<k>``
     - forwarded by ADC k, 124.8 MHz
     - routed with lane k's word, so that the word keeps its input delay
       at the block pins
   * - ``hclk``
     - fabric, 70 MHz
     - none beyond its period

The block treats all five clocks as asynchronous to each other. If the chip
derives ``hclk`` from the synthesizer, no phase relation to ``core_clk`` is
needed or used. The targets for insertion delay inside the block are given
in *Hamburg-ACQ specification*, section *Sign-off targets*, and the Liberty
models carry the measured values.

In the mode ``shift`` the chip must drive every clock port from the test
clock at 40 ns with ``scan_en`` and ``test_mode`` at 1. In ``func`` both are
held at 0.

Scan capture
------------

Capture paths between clock domains are not timed in any mode. The chip level
must therefore pulse one clock domain at a time during capture, with the
other clock ports held low. Paths from the other domains then start from
flip-flops that hold still during the pulse. Each of the 16 chains (11 in
``core_clk``, one in each lane clock, one in ``hclk``) stays within one
domain.

Reset sequencing
----------------

Each reset port is asynchronous and can be asserted at any time. Its minimum
length is given in *Hamburg-ACQ specification*, section *Minimum lengths*.
The clocks that a reset clears must run for its release to complete,
because each domain releases through its own synchronizer. A lane whose
clock has not started keeps its write side in reset, and the core cannot
lock until it runs.

The resets may be released in any order. ``DELTA`` is used only once after
each core reset, so a chip that programs a value other than the reset value
uses this order:

#. Release ``hresetn`` while ``core_rst_n`` is held low.
#. Write the settings over AHB-Lite, ``DELTA`` and ``CTRL.ENABLE``
   included.
#. Release ``core_rst_n`` and the lane resets.

The core then copies the settings, starts its factor from ``DELTA`` and
searches for the preamble once ``phy_enable`` is high.

A ``DELTA`` written later takes effect at the next core reset. After a core
reset, software clears ``STATUS.DETECT`` and ``STATUS.OVERRUN`` before it
relies on them.

Pin order
---------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - north
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
   * - south
     - lane 0 to lane 3 from west to east, each group ``lane_clk<k>``,
       ``lane_rst_n<k>`` and ``lane_word<k>[33:0]``, all west of the
       keep-out
   * - west
     - ``hclk``, ``hresetn`` and the ``ahb_`` ports
   * - east
     - ``phy_report[31:0]``, ``phy_report_valid``, ``phy_enable``,
       ``phy_restart``

Exact pin positions and layers are those of the delivered LEF.

Keep-out
--------

A 180 × 180 µm area at the block's south-east corner is kept free for the
chip's process and temperature monitor. The block places no cells there and
draws no shape below TopMetal1. Its TopMetal1 power straps may pass over the
area without a via down. Because the area touches the block's south and east
edges, the monitor can be connected from outside the outline without
crossing the block.

Power
-----

The block's VDD and VSS pins are vertical TopMetal1 straps. The chip level
joins them from TopMetal2, which the block does not use. The block's grid
continues on Metal5 and Metal1 and feeds the SRAM macros' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. ``VDDARRAY!`` is joined to VDD inside the
block, so the chip provides one core supply.

Static IR drop is shared between the two levels, because their drops add.
The block holds its own drop within 2.5% on each rail, measured from its
TopMetal1 pins. The chip level must hold the drop from its supply pads to
those pins within the rest of the chip's total limit.

What the chip level provides
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - clocks
     - as in the clock table, with the test clock on every clock port in
       ``shift``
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
   * - power
     - TopMetal2 straps over the block joined to its TopMetal1 pins, and a
       grid whose drop leaves the block its 2.5%
   * - keep-out
     - the process and temperature monitor, placed and connected by the
       chip level
