r07: closure changes on the frozen outline
==========================================

Commit 8855f77 (RTL ee0c883) with ``make signoff SIGNOFF_FLAGS=--record``:
synthesis to GDS on the frozen core of 2,410.08 × 2,007.18 µm, the whole
sign-off, then the project's own checks. The RTL holds the null-steering
unit's registers as used, the exact overrun rule (lap bit) and the event
status flags; the flow brings the macros' clock pins up to the flip-flops
after the core tree. Repairs kept 0.1 ns of setup and 0.1 ns of hold.

=========================== ============== ==================
Figure                      r06            r07
=========================== ============== ==================
synthesized cells           92,135         91,856
logic cells, registers      n/a            87,244, 11,448
utilization, sign-off count 53.1%          53.2%
setup slack, sign-off       +0.070 ns      +0.100 ns
hold slack, sign-off        +0.044 ns      +0.005 ns
core skew, own, slow / fast 0.591 / 0.265  0.211 / 0.093 ns
global route overflow       1 gcell edge   0
router violations           0              0
power                       160.0 mW       160.2 mW
static IR drop              0.09%          0.09%
=========================== ============== ==================

The verdict was FAIL on one electrical item, with ``mutants`` pending::

    FAIL  electrical   port_buffers: phy_enable has no buffer between its
            port and the logic
    SIGNOFF FAIL hamburg_acq (not signed off): failed: electrical;
    open: mutants

Timing repair after the clock tree removed the port buffer that placement
had put on ``phy_enable``. The ``rtl`` check passed without any
``[[retimed]]`` entry: 1,793 of 37,417 compare points rest on random
cycles, and none is left unpaired.

Worst path of each group, sign-off, slow corner unless marked:

- core, setup: ``u_nsu.high_shift`` to ``u_nsu.u_boundary.product_low``,
  +0.100 ns.
- lane crossings (3.5 ns bound): buffer entry through the head mux into
  the alignment's read pointer, +0.212 ns.
- hclk and shift mode, setup: not the worst of their modes; the shift
  mode's worst hold is a lane input at about +0.059 ns.
- hold, fast corner: ``u_acc`` sum register to an accumulator SRAM's
  ``B_DIN``, +0.005 ns. With the SRAM clock pins now brought up to the
  flip-flops, the SRAMs capture later than before and a margin of 0.1 ns
  at repair is no longer enough.

Own checks: the core tree's skew (0.211 ns slow, 0.093 ns fast against
0.6 ns) meets the 0.1 ns aim with room; hand-off views, their planted faults
and the equivalence of the final netlist passed; the scan flush failed
only because the chain lengths in the target were fixed numbers from r06,
which the stitching no longer gave (fixed in commit 7930bef, 16 of 16
chains flushed on this netlist).

Next: keep the port buffers and their nets from timing repair, and repair
hold to 0.15 ns (run r08).
