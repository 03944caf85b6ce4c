r14: release 1.1, the revised RTL through the flow and the mutants check
=========================================================================

Reason: sign-off's mutants report (runs/r04 and r13). Its own netlist wrote
each variable part-select write of the RTL as a read at a negative base,
which its simulator took wrongly, so the check could not run.

What changed
------------

- RTL, commit a326c36: the five variable field writes (``inverse_y1`` and
  ``inverse_z`` in ``rtl/nsu.sv``, in the combinational copy and in the
  registers, and ``out_data`` in ``rtl/beamformer.sv``) are loops over the
  four fields that compare the tag with the loop index, one field per
  enable. The check's netlist of the tree before the change held 15 indexed
  part-selects: these five with a negative base, and ten with a base of 0
  or more that stays inside the vector for every value of the index (the
  solve's reads of ``inverse_y1`` and ``inverse_z`` and the beamformer's
  sample reads), which stay as written.
- ``make rtl-equivalence`` (tools commit 4c1c572): the RTL of this tree
  against that of release 1.0 (e949448), mode strict, registers paired::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode strict, register by register, assuming control_rule: off
    (glitches on clocks and resets are not looked for); boxes, compared at
    their pins alone: 10

  ``make rtl-equivalence-fault`` (the beamformer's output fields written
  with their halves swapped)::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers _7563_[0]:data
    differs, with registers that no name pairs
    exit 2, register _7563_            (u_beamformer.out_data)

- Bench, commit 182632c: the tests below, and the gate monitor in the
  project's own builds.

The mutants check
-----------------

With no mutant on, every run now passes on the check's netlist. The draw
on this RTL, with the bench as it stood at each step (``signoff run ...
--only lock,design,bench[,coverage],mutants``):

============================== =========== ============ ==============
Bench                          all (bar 26) control (14) build folder
============================== =========== ============ ==============
release 1.0's bench            22 of 30    16 of 20     signoff_mut_r14
+ code rotations (T taken as   23 of 30    17 of 20     signoff_mut_r15
28), test_mode in traffic
+ rotations for T = 24,        24 of 30    17 of 20     signoff_mut_r16
STATUS after hresetn
commit 182632c, whole run r14  24 of 30    17 of 20     signoff_r14
============================== =========== ============ ==============

Two more mutants over all modules are replaced as proved equivalent
(11: a lag unit's clock gate test enable stuck at 0; 19: the 64x64 macro
wrapper's ``enable`` stuck at 1 in ``enable & write``). The bar over all modules is missed by two.

Survivors answered by a new test (caught in r14):

- 3, ``sync_bit.sv:11``, the first stage of the hclk side's ``sts_req``
  synchronizer without reset: the status arrives one hclk cycle early after
  an hclk reset. ``hclk_reset`` now reads ``STATUS`` in the ten address
  phases after an ``hresetn`` in traffic: the reset value in phases 0 to 3
  and the core's status from phase 4, as the reset synchronizer, the
  ``sts_req`` synchronizer and the copy give (phase 4 at seeds 1 to 5).
- 27, ``lag_unit.sv:55``, lag unit 8 stops accumulating after its token in
  a later pass. ``registers`` now runs 48 windows with ``CODE`` rotated so
  that the peak falls once into every lag unit in pass 0 and once in a
  later pass; every earlier run had its peak at lag 137, lag unit 10 of
  pass 1.
- 95, ``reset_sync.sv:22``, lane 0's capture reset inverted while
  ``test_mode`` is high. ``registers`` now checks a window with
  ``test_mode`` high and the reset ports released.

Survivors with no bench run that fails on them (each ran through all 12
runs in r14):

- 2, ``nsu_solve.sv:135``, ``step == 3'd2`` inverted in ``waiting``: steps
  u1 and u2 wait for row 2 instead of u3. The weights come later and
  nothing else changes; with this change in the project's build the
  workload run gives ``lag_cycles`` 1,959 against 1,950 and passes, and the
  weights stay within the 160-cycle bound.
- 4, ``lag_unit.sv:71``, bit 1 of unit 4's chip inverted into unit 5 in
  the later passes. Every chip that reaches units 5 to 23 in a later pass
  passes unit 5, so their sums are exactly negated, and |I| + |Q| does not
  see a sign. By reading of the RTL, no output changes.
- 7, ``correlator.sv:47``, ``busy`` cleared the cycle after a window
  starts. It matters only for a word 0 that arrives while a window is
  correlated, which the window timeline excludes (*Hamburg-ACQ
  specification*, section *Correlator and peak detector*).
- 10, ``ahb_regs.sv:167``, a settings transfer started while the
  synchronized acknowledge is still high. The request then lasts one hclk
  cycle, two core cycles at the specified clocks, and the core still takes
  it; only a faster hclk than specified would lose it.
- 12, ``peak_detector.sv:110``, ``threshold_held`` without reset. It is
  loaded at every window start, and no report can come before one.
- 31, ``lag_unit.sv:90``, bit 4 of the base of unit 18's lane 0 (the
  quadrature sum of lag phase 0) inverted at a token: that sum starts a
  later pass at 16. Only a peak at a lag of phase 0 would show it, and every
  stimulus of the bench holds its preamble at lag 137, phase 1. The later-
  pass windows of ``registers`` use a SHIFT of 16 to 18 so that the peak's
  own quadrature part is under 16, which catches such an offset on the
  peak's parts (a probe with all eight sums of unit 18 offset failed
  window 49: magnitude 145 for 113), but not on lag phase 0.
  Caught since commit 0fd4465, whose ``registers`` run puts the preamble
  on lag phases 0, 3 and 2 (runs/r16).

Survivors in control logic (bar met, 17 of 20):

- 96, ``correlator.sv:42``, ``half`` taken in every cycle: the
  beamformer's half changes only when it starts the next window, after the
  later passes of this one have read the macro.
- 102, ``lag_unit.sv:51``, unit 16's pass number taken from unit 15 in the
  start cycle: the pass numbers move one unit down the chain at every
  take, so that value leaves unit 23 within eight takes, long before the
  first token of a later pass reads a pass number.
- 103, ``nsu.sv:794``, the arithmetic clock's activity stuck at 1: the
  gated clock runs on while idle, and only power changes at the ports.
  The gate monitor of the project's builds fails on it (below).

The project's own checks for the survivors of its mutation script
----------------------------------------------------------------------

``tb/gate_monitor.sv``, bound beside the buffer monitor in ``make bench``,
``make four-state`` and ``make long-sim``, checks at every core edge that
each lag unit's and the code register's clock run exactly in the cycles
that start a window or take a word, that the null-steering unit's
arithmetic clock runs in every pop cycle and stops after three idle
cycles, and that no aligned-word register loads from an empty lane.
Sign-off's bench cannot bind it, since the check's netlists lack the
names. ``make monitor-faults`` (in ``make signoff``)::

    nsu_gate_never_idle:   ERROR arithmetic clock of the null-steering unit
                           runs after 4 idle cycles
    lane_load_when_empty:  ERROR aligned word of lane 2 loaded from an
                           empty lane: 0xfe10b1d1

The layout of 1.1
-----------------

``make layout`` from the revised RTL on the frozen outline (5 min 50 s),
then the whole sign-off (``signoff run signoff/hamburg_acq.toml --out
build/signoff_r14``, commit 182632c, 19 min 57 s, signoff 1.6d)::

    OPEN  mutants      1 of 2 items passed, 792 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved
            equivalent)
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN hamburg_acq (not signed off): 29 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults

=========================== ============== ==================
Figure                      r11            r14
=========================== ============== ==================
synthesized cells (synth.)  91,856         92,356 (+0.5%)
registers                   11,448         11,448
logic cells, sign-off       87,244         87,833
cell area                   1.673 mm²      1.650 mm²
utilisation, sign-off       53.5%          53.0%
setup slack, sign-off       +0.054 ns      +0.057 ns
hold slack, sign-off        +0.058 ns      +0.059 ns
core skew, own, slow / fast 0.234 / 0.108  0.251 / 0.122 ns
core insertion, own         2.229 ns       1.988 ns
clock_skew, sign-off        0.184 ns       0.205 ns
Gray spread / delay, own    0.519 / 0.844  0.565 / 0.896 ns
global route overflow       0              0
router violations           0              0
power, workload, typical    160.3 mW       158.2 mW
static IR drop              0.09%          0.09% (1.12 mV)
electrical                  19 of 19       19 of 19
rtl check, random cycles    1,791 regs     1,785 regs
=========================== ============== ==================

The decoded writes added 500 cells in synthesis (the enable logic of the
five fields) and left the registers as they were. The core skew keeps
0.349 ns of margin at the slow corner and 0.478 ns at the fast one.

Worst path of each group at sign-off:

- core, setup, ``func``, slow: ``u_nsu.high_shift[0]`` to
  ``u_nsu.u_boundary.product_high[0][25]``, +0.057 ns.
- hold, ``func``: ``u_accumulator.g_antenna[3].g_phase[2].sum_i[7]`` into
  the SRAM of ``g_macro[7]``, +0.103 ns at the fast corner.
- ``shift``, setup, slow: the lane crossing
  ``g_lane[3].u_lane_rx.entry[2][33]`` to ``u_align.word_index[6]``,
  +0.211 ns; hold, fast: ``lane_word0[21]`` to
  ``g_lane[0].u_lane_rx.capture_word[21]``, +0.059 ns.
- outputs: ``u_ahb_regs.data_word[3]`` to ``ahb_hrdata[11]``, +1.272 ns
  at the slow corner.

The project's clock checks on r14's extraction (``make clock-check
gray-check clock-groups``): every clock within its targets at both
corners; lanes 0.502 to 0.528 ns, skew at most 0.014 ns; hclk skew 0.026 /
0.030 ns; the latest core sinks are the null-steering unit's gated
registers (1.988 ns slow), the earliest the SRAM clock pins (1.737 ns).

Next: the release run from a clean clone (r15).
