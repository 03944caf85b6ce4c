r44: release run of 2.2
=======================

Release 2.2's RTL, constraints and flow are those of run r43 (RTL e58e7d8).
Commit a407c7b takes the top-level bench from the lock: its ``registers``
run now reads ``WINDOWS`` after the window with ``test_mode`` high and
expects the count to have moved on, so a status transfer stalled in test
mode fails it. ``signoff lock`` then finds 24 of 24 locked files unchanged,
and the ``hamburg_acq:mutants`` row leaves ``signoff/pending``.

Before the release run, ``signoff run signoff/hamburg_acq.toml --only
lock,design,bench,mutants`` on the working tree of a407c7b passed all four
checks (mutants in 450 s at ``-j 6``).

The release run
---------------

Commit a407c7b, cloned into an empty folder with an empty build folder,
then ``make signoff SIGNOFF_FLAGS=--record`` (8 threads). The layout took
14 minutes, the sign-off 21 and the own checks 36 (71 minutes in all). The
final DEF is byte for byte that of r43, and so are the flow's final timing
report, the hand-off Liberty, LEF, netlist, SDC and pin order; the hand-off
GDS and SPEF differ from r43's only in their date records. Sign-off's
figures equal r43's but for the mutants figure and the rtl check's
simulation time; ``--record`` left ``runs/signoff.csv`` unchanged.
Excerpt of ``build/signoff_full.log``::

    PASS  bench        20 of 20 items passed, 133 s
    PASS  crossings    8 of 8 items passed, 231 s
    PASS  slack        36 of 36 items passed, 250 s
    PASS  constrained  19 of 19 items passed, 588 s
    PASS  mutants      2 of 2 items passed, 843 s
    PASS  drc          3 of 3 items passed, 980 s
    PASS  rtl          7 of 7 items passed, 994 s
    PASS  lvs          12 of 12 items passed, 1012 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hamburg_acq: 30 passed; not applicable: frozen, rebuilt, levels, record

The mutants check (``report.json``): "86.667 % (at least 85), 26 of 30
caught (1 others proved equivalent)" over all modules and "85 % (at least
70), 17 of 20 caught" in control logic. The survivors are release 2.1's
four (2, 4, 7 and 13 of this draw) and 95, 103 and 104 in control logic.

Then, in the same clone, ``signoff run signoff/hamburg_acq.toml --release
--out build/signoff_release`` (22 minutes)::

    PASS  mutants      2 of 2 items passed, 807 s
    PASS  rtl          7 of 7 items passed, 1036 s
    PASS  lvs          12 of 12 items passed, 1093 s
    PASS  faults       1 of 1 items passed, 236 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hamburg_acq: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r43 (commit 82f64a7)
     - r44 (commit a407c7b)
   * - setup, ``func`` / ``shift``
     - +0.0715 / +0.0791 ns
     - +0.0715 / +0.0791 ns
   * - hold, worst of both modes
     - +0.1083 ns
     - +0.1083 ns
   * - power, workload, typical corner
     - 133.66 mW
     - 133.66 mW
   * - core skew, insertion (slow corner)
     - 0.511, 2.463 ns
     - 0.511, 2.463 ns
   * - coverage, lines and branches
     - 99.3%, 97.3%
     - 99.3%, 97.3%
   * - mutants, all and control
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - ``make signoff`` verdict
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``--release`` verdict
     - SIGNOFF FAIL, 30 passed
     - SIGNOFF PASS, 31 passed

The own checks
--------------

``make signoff`` exited 2: every own check passed but ``make
fpcheck-final``::

    FAIL utilization            52.5% (cells 1625252 um2, macros 913803 um2), target 53% on the frozen outline

52.49% against 53% within half a point, as in r43; listed in
``signoff/pending``. The outline is frozen and no cells are added to reach
a size.

The others, each with the same figures as r43: clock trees within their
targets at both corners (core skew 0.511 ns, insertion 1.952 to 2.463 ns
at the slow corner), Gray buses (spread 0.359 ns, delay 0.689 ns at most),
the monitors' planted faults, the saturation bench and its fault, the unit
benches (``unit-regs``, ``unit-beamformer``, ``unit-pause``) and their
faults, the hand-off views (within 7.1 ps slow and 1.4 ps fast of flat
timing) and their faults, ``equivalence-final`` (EQUIVALENT in both jobs),
scan flush 16 of 16 and its cut chain, pins against release 1.2, the
timing checks' planted faults, the four-state runs and their fault, and the
300-symbol run (18 windows, 1 alignment, 0 lost, 0 overwritten, 0
duplicated at seed 7).

CI
--

``.ci/run`` from a clean clone of a407c7b with an empty HOME and
``TOOL_THREADS=4``, beside the sign-off of the release run: 20 of 20 steps
passed in 13 min 41 s.
