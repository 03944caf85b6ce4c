Design review
=============

The plan was reviewed twice against the requirements, and every finding was
shown with a failing case. Findings 1 to 10 come from the first review and
11 to 16 from the review of the revised plan. Finding 17 was found in the
status behaviour of the frozen RTL, and finding 14 was fixed again there.
Findings 18 and 19 come from sign-off's mutants check on release 1.0 (runs
r04, r13, r14 and r16). All fixes are part of *Hamburg-ACQ specification* or
*Hamburg-ACQ interface*. Testbench runs are named by their ``+test``
name.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The search held markers without limit. With one lane 2 words ahead,
       the other lanes overwrote their held markers while it waited for its
       next marker, and the occupancy wrapped.
     - serious
     - A marker is held for at most 5 core cycles, or until a holding lane
       reaches an occupancy of 6, then every held marker is discarded and
       the search waits for the next symbol.
     - ``search``
   * - 2
     - The buffer depth budget left out the lane phase. At 3 words of skew
       the earliest word waited 57 ns and filled all 8 entries.
     - serious
     - Budget stated with the phase term, pointer path held to 1 ns, no
       register between the write pointer and the pop.
     - ``phases``; the Gray bus report on the routed design at both
       corners (run r14: spread at most 0.565 ns, delay at most 0.896 ns)
   * - 3
     - At 24 and 25 lag units the 508 lags ended at 2,100 and 2,101 cycles,
       with nothing left for the pipelines. The first symbol of the next
       window had been counted as free read cycles, but it ends before the
       weights are ready.
     - serious
     - Pass 0 takes each beamformed word as it is written, later passes
       start their units one word apart, and the first-symbol claim is
       dropped.
     - ``workload`` (``lag_cycles``), simulations at 24 and 32 units kept
       with the run records
   * - 4
     - A reset on one side of the toggle handshake made a false edge after
       an odd number of transfers, and the core loaded defaults.
     - serious
     - Level request and acknowledge. The core requests a full copy after
       its own reset.
     - ``handshake``, ``hclk_reset``, ``reset_min``
   * - 5
     - A lane reset cleared the Gray write pointer asynchronously, which
       could be captured as a wrong count: a word popped twice or a false
       overrun.
     - serious
     - A lane reset leaves the pointer. The core treats the lane as empty
       and takes the synchronized pointer as its read pointer.
     - ``gray``
   * - 6
     - The factor started from unreset SRAM. Weights and reports stayed
       unknown in simulation, and old contents persisted in silicon.
     - serious
     - After a core reset the unit writes δ·I into the factor and empties
       its queue before the first snapshot.
     - ``core_reset``, and every bench run in the four-state simulator
       with unknown SRAM contents, which fails with the start skipped
   * - 7
     - Followpins and the via stacks of the TopMetal1 straps were drawn
       inside the keep-out.
     - serious
     - No rows in the keep-out, and no followpin, Metal5 strap or via below
       TopMetal1 there.
     - floorplan check on the placed and the routed design (run r15), seen
       to fail on a planted Metal1 shape and a planted cell in the keep-out
   * - 8
     - Snapshots can be 15 words apart, not 16. The mean spacing and the
       queue drain time were wrong.
     - minor
     - Every snapshot passes through the queue. Spacing 17.81 cycles and
       drain 1,575 cycles corrected.
     - ``workload`` (queue never overflows, ``QUEUE`` peak recorded)
   * - 9
     - The output macro on the correlator's gated clock lost the
       beamformer's writes while the correlator was idle.
     - minor
     - The macro and the beamformer's write port stay on the free-running
       core clock.
     - ``workload``, ``jammer`` (every window's report checked against the
       model)
   * - 10
     - Utilization was counted over the core less the keep-out, unlike
       sign-off.
     - minor
     - Counted as sign-off counts it, on the routed design. The outline is
       set from it at RTL freeze.
     - floorplan check on the routed design, equal to sign-off's
       utilisation_pct (53.0% in run r14)
   * - 11
     - The snapshot x was rotated into R instead of x\ :sup:`H`. The
       weights then doubled a jammer with 90 degrees between antennas.
     - serious
     - The conjugated snapshot is rotated in, and the beamformer applies
       conj(w\ :sub:`a`).
     - ``jammer``
   * - 12
     - An hclk reset during a configuration transfer left a mix of old and
       default settings in the core.
     - serious
     - Holding registers without reset, loaded one cycle before the request
       rises and only while request and acknowledge are both low, in both
       directions. A transfer in flight may complete.
     - ``reset_min``, ``hclk_reset``, ``handshake``
   * - 13
     - A loss of lock inside a window had no defined effect on the units.
     - serious
     - Every unit abandons the open window, counts restart at the next lock
       in the same half, and a finished window completes.
     - ``lane_reset``, ``search``
   * - 14
     - Overrun flagged above an occupancy of 8 missed overruns of one or two
       words, because the synchronized pointer lags the write. The level of
       7 that replaced it counted gaps a few nanoseconds before any word was
       lost.
     - serious
     - Each entry stores the lap bit of the write pointer. While locked, a
       head whose lap bit differs from the read pointer's, or a
       synchronized occupancy of 9 or more, is a loss and is counted once.
       An overwrite inside the aperture of the core's read of that entry is
       not counted (*Hamburg-ACQ specification*, section *Overrun*).
     - ``overrun`` (gaps of 1 to 8 words on every lane at 0 to 3.95 words
       of skew, with the buffer monitor in the project's builds)
   * - 15
     - The factor was set to δ·I before the programmed ``DELTA`` reached the
       core.
     - minor
     - After a core reset the full configuration copy completes first, then
       δ·I is written, then snapshots are taken.
     - ``core_reset`` with a non-default ``DELTA``
   * - 16
     - Capture between clock domains is timed in no mode, so a capture
       pulse on all clocks at once can fail on silicon.
     - minor
     - None in the block, which cannot order the test clocks. The chip level
       pulses one clock domain at a time in capture (*Hamburg-ACQ
       integration notes*, section *Scan capture*).
     - none in the block
   * - 17
     - A core reset returned the counts to 0, and the hclk side flagged any
       change of the copied counts, so a core reset alone set ``DETECT`` and
       ``OVERRUN``.
     - minor
     - Each status transfer carries one event bit for reports and one for
       overruns, which only events set. A core reset clears them with the
       counts (*Hamburg-ACQ interface*, section *Event flags*).
     - ``core_reset`` (``STATUS`` read in every hclk cycle after a minimum
       core reset)
   * - 18
     - Sign-off's mutants check could not run: its netlist wrote the five
       variable field writes of the RTL (``inverse_y1`` and ``inverse_z``
       in the null-steering unit, ``out_data`` in the beamformer) as reads
       at a negative base, which its simulator took wrongly, so every run
       failed with no mutant on.
     - serious
     - Each is a decoded write, one field per enable, in release 1.1. The
       RTL is proved equal, register by register, to release 1.0's.
     - the mutants check (runs every run with no mutant on, r14);
       ``make rtl-equivalence`` and its planted fault
   * - 19
     - Once the check ran, the bench caught 22 of 30 mutants over all
       modules. Every run had its peak at lag 137, so 23 of the 24 lag
       units never held a peak and no lag phase but 1 held one; no run used ``test_mode`` in traffic or
       timed the status after an hclk reset; and the clock gates' idle
       behaviour and the aligned-word loads were seen by no check.
     - serious
     - ``registers`` rotates ``CODE`` so that the peak falls into every lag
       unit in the first and in a later pass (small peaks in the later
       pass, so that an offset of the sums shows), moves the samples of
       72 windows by 1 to 3 so that the peak falls on lag phases 0, 3 and
       2 in a later pass of every lag unit, and checks a window with
       ``test_mode`` high; ``hclk_reset`` reads ``STATUS`` in the ten
       address phases after ``hresetn``. The gate monitor of the project's
       builds checks the clock gate rules and the aligned-word loads. These
       raised the check to 25 of 30 against 26 (runs/r14 and r16); finding
       20 gives the 26th.
     - ``registers``, ``hclk_reset``; ``make monitor-faults``; the mutants
       check
   * - 20
     - The settings and status transfers ran only at the clocks' own
       periods, ``hclk`` at half the rate of ``core_clk``, and the
       specification did not say at which ratios they hold. At that ratio a
       settings transfer started while the synchronized acknowledge is still
       high (survivor 10 of the mutants check) is still taken by the core;
       with ``core_clk`` slower than ``hclk``, as at bring-up before the
       synthesizer locks, the core misses the short request and the last
       written setting is lost.
     - serious
     - The design was right: the start waits for the synchronized
       acknowledge. The specification now states that both transfers hold
       at any ratio, with ``hclk`` up to 70 MHz, ``core_clk`` up to 140 MHz
       and slower only while ``acquire`` is low (*Clock-domain crossings*),
       and the integration notes give the bring-up order. ``handshake``
       runs nine ratio episodes: ``core_clk`` at 26 and 10 MHz against
       ``hclk`` at 70 MHz and ``hclk`` at 17.5 MHz against ``core_clk`` at
       140 MHz, with back-to-back settings and a last ``SHIFT`` that lands
       in a transfer in flight. Survivor 10 applied by hand fails five of
       the seven slow-core episodes at seed 1; the mutants check catches 26
       of 30 and 17 of 20 (run r18).
     - ``handshake``; the mutants check

ECO 1
-----

The plan of ECO 1 (*Hamburg-ACQ specification*, section *Revision 2 and ECO
1*) was reviewed by a reviewer who had no part in it and got only the plan,
whose section *Function* restates the change; the text of the change itself
was not part of that review. The plan above is the fixed one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A lane writes its head entry 3 ns before the core edge that checks
       it. The lap bit reaches ``u_align.overrun`` and ``overrun_lanes`` by
       different gates, so the count can go up with ``lost_lanes`` at 0.
       If ``lost_lanes`` took ``overrun_lanes`` alone, a bit could also be
       set with no count.
     - serious
     - ``lost_lanes`` takes ``overrun_lanes`` only in a cycle in which
       ``u_align.overrun`` is set and the count is below 0xFFFF, so no bit
       is set without a count. The count without a bit lies in the window
       that *Overrun* already leaves uncounted, and the specification now
       states it. No test can aim at the window.
     - sign-off ``equiv`` and ``rtl``; listed as open
   * - E2
     - A new cell legalized into fill sites under the Metal2 wires of an
       untouched net has pins that the router can reach only by moving
       that net.
     - serious
     - The router repairs such places by moving the neighbours' wires,
       which sign-off counts in ``nets_rerouted``. The detailed route ends
       with no violation and no antenna violation.
     - sign-off ``drc``, ``lvs``, ``antenna``, ``routing``
   * - E3
     - The plan did not connect the new flip-flops' scan enable, did not
       time the new scan path into the existing register, could load a
       synchronizer's first stage and left the order of several insertions
       ahead of one register open.
     - serious
     - The scan enable joins the nearest enable net below the fanout of 8.
       Insertions are made one after the other on the chain as it stands.
       First stages and registers fed by them are not used. A new scan path
       between two clock leaves gets a delay cell where its hold slack is
       below 0.15 ns.
     - ``make eco1-scan-flush``; sign-off ``slack`` in ``shift``
   * - E4
     - Clock and reset nets chosen by distance alone could be a gated
       branch or a lane reset.
     - medium
     - The nets are found by function with the same proof as the taps, so
       only the domain's ungated tree and its own reset qualify.
     - sign-off ``equiv`` and ``rtl`` (clocks and resets), ``gatesim``
   * - E5
     - A tapped net or a tie cell at 8 loads would reach 9.
     - medium
     - The ECO stage stops on any touched net above 8 sinks. The tie nets
       and the enable, reset and clock nets are chosen below the limit.
     - sign-off ``electrical``
   * - E6
     - A tapped net with a long new wire slows the paths of release 1.2,
       whose cells cannot be repaired. The first pass of the ECO stage
       showed it: lane 3's lap bit path to ``u_align.g_pointer[3]`` fell
       from +0.24 to -0.25 ns against the 3.5 ns bound.
     - serious
     - A tapped net whose new load stands more than 30 µm from its driver
       feeds that load through a buffer beside the driver, and a tap takes
       the strongest of the nets that compute its function. Long new nets
       get larger drivers or buffers of their own: without them, lane 0's
       new chain missed the 3.5 ns bound by 1.71 ns at sign-off. The flow
       then read +0.20 ns on the lane crossings.
     - sign-off ``slack``; the goal of 20 ps against release 1.2
   * - E7
     - The plan timed the lap bits into ``overrun_lanes`` as ``core_clk``
       paths, and named the crossing entries by register where the
       constraints go by clock pair.
     - medium
     - The table now gives the lane crossing's 3.5 ns bound, and the text
       says that the constraints go by clock pair and the crossing entry by
       the holding register's bus.
     - sign-off ``crossings``, ``exceptions``, ``slack``
   * - E8
     - Random simulation of the patch hits ``lost`` = 0xFFFF in about 6% of
       runs of 4,096 values, so a wrong saturation term could pass it.
     - medium
     - The simulation is a first check only. Every tapped net is proved
       over all values of its inputs, the copied cells are the
       resynthesized netlist's own, and sign-off proves the final netlist
       against the resynthesized netlist and the patched RTL. No bench run
       reaches the saturated count.
     - sign-off ``equiv`` and ``rtl``; listed as open
   * - E9
     - A core reset in the cycles after a status request rose clears the
       request while the hclk side still copies it, and the core may load
       the next transfer during that copy.
     - medium
     - Not a fault of revision 2, which adds four bits to the same
       transfer. With ``hclk`` at its own period the last copy comes at
       most 43 ns after the request, and the core's first load after a
       minimum reset and its two-flop reset synchronizer comes at least
       53 ns after it. With ``hclk`` below about 23 MHz, which the
       clock-ratio statement allows while ``acquire`` is low, a copy can
       meet that load. The handshake was frozen for revision 2; release 2.2
       mends it (finding F3).
     - ``make unit-regs`` from release 2.2
   * - E10
     - The tap table gave no net names and the order in which new cells
       are placed was not defined.
     - minor
     - The run record names every tapped net, and the section *Layout*
       gives the order: flip-flops, their clock leaves, gates, buffers.
     - run record r20

Faults of ECO 1 found on its layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These were not findings of the review: the project's own clock check and
sign-off's slack reports showed them on the layout of the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The stage took a net whose only sink was the code register's clock
       gate for a clock leaf with room, and hung seven new flip-flops on
       it. They were clocked 0.6 ns before the other core registers at the
       slow corner: core skew 0.839 ns against 0.6 ns (run r21).
     - serious
     - A leaf is now a net driven by a clock buffer whose sinks are all
       flip-flops' clock pins (*Hamburg-ACQ specification*, section
       *Revision 2 and ECO 1*, *Layout*). Core skew 0.251 / 0.122 ns, as
       release 1.2 (run r22).
     - ``make eco1-timing-checks``
   * - L2
     - Each tap loads a net of release 1.2. On lane 2's lap-bit
       ``sg13g2_xnor2_1`` one more input slowed release 1.2's own lane
       crossing by 40 ps: ``shift`` setup +0.171 ns against the ECO's goal
       of 0.191 ns (runs r20, r21).
     - medium
     - A tapped gate of the smallest size with two or more inputs is
       copied onto its own input nets, and the copy takes the new loads.
       ``shift`` setup +0.198 ns (run r22), with 15 copies and 114 cells
       in all against the bound of 118.
     - sign-off's ``goals``
   * - L3
     - The read of ``ahb_hrdata[19]`` (and ``[18:16]``, ``[1:0]``) passes one
       gate more than in release 1.2, so the hclk path group's worst setup
       slack is 0.340 ns lower at the slow corner.
     - minor
     - None within the ECO: the read bits are mended after release 1.2's
       read mux, whose cells may not change, and one gate in series costs
       at least about 0.2 ns at the slow corner. The output budget holds
       with 0.93 ns. Listed in ``signoff/pending`` as a missed ECO target.
     - sign-off's ``slack``; run record r22

Release 2.0
-----------

The plan of release 2.0 (revision 3 with its revision tie cells, the spare
cells, the metal-only trial, the port buffers, the per-corner estimates
and the reports on sign-off's extraction) was reviewed by a reviewer who
had no part in it, on the working trees and their first layouts. The
fixes are in the plan above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The layout with the per-corner estimates fails sign-off's slack
       check: setup -0.072 ns in ``func`` and -0.045 ns in ``shift`` at the
       slow corner (run r23).
     - serious
     - The slow estimates take the platform's values as they are, the
       fast ones scale them by 0.88 / 1.12, and repairs keep 0.05 ns of
       setup in hand instead of 0.2 ns. Setup +0.064 ns (``func``) and
       +0.120 ns (``shift``), hold +0.058 ns on sign-off's extraction (run
       r26). The reading of r23 that these values come within 20 ps of
       sign-off at global routing was made with both corners loaded, which
       add wire capacitance to each net; with the slow corner alone they
       read the worst path about 0.1 ns better than sign-off (run r27).
     - the flow's final report on sign-off's extraction; sign-off's
       ``slack``
   * - R2
     - The revision pairs and the port buffers both need the one hook
       ahead of the placement's resize step, so a merge that keeps one
       line drops the other script without a failing check.
     - serious
     - The port buffers keep that hook, and the revision pairs run after
       detailed placement (``POST_DETAIL_PLACE_TCL``).
     - ``make fpcheck``, item ``revision_pairs``
   * - R3
     - The open revision tie cells stood 4 to 18 µm from the cells in use,
       three of them in another row, because detailed placement and later
       legalization moved them (first layout of revision 3).
     - medium
     - The open cell abuts the one in use after detailed placement, both
       are set firm, and the cells around them are legalized again. The
       floorplan check fails when a pair is apart.
     - ``make fpcheck``, ``fpcheck-final``; ``make fpcheck-fault`` with a
       pair moved a row up
   * - R4
     - The spares took 1.41% of the cell area and the layout 53.8% of the
       core, and the floorplan check passed it, since it allowed a whole
       point.
     - medium
     - The check allows half a point, and a gate group holds one
       flip-flop (1.0% of the cell area). Utilization was still 54.1%
       (run r26); with global routing's repair on the slow corner alone
       and power recovery after it, 53.5% (runs r28, r29).
     - ``make fpcheck-final``
   * - R5
     - The stock detailed placement step and the project's placed reports
       read the platform's layer values, not the per-corner estimates.
     - minor
     - None. The slow estimates now equal the platform's layer values, so
       only the via resistances differ there, and no repair runs in those
       steps.
     - none
   * - R6
     - The metal-only trial's frozen check did not hold the upper layers,
       so a change that reached Metal4 or Metal5 would pass, and its
       recorded run had no DRC or LVS.
     - medium
     - ``[frozen]`` holds Metal4 to TopMetal2 with their vias. DRC and
       LVS of the trial are not run yet (README, open items).
     - ``make rev4-signoff``
   * - R7
     - The spec calls the spares fixed, while the stage sets them firm in
       the database (the DEF writes FIXED).
     - minor
     - The wording follows the database: firm, written as FIXED.
     - ``make fpcheck``, spare items

Release 2.1
-----------

The power plan of release 2.1 (*Hamburg-ACQ specification*, section *Power
target*) was read against the requirements and the specification in one
round, before the first layout of its changes. Runs r31 to r33 are the
layouts that followed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The saving was derived from registers whose outputs rarely change,
       not from how often they load. Lane entries load on one lane word in
       eight, the status copies at every status transfer, and 78 gates draw
       clock power of their own.
     - serious
     - The saving is measured, not estimated: 26.2 mW less in run r31,
       with every gate's clock power included.
     - sign-off's ``power`` and ``goals``; ``make power-groups``
   * - P2
     - The solver's gates sit behind the null-steering unit's arithmetic
       gate, on the branch that was the latest of the core tree.
     - medium
     - Kept: the solver's registers load in few of the cycles in which
       the arithmetic clock runs. The tree's depth and insertion delay are
       measured on each layout.
     - ``make clock-check``, ``make clock-levels``
   * - P3
     - A core insertion delay of 2.0 ns is not supported by the tree
       experiments, which gave 2.02 ns in the tree builder's estimate
       without the spare cells.
     - medium
     - The cause is stated with figures (run r30), and the insertion delay
       is reported as measured (README, open items).
     - ``make clock-check``
   * - P4
     - Spare cells taken out for the tree step came back on top of what the
       tree placed there, and timing repair and the macro clock balancing
       then ran on an overlapping placement.
     - serious
     - The sites are legalized right after the spares are put back, before
       the macro clocks are balanced. The specification's *Spare cells*
       states the step.
     - ``make fpcheck-final`` (spare items), ``make rev4-signoff``
   * - P5
     - Utilization had 0.003 points of margin, and gates, tree buffers and
       the kept hold logic would add area.
     - serious
     - Seen in run r31 (54.1%). A gated register whose gate enable equals
       its load condition loads at every edge of its gated clock, so its
       hold logic goes (run r33).
     - ``make fpcheck``, ``make fpcheck-final``
   * - P6
     - A load condition kept inside a gated block repeats the gate's enable,
       so a mutant of either copy is masked, and equivalence with release
       2.0 was not stated.
     - serious
     - The repeated conditions are dropped where the enable equals the
       condition (P5). ``make rtl-equivalence-2-0`` proves the RTL equal to
       release 2.0's register by register, each gate taken as the enable
       of its registers, and fails on a planted gate fault.
     - ``make rtl-equivalence-2-0``, ``-fault``; sign-off's ``mutants``
   * - P7
     - The locked gate monitor watches only the existing gates.
     - serious
     - A clock gate monitor of the project's own watches every new gate at
       each edge of its source clock.
     - ``make bench``, ``make monitor-faults``
   * - P8
     - Gates on crossing registers must follow their transfer rules
       exactly, and lane entries launch from a gated clock.
     - medium
     - The ``cfg_data`` transfer gate opens on ``cfg_start`` alone and the
       status holding register's on ``sts_start`` alone. The lane crossing's
       3.5 ns bound is timed from the gated entry clocks.
     - ``handshake``, ``hclk_reset``, ``reset_min``, ``gray``; sign-off's
       ``crossings`` and ``slack``
   * - P9
     - An enable reaches a gate whose clock pin is earlier than its
       registers', so it has less time than a register path.
     - medium
     - None in the plan: sign-off times every gate's setup and hold check.
     - sign-off's ``slack``
   * - P10
     - After the change most registers near a spare flip-flop group are
       gated, and no spare clock gate exists.
     - minor
     - None. A metal fix of a gated register also changes its gate's
       enable with spare gates.
     - none
   * - P11
     - Several sections of the specification did not yet describe the new
       gates, the spare cells' step or the equivalence base.
     - minor
     - *Clocks and modes*, *Spare cells*, *Verification* and *RTL freeze*
       are updated.
     - none
   * - P12
     - The lane and ``hclk`` trees change, so the hand-off timing views and
       the integration notes change.
     - medium
     - The Liberty views are compared with releases 2.0 and 1.2 in
       *Hamburg-ACQ integration notes*.
     - ``make handoff``, ``make handoff-checks``
   * - P13
     - No second measure was measured, and the null-steering unit's logic
       (11.5 mW) was not split.
     - minor
     - None: the gates alone passed the target in run r31.
     - sign-off's ``goals``

Two faults were found after that round by the release's own sign-off
runs, not by a review:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P14
     - Arrays of registers with a clock gate for each element (the lanes'
       buffer entries, the null-steering unit's staging, rows and hand-over
       registers) read as memories with several write clocks, which
       Yosys's memory mapping leaves whole: sign-off's rtl check failed to
       read the RTL, and its mutants check could not try its survivors for
       equivalence (run r38).
     - serious
     - Each array is read through a copy of the whole array, which no
       reader takes for a memory; the synthesized netlist is unchanged
       (runs r39, r40).
     - sign-off's ``rtl`` and ``mutants``; ``make rtl-equivalence-2-0``
   * - P15
     - The flow repairs hold on the functional constraints, in which the
       lane words come 1.2 ns after their clock at the pins; in shift mode
       they come at the lane clock's mean arrival, so nothing repaired
       those paths, and a lane whose capture registers are clocked late
       had +0.0525 ns (run r37, below release 2.0's +0.058 ns). The timing
       ECO also stopped at its setup margin and lost 11 ps in rerouting.
     - medium
     - The ECO adds shift mode's lower bound on the lane words beside the
       functional ones for its hold repair, and keeps 0.08 ns of setup and
       0.07 ns of hold in hand (commit e6205fd).
     - sign-off's ``slack``; the flow's final report

Release 2.2
-----------

Release 2.2 mends three faults of release 2.1 and one more of the same
cause. The changed plan (the beamformer's start rule, the lane reset's path
into the lane and the core, and the settings and status handshakes across
the resets) was reviewed twice by reviewers who had no part in it, against
the requirements and the specification; findings F5 and F6 come from those
rounds. The other units that act on the order of window events (the
accumulator, the null-steering unit, the correlator and the peak detector)
were checked against the window timeline for the same full-rate
assumption: a pause only delays their steps, and the beamformer still
starts no earlier than the window's ``window_done``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - Every lane pauses for 106 words or more after word 112 of symbol 15,
       so the window's weights come before its ``window_done``. The
       beamformer dropped them, the window waited for the next window's
       weights and was replaced by it: no report for it and every later
       window numbered one low.
     - serious
     - The beamformer starts on a finished window once both its
       ``window_done`` and its weights have come, in either order, holds
       weights that come first, and drops them when the window is
       abandoned before its last word.
     - ``make unit-beamformer``, ``make unit-pause`` and their planted
       faults
   * - F2
     - The core's copy of a lane reset came from a reset synchronizer,
       whose output asserts between core edges, and the alignment used it
       as data. A lane reset could reach ``locked`` before a core edge and
       ``window_open`` and ``abandon`` after it, and the next lock then
       continued the old word index and completed a misaligned window.
     - serious
     - The core samples the lane reset through a two-flop synchronizer
       cleared by the core reset. Sign-off's crossing configuration lists
       the lane resets as synchronized data, so a reset synchronizer there
       fails its crossings check.
     - sign-off's ``crossings`` (fails on release 2.1's lane reset paths,
       run r41)
   * - F3
     - A core reset in the cycles after ``sts_req`` rose withdrew the
       request while the hclk side still held it in its synchronizer. At
       ``hclk`` below about 23 MHz the hclk side copied up to two hclk
       periods after the assertion, while the core loaded its next status
       from about 53 ns after the request (finding E9).
     - medium
     - After a core reset the core loads no status until the hclk side's
       ready flag, which the core reset clears and which rises four hclk
       edges after its release, has been synchronized into ``core_clk``.
     - ``make unit-regs`` (status sweep at 20 and 17.5 MHz) and
       ``make unit-regs-status-fault``
   * - F4
     - The same cause in the settings transfer: ``hresetn`` cleared
       ``cfg_req`` and its acknowledge synchronizer, and at a slow
       ``core_clk`` the core could still copy on the withdrawn request when
       the hclk side loaded its next transfer after the release.
     - medium
     - ``cfg_req`` and the acknowledge synchronizer are cleared by the core
       reset's hclk copy, not by ``hresetn``, so a transfer in flight at
       ``hresetn`` completes before the next load.
     - ``make unit-regs`` (settings sweep at 10 and 17 MHz) and
       ``make unit-regs-settings-fault``
   * - F5
     - The ready flag of F3 delays the first status load after a core
       reset past the first settings copy, so the first transfer could show
       ``CONFIGURED`` at 1, against *Hamburg-ACQ interface*, section *Event
       flags*.
     - medium
     - After a core reset the core takes its first settings copy only after
       its first status load.
     - ``make unit-regs`` and ``make unit-regs-first-status-fault``
   * - F6
     - With the core's copy of a lane reset synchronized, a lane reset
       asserted just before a lane edge that writes could cut the write
       short through the asynchronous clear of the capture, and the
       written entry's pointer could reach the core a cycle before the
       reset's copy, so a mixed word could be popped.
     - medium
     - The lane also samples its reset through a two-flop synchronizer and
       stops the capture synchronously, so every write is whole. The
       core's copy is released four core cycles later, so that the lane's
       last write, up to four lane cycles after the assertion, is absorbed
       at the minimum length.
     - ``lane_reset`` and ``reset_min``; sign-off's ``crossings``
