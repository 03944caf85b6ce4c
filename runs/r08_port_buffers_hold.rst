r08: port buffers kept, hold repaired to 0.15 ns
================================================

Two layout trials on RTL ee0c883, from commit 7930bef with the changes to
``flow/cts_repair.tcl`` and ``flow/config.mk`` that landed in commit
97e6425 (there with the setup margin of r09), each with ``make layout``
and ``signoff run signoff/hamburg_acq.toml --only
parasitics,slack,electrical,antenna``. Setup margin 0.1 ns, hold margin
0.15 ns.

r08: the port buffers from placement set dont_touch before timing repair
after the tree. Repair then put an inverter pair on the net between
``phy_enable`` and its kept buffer, so the port again drove logic other
than a buffer. Not taken to sign-off.

r08b: the nets between the ports and their buffers set dont_touch too.

=========================== ============== ==================
Figure                      r07            r08b
=========================== ============== ==================
setup slack, sign-off       +0.100 ns      -0.028 ns (9 endpoints)
hold slack, sign-off        +0.005 ns      +0.046 ns
lane crossings, 3.5 ns      +0.212 ns      +0.007 ns
electrical                  18 of 19       19 of 19
antenna                     pass           pass
=========================== ============== ==================

Worst path of each group, sign-off, slow corner unless marked:

- core, setup: ``u_nsu.u_rotate.product_second`` to
  ``u_nsu.hand_x_i[5][5]``, -0.028 ns, 9 endpoints below zero. The same
  path read +0.11 ns after repair at global route and +0.05 ns in the
  flow's final report: 0.14 ns were lost between the repair and sign-off's
  extraction. The flow's own worst core path was the beamformer's product
  to its pair adder, with the capture clock 0.19 ns earlier than the
  launch.
- lane crossings (3.5 ns bound): the new lap bit, a buffer entry's bit 33
  through the head mux and the lap compare into the alignment's read
  pointer, +0.007 ns.
- hold, fast corner: +0.046 ns; the accumulator SRAM inputs are no longer
  the worst.

Next: repair setup to 0.2 ns, so that the 0.14 ns lost after repair is
covered and the lane crossing group is repaired with the same margin
(run r09).
