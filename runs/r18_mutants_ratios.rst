r18: the mutants check with the clock-ratio episodes of the handshake run
=========================================================================

Reason: survivor 10 of the mutants check in r16 (``ahb_regs.sv:167``,
``~cfg_ack_sync`` stuck at 1 in the start condition of a settings transfer)
had no bench run that failed on it, because every run drove ``hclk`` at
70 MHz and ``core_clk`` at 140 MHz, and at that ratio the core still takes
the short request of an early transfer.

What changed
------------

Bench, commit 91ebde1: ``handshake`` adds nine ratio episodes after its
earlier checks. Each one follows the chip's bring-up with ``phy_enable`` low:
the clocks take the episode's periods, a core reset of at least four periods
of the slowest clock starts the core, ``STATUS``, ``WINDOWS`` and ``LOST`` are
read at that ratio, every setting is written back to back (13 writes, so
that the later ones land while the first transfer is in flight), ``SHIFT``
is written again once the transfers are over, which starts a transfer from
idle, and the last ``SHIFT`` follows after the episode's gap and a random
phase. ``core_clk`` then returns to its own period, ``phy_enable`` rises, and
the first window after the lock must match the model with the last
``SHIFT``, weights included; ``WINDOWS`` must read 1 afterwards.

===== ============ ============ ======================== =============
Epis. ``core_clk`` ``hclk``     last ``SHIFT`` after the  variants
                                one before (hclk cycles)  (first, last)
===== ============ ============ ======================== =============
0-5   26 MHz       70 MHz       1, 3, 5, 7, 9, 11        (0,1) (1,2)
                                                         (2,3) (3,1)
                                                         (0,2) (1,3)
6     10 MHz       70 MHz       12                       (2,0)
7, 8  140 MHz      17.5 MHz     0, 2                     (0,3) (3,1)
===== ============ ============ ======================== =============

The specification's *Clock-domain crossings*, *Configuration and status*,
*Minimum lengths* and *Verification* sections, and the integration notes'
*Clocks* section, say which ratios the transfers hold for (any, with
``hclk`` up to 70 MHz and ``core_clk`` up to 140 MHz, ``core_clk`` slower
only while ``acquire`` is low) and what the bench applies. The RTL
(a326c36), the model, the vectors and the layout are those of r14 and r17.

``make bench``: 12 of 12 runs pass in 19.5 s together; ``handshake`` takes
1.8 s and passes at seeds 1 to 3. The four-state simulator passes
``handshake`` at seed 1. On the netlists of r17 (``signoff run
signoff/hamburg_acq.toml --only gatesim -j 4 -D flow=`` r17's build
folder, same RTL, run beside this one): ``PASS gatesim 24 of 24 items
passed, 1047 s``; the eight ``handshake`` runs (three random starts and all
ones, on the synthesized and on the final netlist) take about 35 s each.

Survivor 10 by hand
-------------------

Before the check, survivor 10's change was applied to a scratch copy of the
RTL (``assign cfg_start = (dirty | cfg_need_sync) & ~cfg_req & ~cfg_loaded &
1'b1;``) and the bench built as ``make bench`` builds it. ``handshake``
fails at seeds 1, 2 and 3. At seed 1 (the seed of sign-off's runs) five of
the seven slow-core episodes fail, each on its window's report, which
matches the model with the episode's first ``SHIFT``, not its last:

======== ======================= =======================
Episode  report (lag, magnitude)  model (lag, magnitude)
======== ======================= =======================
0        137, 3,474               137, 1,740
1        137, 1,587               137, 9,326
4        137, 3,732               137, 10,528
5        137, 1,513               137, 754
6        137, 10,049              137, 3,430
======== ======================= =======================

At seed 2 episodes 0, 1, 3, 4 and 6 fail, at seed 3 episodes 1, 3, 4 and 6.
The two episodes with ``hclk`` slower than ``core_clk`` pass with the
mutant, as expected: the core then answers within one ``hclk`` cycle and
takes every request.

The mutants check
-----------------

``signoff run signoff/hamburg_acq.toml --only lock,design,bench,mutants -j 8
--out build/signoff_mut_r18`` on commit 91ebde1 (working tree equal to it),
signoff 1.6d, 7 min 56 s::

    PASS  bench        20 of 20 items passed, 156 s
    FAIL  mutants      2 of 3 items passed, 476 s
            fail pending/*: nothing fails under the pending row
            hamburg_acq:mutants: remove the row
            all:     86.667 % (at least 85), 26 of 30 caught (2 others
                     proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught (0 others proved
                     equivalent)
            note: survivor 2 (all): rtl/nsu_solve.sv:135: 'step == 3'd2'
            inverted, in the logic of u_nsu.u_solve.waiting
            note: survivor 4 (all): rtl/lag_unit.sv:71:
            u_correlator.g_unit[4].u_unit.chip[1] inverted in 'parallel ?
            chip_parallel : chip_previous', in the logic of
            u_correlator.g_unit[5].u_unit.chip
            note: survivor 7 (all): rtl/correlator.sv:47:
            u_correlator.u_peak.window_end stuck at 1 as the condition of
            'busy <= 1'b0;', in the logic of u_correlator.busy
            note: survivor 12 (all): rtl/peak_detector.sv:110:
            u_correlator.u_peak.threshold_held is never reset
            note: survivor 96 (control): rtl/correlator.sv:42:
            u_correlator.start_detect stuck at 1 ... u_correlator.half
            note: survivor 102 (control): rtl/lag_unit.sv:51:
            u_correlator.start stuck at 0 ... g_unit[16].u_unit.pass
            note: survivor 103 (control): rtl/nsu.sv:794: 'activity ||
            row_valid[i]' stuck at 1, in the logic of u_nsu.activity

Mutant 10 is caught by ``test=handshake``; its log shows the same five
failing episodes as the run by hand at seed 1. The draw is that of r14 and
r16. Both bars are met: 26 of 30 over all modules (bar 26) and 17 of 20 in
control logic (bar 14). The only failing item is the pending row, now
stale; commit fa343e9 removes it, with ``tests/mutants.py``, its weak-bench
case and its make target, since the sign-off check stands.

The four survivors over all modules, read again under clock changes and
ratios:

- 2 (the solve's wait): the null-steering unit runs on ``core_clk`` alone,
  and only while the core acquires, which needs ``core_clk`` at its own
  period; no ratio or clock change reaches it. The weights still come 9
  cycles later, within the 160-cycle bound of the specification's
  *Latency bounds*; a tighter bound would come from the mutant's figure,
  not from the specification.
- 4 (chips of units 5 to 23 negated in later passes): correlator data path
  on ``core_clk`` only; the exact |I| + |Q| still hides the negation at any
  clock.
- 7 (``busy`` cleared at once): ``busy`` matters only for a beamformed word
  0 that reaches the correlator while a window is correlated. Words reach
  it only after their window has ended and its weights are ready, at
  least 16 symbols after a lock, while a window's correlation ends within
  2,100 cycles of its last word. A relock after ``phy_enable`` or a clock
  change while acquisition is off does not shorten that, and acquisition
  at a slower ``core_clk`` is outside the specification.
- 12 (``threshold_held`` without reset): loaded at every window start,
  before any report uses it, at any clock.
