Runs
====

One row for each run that decided something. Slack is at the slow corner in
ns (synthesis rows: the synthesis estimate with ideal clocks; from r05:
sign-off's, after extraction, hold at the fast corner); area is standard
cells without fill, in mm² (with scan from placement on). Overflow counts
global route gcell edges, DRC the router's violations. A dash marks a
figure that the run did not keep. "Slack checks" are runs of ``signoff run
--only parasitics,slack,electrical,antenna`` on a trial layout; a "+" after
a commit means that run's working tree, whose flow changes landed in the
commit named in its record.

===== ======== ======= ====================== ======== ========= ====== ======== ===== ====== ========================
Run   Commit   RTL     Stage reached          WNS      TNS       Hold   Overflow DRC   Area   Record
===== ======== ======= ====================== ======== ========= ====== ======== ===== ====== ========================
r01   856403b  856403b synthesis              -1.34    -838      n/a    n/a      n/a   1.53   r01_first_synthesis.rst
r02   6bca822  6bca822 synthesis              -1.09    -427      n/a    n/a      n/a   1.35   r02_nsu_area.rst
r03   3a2a4f6  2b06633 global placement       -4.93    -2,525    n/a    n/a      n/a   1.71   r03_first_placement.rst
r05   4c14d80  6bca822 sign-off, 60% outline  +0.070   0         +0.040 0        0     1.65   r05_first_full_pass.rst
r06   1834725  299d64c sign-off, frozen       +0.070   0         +0.044 1        0     1.66   r06_frozen_outline.rst
r07   8855f77  ee0c883 sign-off, closure      +0.100   0         +0.005 0        0     1.66   r07_closure_first.rst
r08   7930bef+ ee0c883 slack checks           -0.028   \-        +0.046 \-       \-    \-     r08_port_buffers_hold.rst
r09   7930bef+ ee0c883 slack checks           -0.101   -1.408    +0.025 0        0     1.67   r09_setup_margin.rst
r10   97e6425  ee0c883 slack checks, ECO      +0.054   0         +0.058 0        0     1.67   r10_eco.rst
r11   97e6425  ee0c883 sign-off, closure flow +0.054   0         +0.058 0        0     1.67   r11_closure_signoff.rst
r13   e949448  ee0c883 release, clean clone   +0.054   0         +0.058 0        0     1.67   r13_release.rst
r14   182632c  a326c36 sign-off, release 1.1  +0.057   0         +0.059 0        0     1.65   r14_release_1_1_rtl.rst
r15   0fc1274  a326c36 release, clean clone   +0.057   0         +0.059 0        0     1.65   r15_release_1_1.rst
r17   b93d2a0  a326c36 release, clean clone   +0.057   0         +0.059 0        0     1.65   r17_release_1_1.rst
r19   fa343e9  a326c36 release, clean clone   +0.057   0         +0.059 0        0     1.65   r19_release_1_2.rst
r20   fb7044d+ eco/    ECO 1, slack checks    +0.057   0         +0.059 0        0     1.65   r20_eco1.rst
r21   fb7044d  eco/    ECO 1, clean clone     +0.057   0         +0.059 0        \-    1.65   r21_release_1_3.rst
r22   522ddad  eco/    ECO 1, clean clone     +0.057   0         +0.059 0        0     1.65   r22_release_1_3.rst
r23   fcba6db  a326c36 slack checks           -0.072   -0.588    +0.059 1        0     1.68   r23_port_buffers_extraction.rst
r24   40fbf1b  9bb8528 routed, flow report    -0.001   -0.001    +0.057 \-       0     1.70   r24_spares_release_2_0.rst
r25   7f3c013  9bb8528 routed, flow report    -0.195   \-        +0.060 \-       0     1.71   r24_spares_release_2_0.rst
r26   34fe33e  9bb8528 routed, flow report    +0.064   0         +0.058 0        0     1.70   r24_spares_release_2_0.rst
r27   d4c2883+ 9bb8528 routed, flow report    +0.126   0         +0.058 0        0     1.69   r27_global_route_corner.rst
r28   1c97382+ 9bb8528 routed, flow report    +0.049   0         +0.058 0        0     1.67   r27_global_route_corner.rst
r29   31067ee  9bb8528 release, clean clone   +0.049   0         +0.058 0        0     1.67   r29_release_2_0.rst
r30   b96b9be  9bb8528 power by group         +0.049   0         +0.058 0        0     1.67   r30_power_breakdown.rst
r31   0f89c03+ 746cd97 routed, flow report    -0.142   -2.787    +0.061 0        0     1.70   r31_clock_gates.rst
r32   0f89c03+ 746cd97 routed, ECO only       -0.070   \-        \-     0        0     \-     r31_clock_gates.rst
r33   0f89c03+ 4795103 routed, flow report    -0.244   \-        +0.056 0        0     1.63   r31_clock_gates.rst
r35   0f89c03+ 4795103 ECO, flow report       +0.017   0         +0.056 0        0     \-     r31_clock_gates.rst
r36   493548a  31e25fc routed, slack checks   +0.006   0         +0.052 0        0     1.64   r31_clock_gates.rst
r37   3449a58  31e25fc routed, flow report    +0.039   0         +0.053 0        0     1.64   r31_clock_gates.rst
r38   f0081f4  31e25fc sign-off, clean clone  +0.039   0         +0.052 0        0     1.64   r38_release_2_1.rst
r39   e6205fd+ 2121fa2 routed, rtl, mutants   +0.079   0         +0.111 0        0     1.64   r38_release_2_1.rst
r40   6f71a29  2121fa2 release, clean clone   +0.079   0         +0.111 0        0     1.64   r38_release_2_1.rst
r41   e58e7d8+ e58e7d8 routed, flow report    +0.0715  0         +0.108 0        0     1.63   r41_release_2_2.rst
r42   e58e7d8+ e58e7d8 placed, crossings      n/a      n/a       n/a    n/a      n/a   \-     r41_release_2_2.rst
r43   82f64a7  e58e7d8 release, clean clone   +0.0715  0         +0.108 0        0     1.63   r41_release_2_2.rst
r44   a407c7b  e58e7d8 release, clean clone   +0.0715  0         +0.108 0        0     1.63   r44_release_2_2.rst
===== ======== ======= ====================== ======== ========= ====== ======== ===== ====== ========================

r04 (the mutants check) has a record of its own and no layout; the
mutants check's trial runs on the release 1.1 RTL are in r14's record, and
r16 (r16_mutants_lag_phases.rst) is the mutants check alone with the
lag-phase windows of the bench, with no layout. r12 is the 300-symbol
simulation at three seeds (r12_long_sim.rst), with no layout. r17 replaces
r15 as the release run of 1.1. r18 (r18_mutants_ratios.rst) is the mutants
check alone with the clock-ratio episodes of ``handshake``: 26 of 30 and 17
of 20, both bars met, with no layout. r19 is the release run of 1.2:
SIGNOFF PASS from ``make signoff`` and from ``--release``, the layout of
r17 byte for byte.

r20 is ECO 1's stage run ten times on release 1.2's database, with its
sign-off slack checks; r21 the clean-clone run of release 1.3, whose
sign-off of revision 2 ended before its verdict (no DRC figure).

r22 is stage 11 of ECO 1 (flip-flops only on leaves of flip-flops, copies
of the small tapped gates) with its whole sign-off in the working build,
and the clean-clone run of release 1.3 with ``--release`` for both
configurations.

r24 to r26 are layouts of revision 3 with spare cells, without a whole
sign-off; their slack is the flow's final report on sign-off's own
extraction, which equals sign-off's slack check (r23).

r27 and r28 start from r26's clock-tree database: global routing with the
slow corner alone (r27), and with power recovery after its repair as well
(r28, utilization 53.5%); their flow landed in commit 83a8b13.

r29 is the release run of 2.0: SIGNOFF PASS from ``make signoff`` and
from ``--release``, every own check passing, the layout of r28 byte for
byte, and the metal-only trial on it.

r30 is release 2.0's layout built again, with sign-off's power (158.511
mW) divided by group, and release 1.2's layout built again beside it to
compare the core clock trees; the tree step alone was run on copies of
the placed databases.


r31 to r36 are layouts of release 2.1's clock gates on working trees,
judged by the flow's final report on sign-off's extraction; r34 ran the
tree step alone. Their RTL column names the clock-gate branch's commit.

r38 is the whole sign-off of commit f0081f4 from a clean clone, which
failed its rtl check on the gated arrays; r39 the working build of the
ECO margins with the arrays read as registers and sign-off's rtl and
mutants checks on it; r40 the release run of 2.1 from a clean clone.

r41 holds three working layouts of release 2.2's RTL (the second failed the
lane crossings' bound at -0.123 ns; the row gives the third, whose DEF the
release run repeats); r42 is sign-off's crossings check on a placed copy of
that tree with release 2.1's lane reset synchronizers patched in, which
fails; r43 the release run of 2.2 from a clean clone, which its mutants
check left open. r44 is the release run of 2.2 from a clean clone, with
the top-level bench taken from the lock: SIGNOFF PASS, and every own check
passed but the floorplan check's utilization.
