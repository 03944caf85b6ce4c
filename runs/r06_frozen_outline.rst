r06: the frozen outline
=======================

Commit 1834725 (RTL 299d64c, frozen) with ``make record``: synthesis to GDS
on the frozen core of 2,410.08 × 2,007.18 µm, then the whole sign-off with
``--record``.

=========================== ============== ==================
Figure                      r05 (60%)      r06 (frozen)
=========================== ============== ==================
utilization, sign-off count 60.1%          53.1%
setup slack, sign-off       +0.070 ns      +0.070 ns
hold slack, sign-off        +0.040 ns      +0.044 ns
global route overflow       0              1 gcell edge
router violations           0              0
power                       156.6 mW       160.0 mW
static IR drop              n/a            0.09%
=========================== ============== ==================

The sign-off verdict was FAIL on ``rtl`` alone, with ``mutants`` pending::

    FAIL  rtl          5 of 6 items passed
            fail registers: 485 of 11735 registers' next states differ from
            the RTL: u_nsu.inverse_ready[0], ...
    SIGNOFF FAIL hamburg_acq (not signed off): 27 passed; failed: rtl;
    open: mutants

Listing only ``hand_x_i`` and ``hand_x_q`` as retimed was not enough, because
the registers they feed still pair by name with the wrong bits. The whole
null-steering unit is now listed as retimed: the equivalence tool proves the
synthesized netlist equal to the RTL (``make equivalence``, both steps exit
0) and sign-off's equiv check proves the final netlist equal to the
synthesized one.

The project's own checks on this layout, with sign-off's parasitics at
both corners, all pass: floorplan check on the routed design (53.1%, no shape
below TopMetal1 in the keep-out, 16 single-domain chains of 855 x 11, 306 x 4
and 833 flops), clock trees (core skew 0.591 ns slow and 0.265 ns fast
against 0.6, insertion at most 2.58 ns against 3.0; lanes at most 0.55 ns
and 0.02 ns of skew; hclk skew 0.035 ns), and every Gray pointer bus (spread
at most 0.376 ns, source to first stage at most 0.698 ns, both on lane 0 at
the slow corner, against 1.0 and 3.5 ns). The core skew leaves 9 ps; it is the thinnest margin of the run.

With the whole unit listed, ``signoff run signoff/hamburg_acq.toml --only
rtl`` on the same layout (commit 553ad6f, out build/signoff_rtl) passes::

    PASS  rtl          7 of 7 items passed
            note: not a full proof: 948 of 28897 compare points rest on
            20000 random cycles (u_nsu.u_memory.u_macro/A_ADDR[0], ...)

A whole run with that configuration on the same layout (commit be01348,
out build/signoff_final) then gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN hamburg_acq (not signed off): 29 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults

Every check passes but the pending mutants check, whose netlist of the
unmutated RTL fails the bench (r04).
