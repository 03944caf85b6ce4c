r10: timing ECO on the routed design
====================================

The layout of r09, rebuilt by ``make layout`` with the ECO stage of commit
97e6425 (``flow/eco.tcl``): the routed design is written as DEF, sign-off
extracts it (``signoff run ... --only parasitics -D flow=build/flow/routed``),
and the ECO reads that SPEF at each corner, repairs setup to 0.05 ns and hold
to 0.05 ns, legalizes only new and resized cells and routes again the nets
whose pins changed or moved. The trial ran the setup repair with an option
that only the installed router has (no cell moves); without it, as
committed, the ECO made the same changes (9 resized, 63 hold buffers, 97
instances, 69 nets rerouted). Then ``signoff run signoff/hamburg_acq.toml
--only parasitics,slack,electrical,antenna`` (out build/signoff_r10).

The ECO started from exactly sign-off's figures (setup -0.102 ns, hold
+0.025 ns). Setup repair resized 9 cells (8 up, 1 down); hold repair
resized 25 and added 63 buffers; the router left no violation.

=============================== ============ =============
Figure                          r09          r10
=============================== ============ =============
setup slack, sign-off           -0.101 ns    +0.054 ns
lane crossings, 3.5 ns bound    +0.015 ns    +0.055 ns
hold slack, sign-off            +0.025 ns    +0.058 ns
electrical, antenna             pass         pass
flow's final report, setup/hold +0.031/0.050 +0.118/0.094 ns
=============================== ============ =============

Worst path of each group at sign-off:

- core, setup: ``u_nsu.u_rotate.product_second`` to
  ``u_nsu.hand_x_q[2][8]``, +0.054 ns (slow corner).
- lane crossings: ``g_lane[2].u_lane_rx.entry[2][33]`` to
  ``u_align.g_pointer[0].pointer[3]``, +0.055 ns.
- hclk: ``u_ahb_regs.data_word[1]`` to ``ahb_hrdata[24]``, +1.435 ns.
- shift mode, setup: over 22 ns on every test clock.
- hold, fast corner: shift mode, ``lane_word0[14]`` to
  ``g_lane[0].u_lane_rx.capture_word[14]``, +0.058 ns; functional mode,
  accumulator sum register ``g_antenna[2].g_phase[1].sum_i[0]`` into SRAM
  ``g_macro[4]``, +0.095 ns.

Next: the whole sign-off and the project's own checks on this flow (run
r11).
