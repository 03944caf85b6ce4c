r09: setup repaired to 0.2 ns, and where sign-off's slack goes
==============================================================

Commit 7930bef with the flow changes that landed in commit 97e6425, before
its ECO stage: setup margin 0.2 ns, hold margin 0.15 ns, port buffers kept.
``make layout`` from an empty build folder (8 threads, 2 min 31 s), then
``signoff run signoff/hamburg_acq.toml --only
parasitics,slack,electrical,antenna`` (out build/signoff_r09).

=============================== ============ ============ =============
Figure                          global route flow final   sign-off
=============================== ============ ============ =============
core clock, worst setup         +0.20 ns     +0.031 ns    -0.101 ns
lane crossings, 3.5 ns bound    +0.23 ns     +0.079 ns    +0.015 ns
worst hold                      +0.150 ns    +0.050 ns    +0.025 ns
=============================== ============ ============ =============

Sign-off: 35 of 23,532 endpoints miss setup by 1.408 ns in all, all in the
null-steering unit; electrical 19 of 19 and antenna pass. Global route had
no overflow; the router left no violation.

Worst path of each group at sign-off:

- core, setup: ``u_nsu.u_rotate.product_second`` to ``u_nsu.stage[8][13]``,
  -0.101 ns. The launch register is on the unit's gated arithmetic clock
  (2.185 ns of insertion), the capture register on the ungated core clock
  (1.943 ns), so 0.242 ns of the tree's spread works against the path's
  6.48 ns of logic.
- lane crossings: a buffer entry's lap bit ``entry[2][33]`` of lane 2
  into ``u_align.g_pointer[0].pointer[3]``, +0.015 ns.
- hclk: ``u_ahb_regs.data_word[1]`` to ``ahb_hrdata[24]``, +1.44 ns.
- hold, fast corner: shift mode, an accumulator sum register
  (``g_antenna[0].g_phase[3].sum_q[2]``) into SRAM ``g_macro[1]``,
  +0.025 ns.

Cause of the loss after the flow's final report: on the same routed
database and constraints, the path reads +0.031 ns with the flow's SPEF and
-0.102 ns with sign-off's slow-corner SPEF. Both extractions use the kit's
rules; sign-off's slow SPEF carries a capacitance unit of 1.12 pF (the fast
one 0.88 pF), so it reads the slow corner with 12% more wire capacitance
than the typical extraction that the flow reports on. The flow's SPEF read
with the same factor gives -0.149 ns. A larger margin in the flow's repairs
does not reach this: from global route to sign-off the path lost 0.30 ns.

Next: repair the routed design on sign-off's own extraction, as an ECO
stage (run r10).
