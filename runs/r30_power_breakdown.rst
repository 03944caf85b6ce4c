r30: power of release 2.0 by group, and its core clock tree
=========================================================

Release 2.0's layout was built again from commit b96b9be (build-identical
to 31067ee) with ``make layout`` at 8 threads. Its worst paths are those
of r29 (setup ``func`` and ``shift`` +0.0491 ns at the slow corner, hold
``func`` +0.0910 and ``shift`` +0.0579 ns at the fast corner, the flow's
final report on sign-off's extraction). ``signoff run
signoff/hamburg_acq.toml --only power,ir --out build/signoff_power_20``
read 158.511 mW at the typical corner on the workload's activity
(r29: 158.508 mW).

Power by group
--------------

``make power-groups POWER_SIGNOFF=build/signoff_power_20`` divides that
figure with sign-off's own layout, typical parasitics, Liberty and
activity (``tests/power_groups.tcl``). A register's clock pin power is its
internal power in a second pass in which only the clock network toggles,
and register data is the rest of its power. Gates keep no unit name after
synthesis, so a gate counts to the unit of its output net's name, or of
the first register, macro or named net that it drives.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Group
     - mW
     - share
   * - ``core_clk`` register clock pins
     - 41.51
     - 26.2%
   * - ``core_clk`` tree buffers
     - 18.13
     - 11.4%
   * - ``core_clk`` clock gates (26)
     - 0.10
     - 0.1%
   * - lane clocks, register clock pins
     - 6.60
     - 4.2%
   * - lane clocks, tree buffers
     - 3.45
     - 2.2%
   * - ``hclk`` register clock pins
     - 2.42
     - 1.5%
   * - ``hclk`` tree buffers
     - 1.37
     - 0.9%
   * - **clock network**
     - **73.58**
     - **46.4%**
   * - accumulator SRAMs (8 × 6.59)
     - 52.76
     - 33.3%
   * - factor memory (``u_nsu.u_memory``)
     - 4.13
     - 2.6%
   * - code store (``u_correlator.u_store``)
     - 0.59
     - 0.4%
   * - **SRAMs**
     - **57.48**
     - **36.3%**
   * - register data
     - 5.23
     - 3.3%
   * - logic, null-steering unit
     - 11.53
     - 7.3%
   * - logic, correlator and peak detector
     - 4.24
     - 2.7%
   * - logic, accumulator
     - 3.11
     - 2.0%
   * - logic, beamformer
     - 1.54
     - 1.0%
   * - logic, lane receivers and alignment
     - 1.65
     - 1.0%
   * - logic, register blocks and ports
     - 0.13
     - 0.1%
   * - **logic**
     - **22.20**
     - **14.0%**
   * - leakage, every cell
     - 0.02
     - 0.0%
   * - total
     - 158.51
     - 100%

Nearly half the power is the clock network, and 50.5 mW of it is the
clock pins of the 11,464 registers, about 4.5 µW each at 140 MHz. A
register's data costs a tenth of that. From sign-off's per-instance table
and activity, 3,463 registers toggle their output on fewer than 1% of
clock edges and take 15.5 mW; most of them load through an enable that is
rarely true:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 14

   * - Registers
     - bits
     - mW
     - Q toggles per edge
   * - lane buffer entries (``g_lane[*].u_lane_rx.entry``)
     - 1,088
     - 5.14
     - 0.031
   * - settings copy in the core (``u_core_regs.code`` and the rest)
     - 295
     - 1.8
     - 0.000
   * - status holding register (``u_core_regs.sts_hold``)
     - 206
     - 1.12
     - 0.000
   * - ``u_nsu.stage``
     - 320
     - 1.78
     - 0.006
   * - ``u_nsu.row_x_i``, ``row_x_q``, ``hand_x_i``, ``hand_x_q``
     - 512
     - 2.54
     - 0.013
   * - ``u_beamformer.word``, ``weight_i``, ``weight_q``
     - 384
     - 2.14
     - 0.011
   * - ``u_ahb_regs.cfg_data``, ``code``, ``weights`` (``hclk``)
     - 677
     - 2.01
     - 0.000
   * - ``u_core_regs.last_weights``, ``last_report``
     - 160
     - 0.86
     - 0.000
   * - solver weights, stores and sums (``u_nsu.u_solve``)
     - 408
     - 2.02
     - 0.002

The SRAMs' enables follow real accesses: the accumulator macros' read
ports are enabled on 87% of core cycles and their write ports on 88%, the
factor memory on 71% and the code store on 28%, each for a read or write
that the function needs. The workload keeps the accumulator busy, so its
52.8 mW stays. Leakage at the typical corner is negligible.

The core clock tree
-------------------

Release 1.2's layout was built again from its commit (fa343e9) in a build
folder of its own for comparison. ``tests/clock_levels.tcl`` walks the
core clock tree of each final DEF at the slow corner on the flow's
extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2
     - release 2.0
   * - tree cells (buffers and gates)
     - 1,589
     - 1,593
   * - levels of the sinks
     - 9 to 11
     - 12 to 15
   * - cells in levels 1 to 8
     - 218
     - 40
   * - latest sink (flow's extraction)
     - 1.817 ns
     - 2.440 ns
   * - tree builder's estimate of latency
     - 1.459 to 1.871 ns
     - 2.186 to 2.563 ns
   * - sign-off's core insertion delay
     - 1.988 ns
     - 2.634 ns

The cell count and sizes are alike (mostly ``sg13g2_buf_4`` and
``sg13g2_buf_8`` in the last two levels), but release 2.0's tree is four
levels deeper. Its top spreads slowly: levels 1 to 8 hold 1, 1, 1, 2, 4,
6, 10 and 15 cells, against 1, 1, 3, 6, 14, 22, 52 and 119 in release
1.2. The latest branch in both ends in the null-steering unit's gated
clock (``u_nsu.u_boundary`` and ``u_nsu.u_solve`` registers), which sits
behind six buffers and the gate in 2.0 against three in 1.2, several of
them driving a single load::

  stage cell                           kind            fanout arrival_ns
  1     clkbuf_0_core_clk              sg13g2_buf_16        1     0.194
  2     clkbuf_1_0_0_core_clk          sg13g2_buf_8         1     0.399
  3     clkbuf_2_0_0_core_clk          sg13g2_buf_8         2     0.666
  4     clkbuf_3_0_0_core_clk          sg13g2_buf_16        2     0.874
  5     clkbuf_4_1_0_core_clk          sg13g2_buf_8         1     1.034
  6     clkbuf_5_2__f_core_clk         sg13g2_buf_4         1     1.221
  7     clkbuf_leaf_0_core_clk         sg13g2_buf_16        4     1.405
  8     u_nsu.u_clock_gate.u_cell      sg13g2_slgcp_1       1     1.651
  9     clkbuf_0__000659_              sg13g2_buf_16        5     1.868
  ...
  12    clkbuf_leaf_153__000659_       sg13g2_buf_8         8     2.439

The tree stage was run again on copies of the placed databases (flow
variants, CTS step alone, 4 threads), with the tree builder's estimate
of the core clock's latency:

.. list-table::
   :header-rows: 1
   :widths: 58 22 20

   * - Placed database
     - latency (ns)
     - path depth
   * - 2.0 as built
     - 2.186 to 2.563
     - 11 to 14
   * - 2.0, the platform's wire values in place of the corner estimates
     - 2.178 to 2.581
     - 11 to 14
   * - 1.2, with 2.0's corner estimates
     - 1.459 to 1.871
     - 7 to 10
   * - 2.0 without the spare cells
     - 1.627 to 2.024
     - 9 to 12
   * - 2.0 without the 98 spare flip-flops
     - 1.744 to 2.128
     - 11 to 14
   * - 2.0, spare flip-flops' clock pins left open
     - 2.186 to 2.563
     - 11 to 14
   * - 2.0, spare flip-flops replaced by placement blockages of their outline
     - 2.178 to 2.581
     - 11 to 14

So the wire estimates are not the cause, and neither are the spare
flip-flops as registers: the tree is as deep with blockages in their
place or with their clock pins open. The space that the spare cells take
is. They are placed and fixed in 88 groups before the tree, and without
them the tree builder's estimate is 0.54 ns earlier. The 0.15 ns that
remains against release 1.2 comes with the placement. The tree builder's
message on skew on purpose (balanced, or none because hold at a gate or a
port can't be checked) changes with the flip-flops but does not follow
the depth.

Power of the deeper tree: release 2.0's core tree has four more cells
than release 1.2's, so the depth costs latency, not power.

What was not done
-----------------

The split of register power into clock pin and data comes from a second
pass with data activity set to zero, so a register's internal power that
depends on both is counted as data. Logic is placed in a unit by names,
not by hierarchy, which synthesis flattened. Release 1.2's tree was read
on the flow's extraction, not sign-off's. Power of the tree experiments
was not measured; they stopped after the tree step.
