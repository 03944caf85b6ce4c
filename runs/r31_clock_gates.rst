r31 to r33: clock gates for release 2.1
=======================================

Each run is ``make layout`` in a build folder of its own, at 8 threads,
on a working tree of main with the clock-gate branch merged; the flow
changes landed with the commits named below. Slack is the flow's final
report on sign-off's extraction (equal to sign-off's slack check, run r23),
utilization the floorplan check on the final DEF, power sign-off's
(``signoff run --only power``) at the typical corner on the workload.

r31: gates with the load conditions kept
----------------------------------------

The RTL put 78 clock gates (``sg13g2_slgcp_1`` behind the wrapper, test
enable ``scan_en``) in front of the register groups of run r30, one
commit a unit: 32 in the lane clocks (one for each buffer entry), 4 in
``hclk`` and 42 in ``core_clk``. Each gated block still tested its load
condition, so every gated bit kept its hold logic. The spare cells were
taken out for the tree step and put back after it.

Power fell from 158.51 to 132.29 mW (``make power-groups``):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Group
     - r30 (2.0), mW
     - r31, mW
   * - ``core_clk`` register clock pins
     - 41.51
     - 26.06
   * - ``core_clk`` tree buffers and gates
     - 18.23
     - 14.07
   * - lane clocks, clock network
     - 10.05
     - 3.35
   * - ``hclk``, clock network
     - 3.79
     - 0.38
   * - register data
     - 5.23
     - 8.49
   * - logic
     - 22.20
     - 22.43
   * - SRAMs
     - 57.48
     - 57.48
   * - total
     - 158.51
     - 132.29

Register data grew by 3.3 mW because a gated register's internal power
at the edges where it loads counts as data in the second pass. The layout
did not meet its other targets:

- utilization 54.1% (2.0: 53.5%). Against release 2.0's final DEF the
  cells grew by 29,800 µm²: tree buffers 7,950, gates 2,410, hold buffers
  3,730 and timing repair about 16,000, while the gated bits kept their
  hold logic;
- setup -0.142 ns (``func``) and -0.087 ns (``shift``): the capture clock
  of ``u_nsu.u_boundary.product_low[0][24]``, behind the null-steering
  unit's arithmetic gate, arrived at 2.142 ns and its launch
  ``u_nsu.high_shift[0]`` at 2.399 ns, 0.26 ns of skew against the path,
  where in release 2.0 the arithmetic branch was the latest of the tree.
  The lane crossing's bound read -0.087 ns on
  ``g_lane[3].u_lane_rx.entry[1][33]`` to ``u_align.g_pointer[0].pointer[1]``,
  with a ``sg13g2_nor2_1`` driving 39 fF at a slew of 0.52 ns;
- the ECO's setup repair changed nothing: "Room was not short ... further
  steps gained less than they cost ... At this slack 1 % of the period is
  worth 2.9 % of area".

Hold was +0.099 ns (``func``) and +0.061 ns (``shift``) at the fast
corner. Core insertion delay on the flow's extraction was 2.298 ns at the
slow corner (2.0: 2.440), skew 0.275 ns.

r32: ECO with a price on period
-------------------------------

r31 with ``set_opt_config -area_per_period 20`` ahead of the ECO's setup
repair (from the repair's own message), and the spare cells' sites
legalized right after they are put back. The routed design read -0.116
ns; the ECO resized 18 cells and stopped at -0.070 ns ("1 % of the period
is worth 17.9 % of area ... more seldom pays"). The skew against the
path is the cause, not the cells.

r33: load conditions dropped
----------------------------

Each gated block whose gate enable equals its load condition loads at
every edge of its gated clock, so synthesis builds no hold logic for it.
In this first form the blocks whose gates are held open in reset lost
theirs too; the equivalence proof against release 2.0 then failed on
them, because the gate is also open at the edge where the reset is
released, and the final RTL keeps their conditions (70 of the 78 blocks
lose theirs). r33 was built on the first form, with the tree allowed 0.2
ns of skew on purpose (``-useful_skew 0.2``).

- Utilization 52.6% (cells 1,629,790 µm²).
- The tree builder found no skew left to spend ("no tree with skew on
  purpose kept to its limit of 400 ps"), and a bound of 0.5 ns with 0.3
  ns to spend gave the same message (tree step only, stopped there). The
  option was taken out again.
- Setup -0.244 ns (``func``) on the same path, launch at 2.284 ns and
  capture at 2.018 ns; ``shift`` -0.001 ns. Hold +0.113 / +0.056 ns.
- The floorplan check found chain 6 ending on ``u_core_regs.code[114]``,
  whose data now comes straight from ``u_ahb_regs.cfg_data``; the stitch
  now treats such a register as a first stage (commit 2bfa014).

A balance of whole gated branches against the ungated flip-flops' median,
at the tree step and again on the ECO's extraction, found the arithmetic
branch on average within half a buffer of the median, since only its
boundary registers are early, and was taken out.

r35: capture clocks delayed in the ECO
--------------------------------------

On r33's routed design the ECO put 41 delay buffers in front of the clock
pins of the 39 registers that missed setup, where the paths they launch
had the slack (``flow/capture_delay.tcl``), and its repair then reached
+0.002 ns on its estimates. The final report read setup +0.017 ns in both
modes at the slow corner, hold +0.094 ns (``func``) and +0.056 ns
(``shift``) at the fast corner: met, but below release 2.0's +0.049 and
+0.058 ns.

r36: the final RTL
------------------

The clock-gate branch at commit 31e25fc with every flow change above: its
RTL and flow equal those of commit 493548a (the memory monitor, added
after, is not part of the layout). Its first build, whose ECO had no
capture delay, ended at +0.011 ns of setup in both modes. Built again
with the capture delay (24 registers missing setup, 16 delay buffers):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - release 2.0 (r29)
     - r36
   * - power, typical corner, workload (sign-off)
     - 158.51 mW
     - 134.16 mW
   * - setup, slow corner, ``func`` and ``shift``
     - +0.049 ns
     - +0.006 ns
   * - hold, fast corner, ``func`` / ``shift``
     - +0.091 / +0.058 ns
     - +0.095 / +0.052 ns
   * - utilization, floorplan check on the final DEF
     - 53.5%
     - 52.7%
   * - core insertion delay and skew, slow corner, flow's extraction
     - 2.440 ns, 0.200 ns (sign-off's 2.634)
     - 2.097 ns, 0.431 ns
   * - lane clocks' insertion delay, slow corner
     - 0.565 ns at most
     - 0.804 ns at most

``make fpcheck-final`` passed every item (chains, spares, revision pairs,
keep-out). ``signoff run --only power,slack,clocks,electrical,crossings,
structure`` on it::

  PASS  structure    7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 3 pins over; worst lane_clk0 9 (at most 8), lane_clk1 9 (at most 8)
  PASS  slack        36 of 36 items passed
  PASS  power        8 of 8 items passed

The fanout failure is the tree's: the tree builder left the eight entry
gates of a lane on its clock port's net beside the tree's root buffer,
nine loads against the library's limit of 8. The flow does not yet buffer
them. Not run on r36: the clocks check's verdict was not read before this
record, nor drc, lvs, equiv, rtl, gatesim, the hand-off views, scan flush
and the rest of the own checks.

r37: clock ports within the fanout limit
----------------------------------------

r36 with the clock gates on a clock port's net moved behind a buffer of
their own after the tree (``lane_clk0`` to ``lane_clk2``, FLW-0409), built
again from the tree step. The routed design read -0.157 ns; the ECO
delayed the clocks of 39 registers with 39 buffers, and the final report
read setup +0.039 ns in both modes at the slow corner, hold +0.100 ns
(``func``) and +0.053 ns (``shift``) at the fast corner. The floorplan
check passed every item at 52.8% utilization. On the flow's extraction at
the slow corner the core clock's insertion delay is 2.175 ns with 0.526
ns of skew (target 0.6), the lane clocks' 0.76 ns at most with 0.18 ns of
skew. ``signoff run --only electrical`` passed (19 of 19 items). Power,
slack and the other checks were not run on r37.
