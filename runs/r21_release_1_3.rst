r21: release 1.3 from a clean clone, not completed
=================================================

Commit fb7044d was cloned into an empty folder with an empty build folder,
and ``make -j2 signoff SIGNOFF_FLAGS=--record`` ran there (22:37 to 00:33,
1 h 55 min 16 s, make's exit 2), beside ``.ci/run`` on a second clean clone (passed, 7 of 7 steps, 35 min 55 s
with 4 threads in that crowd)
and a whole sign-off of ECO 1 in the working build. Memory ran out twice
(the kernel ended two sign-off processes of about 10 GB each), and one of
them was the clean clone's sign-off of revision 2. ``--release`` was not
run for either revision.

Release 1.2 in that build
-------------------------

``signoff run signoff/hamburg_acq.toml``: **SIGNOFF PASS hamburg_acq: 29
passed**, setup +0.057477 ns, hold +0.059085 ns, 92,346 cells, 158.23 mW.
The 16 recorded figures equal r19's (``runs/signoff.csv`` unchanged).

Revision 2 (ECO 1) in that build
--------------------------------

The ECO stage rebuilt the layout of r20's stage 10 (108 cells added). Its
sign-off passed 22 checks before it was ended: lock, design, size,
structure, placement, antenna, grid, equiv, bench, crossings, frozen,
parasitics, electrical, slack, corners, coverage, macros, gatesim,
exceptions, constrained, clocks and sdc. It gave no verdict: mutants, power,
ir, drc, lvs, routing, goals, faults and record did not finish. In the
working build the same layout's ``drc`` and ``lvs`` passed at stage 5 only
(runs/r20), and the mutants check on revision 2's RTL caught 26 of 30 and 17
of 20 (the same survivors as release 1.2; no mutant was drawn in the added
logic).

The project's own checks on revision 2: ``eco1-equivalence-final``
equivalent in both jobs; ``eco1-four-state`` 12 of 12; ``eco1-scan-flush``
16 of 16 chains with the new lengths; ``eco1-handoff`` passed its abstract,
model and constraint checks and the Gray report at both corners;
``eco1-fpcheck-final`` passed in the working build. The clock check
failed at the slow corner:

.. code-block:: text

   slow   core_clk     9406     1.150     1.989    0.839      0.6       3.0  FAIL
   fast   core_clk     9406     0.520     0.881    0.361      0.6       3.0  pass

The earliest sink arrives 0.59 ns before release 1.2's earliest. The ECO
stage took ``clknet_leaf_2_core_clk``, which drives only the code
register's clock gate, for a leaf with room, and hung seven of the new
flip-flops on it (r20's report), ahead of the gate's own delay. The fix is
to take only leaves whose sinks are registers; it was not run.

Revision 2 is therefore **not signed off**, and neither is release 1.3.
