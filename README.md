# Hamburg-ACQ

Hamburg-ACQ is the four-antenna spatial-null preamble acquisition block of a
UWB HRP anchor radio. Four ADC lanes deliver 4 x 499.2 Msps of 4-bit complex
samples on their own forwarded clocks. The block aligns the lanes on the
symbol marker, sums each antenna's samples by phase over 16-symbol windows,
steers a null onto interference with power-inversion weights from a
square-root covariance updated by Givens rotations, beamforms the window and
correlates it against the 127-chip preamble code at all 508 lags. A
detection report goes to the PHY controller; settings and readback use
AHB-Lite. It is hardened flat on IHP SG13G2 at a 140 MHz core clock with ten
SRAM macros.

![Layout of release 2.2](doc/images/layout_2_2.png)

The picture is release 2.2's final design, drawn from the final DEF of run
r43, which run r44 (a clean clone of commit a407c7b) built again byte for
byte. It is 1,600 pixels wide, written by `make spares-picture
SPARES_IMAGE_DEF=build/flow/final.def` and reduced to 16 colours:
accumulator macros in two columns of four in the south-west, the
null-steering unit's 64x64 and the correlator's 256x64 along the north edge
with their pins down, lanes on the south edge west of the 180 µm keep-out in
the south-east corner. The same picture with the spare groups outlined
(white: gate groups, yellow: flip-flop groups) is
[doc/images/spares_2_2.png](doc/images/spares_2_2.png); release 2.1's are
[doc/images/layout_2_1.png](doc/images/layout_2_1.png) and
[doc/images/spares_2_1.png](doc/images/spares_2_1.png).

**Status: release 2.2 is not signed off**, for one reason: the own
floorplan check misses its utilization target (52.49% against 53% within
half a point, run r44; listed in `signoff/pending`; see *Open items*).
Release 2.2 is built from commit a407c7b (`ID` 0x48410003, as in 2.0 and
2.1). From a clean clone into an empty folder with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS** (30 passed, run
r44), and `signoff run signoff/hamburg_acq.toml --release` on that build
gave **SIGNOFF PASS** (31 passed, record 18 of 18); every other own check
that `make signoff` runs passed.
Release 2.1 (commit 6f71a29, run r40) is signed off and stays buildable from
its commit; see *Building a release*.

## Release 2.2

Release 2.2 mends three faults of release 2.1 and a fourth of the same
cause, at the same registers, `ID`, pins and outline, laid out anew (design
review findings F1 to F6):

- A window whose lanes pause after its last snapshot is reported like any
  other: the beamformer starts once both the window's
  `window_done` and its weights have come, in either order, holds weights
  that come first and drops them when the window is abandoned before its
  last word (*Hamburg-ACQ specification*, section *Beamformer*).
- A lane reset is sampled by a two-flop synchronizer in its lane clock and
  in `core_clk`, so no register sees its assertion between edges; the core's
  copy is released four core cycles later, so that the lane's last write is
  absorbed at the minimum length (section *Resets*). Sign-off's crossing
  configuration lists the lane resets as synchronized data, and its
  crossings check fails on release 2.1's reset synchronizers there (run
  r42).
- After a core reset the core loads no status until the hclk side's ready
  flag, which the core reset clears through a new hclk copy, has reached
  `core_clk`, so no load meets a copy on the request that the reset
  withdrew at any `hclk`; its first settings copy waits for that first
  status load. `cfg_req` and its acknowledge synchronizer are cleared by the
  core reset's hclk copy instead of `hresetn`, so `hresetn` never withdraws
  a request that a slow `core_clk` may still copy (section *Clock-domain
  crossings*).

Each has a unit bench that fails on a planted copy of release 2.1's
behaviour: `make unit-beamformer`, `make unit-pause` (two blocks side by
side, one with every lane paused after word 112 of symbol 15) and the
status, settings, first-status and test-mode runs of `make unit-regs`
(runs/r41_release_2_2.rst). CI and `make signoff` run them. Release 2.1's
power work is in *Hamburg-ACQ release notes*, section *Release 2.1*, and in
runs/r31_clock_gates.rst and runs/r38_release_2_1.rst.

## Targets and results

Release 2.2's figures are from run r44 (commit a407c7b) and release 2.1's
from run r40 (commit 6f71a29, RTL 2121fa2), each built from a clean clone
into an empty folder with an empty build folder. Releases 1.2 and 2.0 have
their tables in *Hamburg-ACQ release notes* and the README of their
commits. "own" marks the project's own scripts, run by `make signoff` on
sign-off's extraction, the rest are `signoff`'s.

| Target | Specification | Release 2.1 (r40) | Release 2.2 (r44) |
|---|---|---|---|
| core clock, setup at 1.08 V 125 C, 5% OCV, extracted | 140 MHz (7.142 ns), 210 ps uncertainty | +0.079 ns (`func`, core_clk group, `u_nsu.read_data2[34]` to `u_nsu.u_boundary.product_high[0][12]`), +0.094 ns (`shift`, the lane crossing's bound) | +0.0715 ns (`func`, core_clk group, `u_nsu.high_shift[0]` to `u_nsu.u_boundary.product_high[0][20]`), +0.0791 ns (`shift`, the lane crossing's bound) |
| lane clocks, hclk | 124.8 MHz, 70 MHz | met (36 of 36); lane crossings +0.094 ns within their bound; hclk group +1.137 ns | met (36 of 36); lane crossings +0.079 ns within their bound; hclk group +1.196 ns |
| hold, fast and slow corners | 50 ps uncertainty | +0.111 ns (`shift`, `lane_word3[33]` to lane 3's `capture_valid`), +0.113 ns in `func` | +0.108 ns (`shift`, `lane_word3[13]` to lane 3's `capture_word[13]`), +0.109 ns in `func` |
| skew, own, slow / fast | core 0.6, lanes 0.5, hclk 0.8 ns | core 0.531 / 0.215, lanes 0.185 / 0.087, hclk 0.024 / 0.034 ns | core 0.511 / 0.193, lanes 0.193 / 0.090, hclk 0.037 / 0.030 ns |
| insertion delay, own | core 3.0, lanes 2.7 ns | core 2.324 (target of release 2.1: 2.0; the cause in *Open items*), lanes 0.834 ns at most | core 2.463 (release 2.1's target of 2.0 missed; see *Open items*), lanes 0.837 ns at most |
| Gray buses, own, both corners | spread < 1.0 ns, delay < 3.5 ns | spread 0.370 ns, delay 0.694 ns at most (lane 2, slow corner) | spread 0.359 ns, delay 0.689 ns at most (lane 1, slow corner) |
| crossings and asynchronous inputs | bounded at 3.5 ns | met (constrained, crossings) | met (constrained, crossings with the lane resets as synchronized data) |
| utilization, outline, own and sign-off | 53%, 1.2 : 1, fixed at RTL freeze | 52.8% with the spares, 0.3 points inside the half point (`make fpcheck-final`), the outline and pins of 1.2 (`make pins-final`) | **52.49%** with the spares, 0.51 points below the target (`make fpcheck-final`; listed in `signoff/pending`), the outline and pins of 1.2 (`make pins-final`) |
| keep-out, own | no cell, no shape below TopMetal1 | none (`make fpcheck-final`) | none (`make fpcheck-final`) |
| static IR drop | 2.5% a rail | 0.10% on VDD (1.19 mV), 0.09% on VSS (1.14 mV) | 0.089% on VDD (1.07 mV), 0.087% on VSS (1.05 mV) |
| DRC, LVS | clean | clean (same decks; 290,118 instances compared) | clean (same decks; 290,875 instances compared) |
| window deadline, bench workload | 508 lags within 2,100 core cycles | 1,950 cycles | 1,950 cycles; window 0 after a 400-cycle lane pause within 1,654 to 1,940 cycles in `make unit-pause` |
| lost samples, bench workload | 0 | 0 | 0 |
| 300-symbol run, random phases and skews to 3 words | no loss, every window aligned | 18 windows, 1 alignment, 0 lost, 0 overwritten, 0 duplicated at seed 7 (`make long-sim`, r40) | 18 windows, 1 alignment, 0 lost, 0 overwritten, 0 duplicated at seed 7 (`make long-sim`, r44) |
| size | about 87,000 cells and 1.65 mm² planned; at most 174,000 cells | 81,102 logic cells (sign-off's `size`), 85,148 synthesized (sign-off's record), 11,464 registers; 1.64 mm² of cells, spares included | 81,242 logic cells (sign-off's `size`), 84,967 synthesized (sign-off's record), 11,490 registers; 1.63 mm² of cells, spares included |
| correlator lag units | 24 | 24 | 24 |
| power, workload at the typical corner | no limit | 134.4 mW (goal 142.6 mW) | 133.7 mW (goal of release 2.1: 142.6 mW) |
| coverage | 90% of lines and branches | 99.3% of lines, 97.4% of branches | 99.3% of lines, 97.3% of branches |
| equivalence, RTL to final netlist | proved | sign-off's `equiv` and `rtl` pass (`rtl`: 1,872 of 37,520 compare points on random cycles, not proved); `make equivalence-final`: EQUIVALENT in both jobs, as in 2.0 | sign-off's `equiv` and `rtl` pass (`rtl`: 9,762 of 11,638 registers' next states proved, the rest on 64 random runs of 20,000 cycles); `make equivalence-final`: EQUIVALENT in both jobs, as in 2.1 |
| scan, own, routed netlist | 16 chains, single clock domain each | 16 of 16 flushed (`make scan-flush`, r40): chains of 854 (848 in chain 10) on core_clk, 314 on each lane clock, 820 on hclk; a cut chain fails | 16 of 16 flushed (`make scan-flush`, r44): chains of 856 (850 in chain 10) on core_clk, 314 on each lane clock, 824 on hclk; a cut chain fails |
| hand-off models, own | within 20 ps of flat timing | within 7.1 ps (slow) and 1.4 ps (fast), r40 | within 7.1 ps (slow) and 1.4 ps (fast), r44 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20; survivor 19 of the draw proved equivalent and replaced; the survivors of 2.0 | 26 of 30, 17 of 20; the survivors of 2.1 (*Open items*) |
| settings and status transfers at other clock ratios | any ratio, `hclk` up to 70 MHz, `core_clk` up to 140 MHz and slower only with acquisition off | the same `handshake` episodes, passed | the same `handshake` episodes, passed; `make unit-regs` adds `hclk` at 20 and 17.5 MHz and `core_clk` at 10 and 17 MHz with a reset of the sending side in each cycle of a transfer |

## Open items and known weaknesses

- Sign-off's mutants check: four survivors over all modules remain, with no
  bench run that reaches them (runs/r16, r18; numbered 2, 4, 7 and 13 in
  release 2.2's draw, run r44): the solve's wait moved to an earlier step,
  which delays the weights by 9 cycles within their 160-cycle bound; the
  chips of units 5 to 23 negated in the later passes, which the exact
  |I| + |Q| does not see; `busy`, which matters only for a window that
  arrives while one is correlated, which the window timeline excludes;
  `threshold_held`'s reset, loaded at every window start. The bars allow
  for them. In control logic 95, 103 and 104 survive (17 of 20).
- The lane crossings' 3.5 ns bound is the tightest path in every layout
  (+0.079 ns in r44). Its margin moved by about 0.2 ns between layouts of
  nearly equal netlists in r41, one of which failed at -0.123 ns; the bound
  ignores clock latency, so the timing ECO can only size cells on it
  (runs/r41_release_2_2.rst).
- The core insertion delay is 2.463 ns at the slow corner (own clock check,
  r44), above release 2.1's target of 2.0 ns (2.1: 2.324 ns). Release 2.1's
  analysis holds: the latest sinks sit behind the null-steering unit's
  arithmetic gate, six tree levels below it, and the timing ECO delays some
  capture clocks on purpose for setup (44 delay buffers in the final design
  of r44). The core skew is 0.511 ns of the 0.6 ns allowed.
- The metal-only trial (`make rev4-signoff`, `ID` 4 by the revision tie
  cells on the release's final database) ran on release 2.1's layout at
  commit 29254ed and failed sign-off's frozen check on one Metal4 wire there
  (`u_ahb_regs.code[64]` given a jumper over two new Via3 beside the moved
  revision nets; three attempts, runs/r38_release_2_1.rst). It was not run
  on release 2.2's layout. The row stays in `signoff/pending`.
- Release 2.2's Liberty views differ from release 2.1's (*Hamburg-ACQ
  integration notes*, section *Release 2.2*): one arc more (`core_rst_n`
  to `hclk`), the AHB-Lite control inputs' setup up to 0.88 ns larger and
  their hold as much smaller, `phy_report_valid` 0.43 ns earlier; a chip
  must run its timing again with the new views.
- The own floorplan check gives 52.49% utilization on the frozen outline,
  0.51 points below the target of 53% within half a point (r44): the layout
  has 16,460 µm² less cell area than release 2.1's, from a smaller netlist
  and less timing repair. Listed in `signoff/pending`; no cells are added to
  reach a size.
- The make targets `rtl-equivalence` and `rtl-equivalence-2-0` (and their
  planted faults) prove the RTL of their commits equal to release 1.3's
  revision 2 and to release 2.0; release 2.2's RTL differs from both, so
  `make signoff` no longer runs them. They pass at commit 29254ed.
- Revision 2: when a lane writes the head entry within about 3.5 ns of the
  core edge that checks it, an event can be counted in `LOST[15:0]` with no
  lane bit set (design review E1). No bench run places a write in that
  window. A lane that writes the word eight later into the head entry in
  that window can give the core a mixed word with the old lap bit, and no
  overrun is counted for it (*Hamburg-ACQ specification*, section
  *Overrun*).
- No run of the top-level bench reaches a saturated count (65,535 events);
  `make saturation` drives the core register block alone to it and fails
  on a planted fault.
- Sign-off's bench cannot see inside the design, so the clock gate rules
  and the aligned-word load rule are checked only by the gate monitor in
  the project's builds, and sign-off's bench runs without the buffer
  monitor, which counts overwritten or duplicated samples.
- The rtl check is not a full proof: on release 2.2, 1,876 of 11,638
  registers' next states rest on random runs of 20,000 cycles, mostly in
  the null-steering unit's arithmetic, the beamformer's multipliers and
  the peak detector's magnitudes (r44).
- The weights arrive 143 to 150 cycles after a window's last snapshot in
  the null-steering unit's unit bench, against 160.
- The kit's density and extra DRC rules were not run on release 2.1's or
  2.2's GDS (on release 2.0's GDS the density rules gave 133 markers, all
  for want of fill, which the block does not carry; the extra rules did not
  finish in 180 minutes on release 1.2's).
- The TopMetal1 straps cross the keep-out, with no via down (*Hamburg-ACQ
  integration notes*, section *Keep-out*).
- The transfers are run at ratios besides the clocks' own (`handshake`:
  70:26, 70:10 and 17.5:140 MHz; `make unit-regs`: `hclk` 20 and 17.5 MHz
  against 140 MHz, `core_clk` 10 and 17 MHz against 70 MHz); the statement
  for any ratio rests on the handshake's design beyond those. The benches
  change a clock's period at an edge; the chip's clock switch is not
  modelled.
- Global routing repairs on the slow corner alone, since with both corners
  loaded its estimates add 1.4 to 1.9 fF to each net (runs/r27); the tree
  stage's repair still runs with both corners loaded, and its estimates
  were not measured against sign-off's. The flow's final report gave
  sign-off's slack figures in r44 (+0.0715 and +0.1083 ns against
  +0.071527 and +0.108252 ns).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on the RTL and the bench
(lock, design, bench, coverage, mutants), the flow through global placement,
the equivalence check of that netlist against the RTL, the early sign-off of
the placed design, the project's floorplan, scan and spare check with its
planted faults, the pin check against release 1.2 with its planted fault,
the register block at a saturated `LOST` count (`make saturation`), and the
unit benches of the register blocks (`make unit-regs`), the beamformer
(`make unit-beamformer`) and a lane pause in the whole block (`make
unit-pause`), each with its planted faults. From a clean clone of commit
a407c7b (release 2.2's build) with an empty HOME and `TOOL_THREADS=4`,
beside the sign-off of release run r44, `.ci/run` passed 20 of 20 steps in
13 min 41 s (function 367 s, saturation 11 s, its fault 11 s,
unit-regs 25 s, its five faults 17 to 27 s, unit-beamformer 11 s, its
fault 11 s, unit-pause 17 s, its fault 14 s, place 68 s, equivalence 20 s,
early 70 s, floorplan check 21 s, its planted faults 73 s, pins 2 s, its
fault 2 s). Release 2.1's CI figures are in its commit's README.
Other targets:

| target | what it does |
|---|---|
| `make bench` | every bench run in Verilator, outside sign-off |
| `make long-sim` | the 300-symbol run with random lane phases and skews |
| `make vectors` | the bench vectors from the reference model |
| `make place` | synthesis, floorplan, macros, pins, power grid, spare cells, scan, global placement |
| `make fpcheck`, `make fpcheck-final`, `make fpcheck-fault` | floorplan, scan and spare cell checks of the placed and the final design, and the same checks failing on planted faults |
| `make placed-timing` | timing repair on the placed design and its slow-corner report |
| `make routed` | clock trees, global and detailed routing, fill, the routed design's DEF, sign-off's extraction of it and the report of each mode at each corner on that extraction |
| `make eco` | sign-off's extraction of the routed design, then the timing ECO on it (`flow/eco.tcl`) |
| `make layout` | the whole flow to the final DEF and GDS, the ECO included |
| `make clock-check`, `make gray-check`, `make clock-groups` | clock trees, Gray pointer buses and the core clock's arrivals by group of sinks, at both corners |
| `make final-picture` | the picture of the routed design (`build/flow/layout.png`, committed as `doc/images/layout.png`) |
| `make spares-picture`, `make spares-picture-marked` | the placed design 1,600 pixels wide (`build/flow/spares_layout.png`), and the same with the spare groups outlined (`build/flow/spares_marked.png`); `SPARES_IMAGE_DEF=build/flow/final.def` draws the final design |
| `make four-state` | every bench run in the four-state simulator, SRAMs starting unknown |
| `make rtl-equivalence`, `make rtl-equivalence-fault` | the RTL of commit 29254ed (release 2.1) with its revision bits set to 2 proved equal, register by register, to release 1.3's revision 2 (commit 522ddad), and the same proof failing on a planted fault; release 2.2's RTL differs, so they pass only at 29254ed |
| `make rtl-equivalence-2-0`, `make rtl-equivalence-2-0-fault` | the RTL of commit 29254ed proved equal, register by register, to release 2.0's (commit 31067ee), each clock gate taken as the enable of its registers, and the same proof failing on a gate that misses a load condition; they pass only at 29254ed |
| `make monitor-faults` | the gate monitor and the clock gate monitor of the project's builds failing on planted faults |
| `make power-groups`, `make clock-levels` | sign-off's power by group (`POWER_SIGNOFF` names the sign-off run), and the core clock tree by level with its latest branch; reports for the run records |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC of both modes, pin order and the Gray report, in build/handoff |
| `make saturation`, `make saturation-fault` | the core register block alone at a saturated `LOST` count (`tests/saturation_tb.sv`), and the same bench failing on a copy whose lane bits ignore the saturation |
| `make unit-regs` | the register unit bench (`tb/unit/regs_tb.sv`) at the seeds of `REGS_SEEDS` (1 to 8); each reset sweep counts the handshake states in which its resets land and fails when one is never reached |
| `make unit-regs-fault` | the same bench built with the old time unit of 1 ps, which must fail with its message that a handshake state was never reached |
| `make unit-regs-status-fault`, `make unit-regs-settings-fault`, `make unit-regs-first-status-fault`, `make unit-regs-test-mode-fault` | the register unit bench on a copy of the RTL with release 2.1's status handshake, its settings handshake, a settings copy before the first status load after a core reset, and a reset synchronizer held asserted in test mode; each passes only when the bench fails with the message of the run that covers it |
| `make unit-beamformer`, `make unit-beamformer-fault` | the beamformer's unit bench (`tb/unit/beamformer_tb.sv`) with a window's weights before and after its `window_done` and abandons around its last snapshot and last word, and the same bench failing on release 2.1's start rule |
| `make unit-pause`, `make unit-pause-fault` | two blocks side by side (`tb/unit/pause_tb.sv`), one with every lane paused 400 and 50 lane cycles after word 112 of symbol 15, whose reports must agree and come in time, and the same bench failing on release 2.1's start rule |
| `make pins`, `make pins-final`, `make pins-fault` | the die and pins against release 1.2's, on the placed and the final design, and the check failing on a moved pin |
| `make rev4-layout`, `make rev4-signoff` | the metal-only trial: `ID` set to 4 on a copy of the final database, and its sign-off checks (`signoff/hamburg_acq_rev4.toml`) |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the own checks |

Required tools: the installed `signoff` command (the project's sign-off; a
release is signed off only when one run of `make signoff` gives SIGNOFF
PASS and every own check that it runs passes), OpenROAD-flow-scripts,
OpenROAD, Yosys, Verilator 5, KLayout, ImageMagick's `convert` for the
picture, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).
`build/` holds every result and is not committed. Flow stages are redone
when the content of one of their sources changes, not its date.

This tree builds release 2.2. Releases 1.2 to 2.1 build from their own
commits (see *Building a release*).

## Building a release

Every release is built from a clean clone checked out at its commit, with
`build/` a link to an empty folder, by

    make signoff

| release | commit | how to build it |
|---|---|---|
| 2.2 (three mends) | a407c7b (run r44) | `make signoff`; not signed off: the own floorplan check's utilization, 52.49% against 53% within half a point |
| 2.1 (power) | 6f71a29 (run r40) | `make signoff`; `make rev4-signoff` runs the metal-only trial |
| 2.0 (revision 3) | 31067ee (run r29) | `make signoff`; `make rev4-signoff` runs the metal-only trial |
| 1.3 (revision 2, ECO 1) | 522ddad (run r22) | `make signoff` builds release 1.2 and ECO 1 on it and signs off both; `make eco1-signoff` signs off revision 2 alone |
| 1.2 | fa343e9 (run r19) | `make signoff` |
| 1.1 | b93d2a0 (run r17) | `make signoff` |
| 1.0 | e949448 (run r13) | `make signoff` |

Releases 1.0, 1.1 and 2.2 are not signed off. The release runs of 1.1 to 2.2
added `SIGNOFF_FLAGS=--record`, and each release run then ran `signoff run
--release` on the build (*Hamburg-ACQ release notes*).

At commit 522ddad, no other sign-off should run beside `make signoff`. In
run r22 its sign-off of revision 2 was ended by the kernel for lack of
memory while `--release` of revision 2 ran beside it (two sign-off runs of
about 12 GB each and their tools did not fit into 47 GB), and `make
eco1-signoff SIGNOFF_FLAGS=--record` run again alone in the same clone
passed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the top-level testbench (`tb/unit/` the unit benches) |
| `model/` | the bit-exact reference model in Python |
| `tests/` | vectors and their generator (`tests/cases/`), the project's own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and the floorplan, macro, pin, power, scan, report and ECO scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
