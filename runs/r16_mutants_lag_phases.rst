r16: the mutants check with the lag-phase windows of the registers run
=====================================================================

Reason: survivor 31 of the mutants check in r14 (``lag_unit.sv:90``, unit
18's quadrature sum of lag phase 0 starting a later pass at 16) had no
bench run that reached it, because every stimulus held its preamble at lag
137, lag phase 1.

What changed
------------

Bench, commit 0fd4465: the ``registers`` run adds 72 windows (120 in all).
In each, every symbol takes the main pool with its 508 samples moved
cyclically by 1, 2 or 3, so that the preamble lies at lag 136, 135 or 134
(lag phases 0, 3 and 2), and ``CODE`` is rotated so that the peak falls
into a later pass of every lag unit: 24 windows for each of the three
phases. ``tests/cases/gen_vectors.py`` computes the windows and their
expected reports with the reference model and writes
``tests/cases/bench_codes.hex``; running it again reproduces the committed
file. The specification's stimulus paragraph and ``registers`` row say so.
The RTL (a326c36), the model and the layout are those of r14.

``make bench``: 12 of 12 runs pass; ``registers`` takes about 4.5 s in
Verilator.

The mutants check
-----------------

``signoff run signoff/hamburg_acq.toml --only lock,design,bench,mutants -j 4
--out build/signoff_mut_r16`` on commit b93d2a0 (bench of 0fd4465), signoff
1.6d, 12 min 33 s::

    PASS  bench        20 of 20 items passed, 114 s
    OPEN  mutants      1 of 2 items passed, 752 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
            proved equivalent)
            note: survivor 2 (all): rtl/nsu_solve.sv:135: 'step == 3'd2'
            inverted, in the logic of u_nsu.u_solve.waiting
            note: survivor 4 (all): rtl/lag_unit.sv:71:
            u_correlator.g_unit[4].u_unit.chip[1] inverted in 'parallel ?
            chip_parallel : chip_previous', in the logic of
            u_correlator.g_unit[5].u_unit.chip (Yosys's $mux, pin A, bit 1
            of 2)
            note: survivor 7 (all): rtl/correlator.sv:47:
            u_correlator.u_peak.window_end stuck at 1 as the condition of
            'busy <= 1'b0;', in the logic of u_correlator.busy
            note: survivor 10 (all): rtl/ahb_regs.sv:167: '~cfg_ack_sync'
            stuck at 1, in the logic of u_ahb_regs.cfg_start
            note: survivor 12 (all): rtl/peak_detector.sv:110:
            u_correlator.u_peak.threshold_held is never reset
            note: survivor 96 (control): rtl/correlator.sv:42: ...
            note: survivor 102 (control): rtl/lag_unit.sv:51: ...
            note: survivor 103 (control): rtl/nsu.sv:794: ...

The draw is the one of r14 (the same numbered mutants). Survivor 31 is now
caught; the other survivors are those of r14, with the reasons given
there. Over all modules the check catches 25 of 30 against a bar of 26
(one short); in control logic 17 of 20 against 14.

Before this run, the exact change of survivor 31 (bit 4 of the base of
unit 18's lane 0 inverted at a token) was applied to the RTL by hand and
the bench built as ``make bench`` builds it: ``registers`` failed at window
78 (lag 456, magnitude 368 against the model's 352).

The five survivors over all modules, read again against the RTL for this
run:

- 2: the weights come 9 cycles later (``lag_cycles`` 1,959 against 1,950 in
  r14's probe), within the 160-cycle bound of the *Hamburg-ACQ
  specification*; no test written from the specification can tell the two.
- 4: in a later pass, every chip in units 5 to 23 has passed from unit 4 to
  unit 5 since the window started, so each of their sums over 127 chips is
  exactly negated (the addend is the two's complement, and no sum reaches
  -8,192); the peak detector takes the exact |I| + |Q|, so no magnitude,
  lag or report changes.
- 7: ``busy`` matters only for a word 0 that arrives while a window is
  correlated, which the window timeline excludes.
- 10: a settings transfer that starts while the acknowledge is still high
  is still taken by the core at the specified clocks (one hclk cycle is two
  core cycles).
- 12: ``threshold_held`` is loaded at every window start, and no report can
  come before one.

No further test was written for these; the design and the draw stay as
they are, and the row in ``signoff/pending`` stays with these figures.

Next: the release run of 1.1 from a clean clone of commit b93d2a0 (r17).
