r05: first full pass to GDS and the whole sign-off
==================================================

The RTL of 6bca822 (commit 4c14d80, the flow of that time with the files
later committed in 1834725) went from synthesis to GDS with ``make layout``
on a core of 2,263.68 × 1,886.22 µm, sized for about 60% utilization, then
through ``signoff run signoff/hamburg_acq.toml`` twice, about 20 minutes
each.

Three changes came out of the first attempts. At a buffer distance of
160 µm the core clock tree grew to 41 levels and 3.1 ns of insertion delay,
over the 3.0 ns target; without it the tree has 11 levels and about 2.0 ns.
The first global route overflowed by 1,254 tracks, all vertical Metal2
beside the accumulator columns, because the macros block Metal2 to Metal4
and the 20 µm west margin and 40 µm column gap carried every vertical wire
past the block; 60 µm and 101 µm, with adjustments of 0.6 on Metal2 and
0.45 on Metal3, took it to none. After routing the lane crossing (a buffer
entry's marker bit through the head mux into the alignment's read pointer)
came out 0.04 ns short of its 3.5 ns bound, so repair keeps 0.1 ns of
setup in hand.

Second sign-off, on that layout::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    OPEN  structure    4 of 6 items passed
    OPEN  crossings    5 of 8 items passed
    OPEN  rtl          5 of 6 items passed
    OPEN  mutants      0 of 1 items passed

Setup +0.070 ns, hold +0.040 ns, 156.6 mW, 60.1% utilization (1.651 mm² of
cells, 0.914 mm² of macros), no router violation, no antenna violation. The
open items were configuration, not layout: the AHB slave's constant outputs
and undecoded inputs needed their allow entries, the crossing entry named the
port ``sts_data`` instead of the register ``sts_hold``, and synthesis packs
the null-steering unit's never-written lower triangle of ``hand_x`` so that
its registers do not pair by name. The routed area of this pass set the
frozen outline (r06).
