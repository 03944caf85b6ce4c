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

![Layout of release 2.1](doc/images/layout_2_1.png)

The picture is the final design of run r40, release 2.1 built from a clean
clone of commit 6f71a29. It is 1,600 pixels wide, written by `make
spares-picture SPARES_IMAGE_DEF=build/flow/final.def` and reduced to 16
colours: accumulator macros in two columns of four in the south-west, the
null-steering unit's 64x64 and the correlator's 256x64 along the north
edge with their pins down, lanes on the south edge west of the 180 µm
keep-out in the south-east corner. The same picture with the spare groups
outlined (white: gate groups, yellow: flip-flop groups) is
[doc/images/spares_2_1.png](doc/images/spares_2_1.png); release 2.0's are
[doc/images/layout_2_0.png](doc/images/layout_2_0.png) and
[doc/images/spares_2_0.png](doc/images/spares_2_0.png).

**Status: release 2.1 is signed off.** Release 2.1 is built from commit 6f71a29 (RTL
2121fa2; `ID` 0x48410003, as in 2.0): from a clean clone into an empty
folder with an empty build folder, `make signoff SIGNOFF_FLAGS=--record`
gave **SIGNOFF PASS** (30 passed, run r40) at 134.37 mW, and `signoff run
signoff/hamburg_acq.toml --release` on that build gave **SIGNOFF PASS**
(31 passed, record 18 of 18). Every own check that `make signoff` runs
passed (2 h 32 min in all, exit 0). The metal-only trial (`ID` 4 on the
release's final database) misses its frozen check on one Metal4 wire,
listed in `signoff/pending` (see *Open items*).
Release 2.0 stays buildable from commit 31067ee (run r29); see *Building a
release*.

## Release 2.1 (power)

Release 2.1 lowers the block's power at the same function, registers,
`ID` (0x48410003), pins and outline. Sign-off's power analysis of release
2.0 (158.5 mW at the typical corner on the workload, run r30) put nearly
half of it in the clock network, 50.5 mW of that in the registers' clock
pins, while 3,463 registers load in under 1% of cycles (*Hamburg-ACQ
specification*, section *Power target*). The RTL has 78 more clock gates,
one for each load condition of those groups, each held open in scan by
`scan_en`; 70 of the gated blocks load at every edge of their gated clock.

| Group, mW at the typical corner | 2.0 (r30) | 2.1 (r40) |
|---|---|---|
| register clock pins, all clocks | 50.5 | 27.8 |
| clock tree buffers and gates, all clocks | 23.1 | 15.7 |
| register data | 5.2 | 12.3 |
| logic | 22.2 | 21.2 |
| SRAMs | 57.5 | 57.5 |
| leakage | 0.02 | 0.02 |
| total (sign-off's `power_mw`) | 158.5 | 134.4 |

The groups are `make power-groups` on each run's sign-off (the layout,
parasitics and workload activity of its power check). By clock, release
2.1's clock network draws 39.7 mW in `core_clk` (2.0: 59.7), 3.3 mW in the
lane clocks (10.1) and 0.4 mW in `hclk` (3.8). Register data grows by
7.1 mW because a gated register's internal power at the edges where it
loads counts as data in sign-off's analysis (run r31). Release 2.1 meets the goal of 142.6 mW by 8.2 mW
(sign-off's goals check).

Besides the gates, release 2.1 changes:

- the flow: the spare cells are out of the rows for the clock tree step
  and legalized back after it (the core tree's insertion delay 2.324 ns
  at the slow corner, against 2.634 ns in 2.0); a clock port net with more
  than 8 loads gets its clock gates behind a buffer; scan stitching treats
  a register fed straight from another clock as a first stage; the timing
  ECO delays the capture clock of a register that misses setup where the
  paths it launches have room, keeps 0.08 ns of setup and 0.07 ns of hold
  in hand, and repairs the lane words' hold against shift mode's bound
  (runs r31 to r39; design review finding P15);
- the RTL once more, with no change to the netlist: the ten arrays of
  registers that have a clock gate for each element are read through
  copies of the whole arrays, so that sign-off's rtl and mutants checks
  read them as registers (run r38 failed its rtl check on them; design
  review finding P14);
- the register unit bench (`tb/unit/regs_tb.sv`): its time unit, so that
  `hclk` and `core_clk` run at their rates, and reset sweeps that count the
  handshake states that they reach (`make unit-regs`, seeds 1 to 8).

How the gated tree was brought to timing is in runs/r31_clock_gates.rst
(r31 to r37) and runs/r38_release_2_1.rst (r38 to r40):

| Run | Change | Setup, slow (`func`) | Hold, fast (`shift`) | Utilization |
|---|---|---|---|---|
| r31 | gates, load conditions kept | -0.142 ns | +0.061 ns | 54.1% |
| r33 | repeated load conditions dropped | -0.244 ns | +0.056 ns | 52.6% |
| r35 | r33 with the capture clocks of setup misses delayed in the ECO | +0.017 ns | +0.056 ns | |
| r37 | every flow change but the ECO margins | +0.039 ns | +0.053 ns | 52.8% |
| r40 | release 2.1: ECO margins, shift-mode hold of the lane words | +0.079 ns | +0.111 ns | 52.8% |

Slack is the flow's final report on sign-off's extraction, which gave
sign-off's own figures wherever both were run (r23, r29, r38, r40).

## Targets and results

Release 2.1's figures are from run r40 (commit 6f71a29, RTL 2121fa2) and
release 2.0's from run r29 (commit 31067ee, RTL 9bb8528), each built from a
clean clone into an empty folder with an empty build folder; release 1.2's
from run r19 (commit fa343e9, RTL a326c36), its release run.
Revision 2 (release 1.3, run r22) has its own table in *Hamburg-ACQ
release notes*, section *Release 1.3*.
"own" marks the project's own scripts, run by `make signoff` on sign-off's
extraction, the rest are `signoff`'s.

| Target | Specification | Release 1.2 (r19) | Release 2.0 (r29) | Release 2.1 (r40) |
|---|---|---|---|---|
| core clock, setup at 1.08 V 125 C, 5% OCV, extracted | 140 MHz (7.142 ns), 210 ps uncertainty | +0.057 ns worst slack (`func`), +0.211 ns (`shift`) | +0.049 ns (`func` and `shift`, the lane crossing's bound); core_clk group +0.050 ns | +0.079 ns (`func`, core_clk group, `u_nsu.read_data2[34]` to `u_nsu.u_boundary.product_high[0][12]`), +0.094 ns (`shift`, the lane crossing's bound) |
| lane clocks, hclk | 124.8 MHz, 70 MHz | met (slack check, 36 of 36 items); lane crossings met within their 3.5 ns bound (worst `shift` path +0.211 ns) | met (36 of 36); lane crossings +0.049 ns within their bound; hclk group +1.267 ns | met (36 of 36); lane crossings +0.094 ns within their bound; hclk group +1.137 ns |
| hold, fast and slow corners | 50 ps uncertainty | +0.059 ns worst slack (`shift`, a lane input), +0.103 ns in `func` | +0.058 ns (`shift`, `lane_word3[2]`), +0.091 ns in `func` | +0.111 ns (`shift`, `lane_word3[33]` to lane 3's `capture_valid`), +0.113 ns in `func` |
| skew, own, slow / fast | core 0.6, lanes 0.5, hclk 0.8 ns | core 0.251 / 0.122, lanes 0.014, hclk 0.026 / 0.030 ns | core 0.200 / 0.134, lanes 0.023 / 0.020, hclk 0.022 / 0.015 ns | core 0.531 / 0.215, lanes 0.185 / 0.087, hclk 0.024 / 0.034 ns |
| insertion delay, own | core 3.0, lanes 2.7 ns | core 1.988, lanes 0.528 ns at most | core 2.634, lanes 0.565 ns at most | core 2.324 (target of release 2.1: 2.0; the cause in *Open items*), lanes 0.834 ns at most |
| Gray buses, own, both corners | spread < 1.0 ns, delay < 3.5 ns | spread 0.565 ns, delay 0.896 ns at most (lane 2, slow corner) | spread 0.512 ns, delay 0.851 ns at most (lane 2, slow corner) | spread 0.370 ns, delay 0.694 ns at most (lane 2, slow corner) |
| crossings and asynchronous inputs | bounded at 3.5 ns | met (constrained, crossings) | met (constrained, crossings) | met (constrained, crossings) |
| utilization, outline, own and sign-off | 53%, 1.2 : 1, fixed at RTL freeze | 53.0%, 1.201 : 1, core 2,410.08 x 2,007.18 µm, die 2,430.24 x 2,029.86 µm | 53.5% with the spares (about 53.2% without), the outline and pins of 1.2 (`make pins-final`) | 52.8% with the spares, 0.3 points inside the half point (`make fpcheck-final`), the outline and pins of 1.2 (`make pins-final`) |
| keep-out, own | no cell, no shape below TopMetal1 | none (routed floorplan check, run r19) | none (`make fpcheck-final`) | none (`make fpcheck-final`) |
| static IR drop | 2.5% a rail | 0.09% (1.12 mV; supplies ideal at the TopMetal1 pins) | 0.10% on VSS (1.14 mV), 0.08% on VDD | 0.10% on VDD (1.19 mV), 0.09% on VSS (1.14 mV) |
| DRC, LVS | clean | clean (kit's main rules; extra rules and density off, as allowed over 10,000 cells) | clean (same decks; 296,219 instances compared) | clean (same decks; 290,118 instances compared) |
| window deadline, bench workload | 508 lags within 2,100 core cycles | 1,950 cycles | 1,950 cycles | 1,950 cycles |
| lost samples, bench workload | 0 | 0 | 0 | 0 |
| 300-symbol run, random phases and skews to 3 words | no loss, every window aligned | 18 windows, 1 alignment, 0 lost, 0 duplicated at seed 7 (run r19); seeds 11 and 23 in runs/r12 on release 1.0 | 18 windows, 1 alignment, 0 lost, 0 overwritten, 0 duplicated at seed 7 (`make long-sim`, r29) | 18 windows, 1 alignment, 0 lost, 0 overwritten, 0 duplicated at seed 7 (`make long-sim`, r40) |
| size | about 87,000 cells and 1.65 mm² planned; at most 174,000 cells | 87,833 logic cells, 92,356 synthesized, 11,448 registers; 1.65 mm² of cells | 87,446 logic cells (sign-off's `size`), 92,270 synthesized (sign-off's record), 11,464 registers; 1.67 mm² of cells, spares included | 81,102 logic cells (sign-off's `size`), 85,148 synthesized (sign-off's record), 11,464 registers; 1.64 mm² of cells, spares included |
| correlator lag units | 24 | 24 | 24 | 24 |
| power, workload at the typical corner | no limit | 158.2 mW | 158.5 mW | 134.4 mW (goal 142.6 mW) |
| coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches | 99.4% of lines, 98.7% of branches | 99.3% of lines, 97.4% of branches |
| equivalence, RTL to final netlist | proved | sign-off's rtl check passes with no exception (1,785 registers on random cycles, not proved); `make equivalence` and `make equivalence-final` prove the placed and final netlists | sign-off's `equiv` proves 11,464 of 11,464 registers against the synthesized netlist; `rtl` passes with 1,792 of 11,458 registers' next states on random cycles, not proved; `make equivalence-final` (final netlist by way of the synthesized one to the RTL, `scan_en` held at 0): EQUIVALENT in both jobs, one register by register, one with registers free from a reset | sign-off's `equiv` and `rtl` pass (`rtl`: 1,872 of 37,520 compare points on random cycles, not proved); `make equivalence-final`: EQUIVALENT in both jobs, as in 2.0 |
| equivalence, RTL of 2.0 to revision 2, own | proved | not applicable | `make rtl-equivalence`: this RTL with its revision bits set to 2 equivalent to release 1.3's revision 2, register by register; fails on a planted fault | `make rtl-equivalence` as in 2.0; `make rtl-equivalence-2-0`: this RTL equivalent to release 2.0's, register by register, each clock gate taken as its registers' enable; both fail on planted faults |
| scan, own, routed netlist | 16 chains, single clock domain each | 16 of 16 flushed (`make scan-flush`, run r19): chains of 853 (846 in chain 10) on core_clk, 314 on each lane clock, 816 on hclk; a cut chain fails | 16 of 16 flushed (`make scan-flush`, r29): chains of 854 (848 in chain 10) on core_clk, 314 on each lane clock, 820 on hclk; a cut chain fails | 16 of 16 flushed (`make scan-flush`, r40): chains of 854 (848 in chain 10) on core_clk, 314 on each lane clock, 820 on hclk; a cut chain fails |
| hand-off models, own | within 20 ps of flat timing | within 7.5 ps (slow) and 2 ps (fast), run r19 | within 8.3 ps (slow) and 2.1 ps (fast), r29 | within 7.1 ps (slow) and 1.4 ps (fast), r40 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20, runs r18 and r19; four survivors over all modules with no bench run that reaches them (runs/r16, r18) | 26 of 30, 17 of 20, the same survivors | 26 of 30, 17 of 20; survivor 19 of the draw proved equivalent and replaced; the survivors of 2.0 |
| settings and status transfers at other clock ratios | any ratio, `hclk` up to 70 MHz, `core_clk` up to 140 MHz and slower only with acquisition off | `handshake`: `hclk`:`core_clk` at 70:26, 70:10 and 17.5:140 MHz, nine episodes against the model (runs r18, r19); other ratios rest on the handshake's design, not on a run | the same `handshake` episodes, passed | the same `handshake` episodes, passed |

Release 1.2 counted 92,356 synthesized cells in the README of its time
(the synthesis log of the flow) where sign-off's record counted 92,346
(r19); release 2.0's 92,270 is sign-off's record.

## Open items and known weaknesses

- Release 2.1's core insertion delay is 2.324 ns at the slow corner
  (own clock check, r40), above the release's target of 2.0 ns (2.0:
  2.634 ns, 1.2: 1.988 ns). What limits it (`make clock-levels` on the
  same layout, r39): the latest sink, `u_nsu.u_boundary.product_low[0][27]`,
  sits behind the null-steering unit's arithmetic gate (1.006 ns at its
  output), six tree levels below it to a leaf buffer at 2.032 ns, and two
  delay buffers that the timing ECO puts in front of its clock pin on
  purpose for its setup (2.187 and 2.323 ns). Without those, the latest
  leaf is 2.03 ns. With the spare cells in the rows the tree builder gave
  2.634 ns (run r30); the gated branches leave the core skew at 0.531 ns of
  the 0.6 ns allowed (2.0: 0.200 ns).
- Release 2.1's metal-only trial (`make rev4-signoff`, `ID` 4 by the
  revision tie cells on the release's final database) fails sign-off's
  frozen check on one wire: routing the three moved revision nets, the
  router gives the neighbouring net `u_ahb_regs.code[64]` a Metal4 jumper
  over two new Via3 at (1380, 1659) µm; 12 of the 13 frozen items pass.
  Three attempts missed it (runs/r38_release_2_1.rst): the router's passes
  as in 2.0, its first pass alone, and the router held to Metal3 (170,670
  violations). Listed in `signoff/pending`; the trial's other checks pass
  (lock, equiv, routing, rtl, LVS, DRC: SIGNOFF PARTIAL, 6 passed, frozen
  open). The release's own layout is not changed by the trial.
- Release 2.1 has release 1.2's margins but one: setup in `shift` (the
  lane crossings' 3.5 ns bound) is +0.094 ns against 1.2's +0.211 ns
  (2.0: +0.049 ns). Setup in `func` +0.079 ns (1.2: +0.057), hold
  +0.113 ns in `func` (1.2: +0.103) and +0.111 ns in `shift` (1.2: +0.059).
  The `hclk` group's setup is +1.137 ns (1.2: +1.272 ns), since the bus
  registers now sit behind clock gates.
- Release 2.1's Liberty views differ from 2.0's and 1.2's (*Hamburg-ACQ
  integration notes*, section *Release 2.1*): the core clock's tree is
  about 0.3 ns shorter than 2.0's with a wider spread (1.614 to 2.119 ns),
  the `hclk` tree 0.36 ns and the lane trees about 0.22 ns longer; a chip
  must run its timing again with the new views.
- Run r38 (the clean clone of commit f0081f4) was stopped during its own
  checks; its sign-off had failed on the rtl check (the gated arrays,
  design review finding P14), which commit 2121fa2 mends.
- Release 1.3 (revision 2 as ECO 1): the hclk path group's worst setup
  slack is 0.340 ns below release 1.2's (the ECO's target is 20 ps), on the
  mended read of `ahb_hrdata[19]`; listed in the `signoff/pending` of
  commit 522ddad (see *Hamburg-ACQ release notes*, section *Release
  1.3*). Release 2.0 lays revision 2's function out anew and has
  +1.267 ns there (1.2: +1.272 ns).
- Release 2.0 does not keep all of release 1.2's margins: the lane
  crossings' bound +0.049 ns against +0.211 ns, hold in `func` 12 ps less
  (see *Hamburg-ACQ release notes*, section *Release 2.0*). Its Liberty
  views differ from release 1.2's: the core clock's tree path is 0.6 ns
  longer and the report outputs up to 1.6 ns later (*Hamburg-ACQ
  integration notes*, section *Release 2.0*).
- Revision 2: when a lane writes the head entry within about 3.5 ns of the
  core edge that checks it, an event can be counted in `LOST[15:0]` with no
  lane bit set (*Hamburg-ACQ specification*, section *Revision 2 and ECO
  1*; design review E1). No bench run places a write in that window.
- Revision 2: no run of the top-level bench reaches a saturated count
  (65,535 events); the unit bench `make saturation` drives the core
  register block alone to it (uncounted events set no lane bit) and fails
  on a planted fault. Sign-off's bench and mutants check do not see it.
- Revision 2: with `hclk` below about 23 MHz, a status copy can meet the
  first load after a core reset; inherited from release 1.2 (design review
  E9).
- `signoff` mutants check: four survivors over all modules remain, with no
  bench run that reaches them (runs/r16, r18; numbered 1, 4, 7 and 12 in
  release 2.1's draw, run r40): the solve's wait moved to an earlier step, which delays the weights by 9 cycles within their
  160-cycle bound; the chips of units 5 to 23 negated in the later
  passes, which the exact |I| + |Q| does not see; `busy`, which matters
  only for a window that arrives while one is correlated, which the window
  timeline excludes; `threshold_held`'s reset, loaded at every window
  start. The bars allow for them. In control logic 96, 104 and 105 survive
  (17 of 20).
- Sign-off's bench cannot see inside the design, so the clock gate rules
  and the aligned-word load rule are checked only by the gate monitor in
  the project's builds; the mutants check's survivor 103 (the arithmetic
  clock's activity stuck at 1) changes only power at the ports.
- The rtl check is not a full proof: on release 2.1, 1,872 of 37,520
  compare points rest on random runs of 20,000 cycles, not on a proof (r40),
  mostly in the null-steering unit's arithmetic, the beamformer's
  multipliers and the peak detector's magnitudes.
- A lane that writes the word eight later into the head entry within
  3.5 ns plus setup before the core edge that pops it can give the core a
  mixed word with the old lap bit, and no overrun is counted for it
  (*Hamburg-ACQ specification*, section *Overrun*). No bench run places a
  write in that window.
- Sign-off's bench runs without the buffer monitor, so it does not count
  overwritten or duplicated samples; the project's builds bind it.
- The weights arrive 143 to 150 cycles after a window's last snapshot in
  the unit bench, against 160.
- The kit's density rules give 133 markers on release 2.0's GDS, all for
  want of metal and Activ fill, which the block does not carry; they were
  not run on release 2.1's GDS. The extra rules were not run on either (on release 1.2's GDS they did not finish in 180
  minutes). See *Hamburg-ACQ release notes*, section *Release 2.0*.
- The TopMetal1 straps cross the keep-out, with no via down (*Hamburg-ACQ
  integration notes*, section *Keep-out*).
- The settings and status transfers are run at three ratios besides the
  clocks' own (`hclk`:`core_clk` at 70:26, 70:10 and 17.5:140 MHz); the
  specification's statement for any ratio rests on the handshake's design,
  and no run changes a clock's frequency while acquisition is on, which the
  specification does not allow. The bench changes a clock's period at an
  edge; the chip's clock switch is not modelled.
- The per-corner estimates of commit fcba6db gave a layout that failed
  sign-off's slack check (run r23: setup -0.072 ns in `func`, -0.045 ns in
  `shift`); the slow estimates at the platform's values and a repair
  margin of 0.05 ns gave +0.064 and +0.120 ns (run r26). With both
  corners loaded, this build's global-route estimates add 1.4 to 1.9 fF to
  each net (runs/r27); global routing therefore repairs on the slow corner
  alone. The tree stage's repair still runs with both corners loaded, and
  its estimates were not measured against sign-off's.
- The flow's final report equals sign-off's slack check at both corners
  (run r23, to the four digits it prints). The difference left at the slow
  corner is 0.0 ps in setup and hold for `func` (-0.0716 ns) and for
  `shift` (-0.0451 ns). In r29 the final report gives sign-off's figures
  to the four digits: setup +0.0491 ns in both modes, hold +0.0910 ns
  (`func`) and +0.0579 ns (`shift`); in r40 setup +0.0790 ns and hold
  +0.1108 ns, sign-off's +0.078952 and +0.110757 ns.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on the RTL and the bench
(lock, design, bench, coverage, mutants), the flow through global placement,
the equivalence check of that netlist against the RTL, the early sign-off of
the placed design, the project's floorplan, scan and spare check with its
planted faults, the pin check against release 1.2 with its planted fault,
and the register block at a saturated `LOST` count with its planted fault
(`make saturation saturation-fault`, about 30 s each) and the register
unit bench (`make unit-regs unit-regs-fault`). From a clean clone of
commit 6f71a29 (release 2.1's build) with an empty HOME and 4 threads,
`.ci/run` passed 12 of 12 steps in 22 min 31 s, beside the layout of run
r40 (function 531 s, saturation 31 s, its fault 28 s, unit-regs 47 s, its
fault 48 s, place 153 s, equivalence 47 s, early 183 s, floorplan check
52 s, its planted faults 222 s, pins 3 s, its fault 4 s); from a clean
clone of commit 0f9cd1e (release 2.1's build with its records on top),
alone on the machine at 8 threads, in 13 min 40 s. CI at commit
f0081f4 had failed in its equivalence, early and pins steps with "No
space left on device": the machine's disk was full with the build folders
of earlier runs, which were then removed. From a clean clone
of commit 8f80984 (release 2.0's build with a run record on top) with an
empty HOME, `.ci/run` passed 10 of 10 steps in 18 min 38 s, beside the
layout and sign-off of run r29 (function 474 s, saturation 22 s, its fault
28 s, place 137 s, equivalence 38 s, early 157 s, floorplan check 49 s, its
seven planted faults 205 s, pins 3 s, its fault 3 s). At commit 7fc19a6 CI
had failed: the bench read a lane table from a build folder that a clean
clone lacks, and the revision pair's planted fault could not move a FIRM
cell (both mended in commits 947636e and 2615ad3). Earlier figures: from a clean clone of commit b21f699 with an empty HOME
it passed 9 of 9 steps in 20 min 59 s with 4 threads, beside a sign-off
run (r22; function 546 s, eco1-ci 260 s, eco1-saturation 24 s, its fault
30 s, place 126 s, equivalence 34 s, early 148 s, floorplan check 22 s, its
planted fault 68 s); at commit 522ddad, before the two saturation steps,
it passed 7 of 7 in 21 min 35 s beside two sign-off runs, and in 35 min
55 s at commit fb7044d in a larger crowd (r21). `.ci/run` took 4 minutes from a clean clone of commit
f1ee24e with an empty HOME (8 threads), alone on the machine. From a clean
clone of release 1.2 (commit fa343e9) with an empty HOME it passed in
12 min 45 s, run beside the flow and sign-off of `make signoff` in r19
(function 430 s, place 110 s, equivalence 35 s, early 106 s, floorplan
check 15 s, its planted fault 68 s); release 1.1's took 11 min 37 s in
r17. Other targets:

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
| `make rtl-equivalence`, `make rtl-equivalence-fault` | the RTL with its revision bits set to 2 proved equal, register by register, to release 1.3's revision 2 (commit 522ddad), and the same proof failing on a planted fault |
| `make rtl-equivalence-2-0`, `make rtl-equivalence-2-0-fault` | the RTL proved equal, register by register, to release 2.0's (commit 31067ee), each clock gate taken as the enable of its registers, and the same proof failing on a gate that misses a load condition |
| `make monitor-faults` | the gate monitor and the clock gate monitor of the project's builds failing on planted faults |
| `make power-groups`, `make clock-levels` | sign-off's power by group (`POWER_SIGNOFF` names the sign-off run), and the core clock tree by level with its latest branch; reports for the run records |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC of both modes, pin order and the Gray report, in build/handoff |
| `make saturation`, `make saturation-fault` | the core register block alone at a saturated `LOST` count (`tests/saturation_tb.sv`), and the same bench failing on a copy whose lane bits ignore the saturation |
| `make unit-regs` | the register unit bench (`tb/unit/regs_tb.sv`) at the seeds of `REGS_SEEDS` (1 to 8); each reset sweep counts the handshake states in which its resets land and fails when one is never reached |
| `make unit-regs-fault` | the same bench built with the old time unit of 1 ps, which must fail with its message that a handshake state was never reached |
| `make pins`, `make pins-final`, `make pins-fault` | the die and pins against release 1.2's, on the placed and the final design, and the check failing on a moved pin |
| `make rev4-layout`, `make rev4-signoff` | the metal-only trial: `ID` set to 4 on a copy of the final database, and its sign-off checks (`signoff/hamburg_acq_rev4.toml`) |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the own checks |

Required tools: the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts, OpenROAD, Yosys,
Verilator 5, KLayout, ImageMagick's `convert` for the picture, Python 3
with NumPy, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`build/` holds every result and is not committed. Flow stages are redone
when the content of one of their sources changes, not its date.

This tree builds release 2.1. Releases 1.2, 1.3 and 2.0 build from their
own commits (see *Building a release*).

## Building a release

Every release is built from a clean clone checked out at its commit, with
`build/` a link to an empty folder, by

    make signoff

| release | commit | how to build it |
|---|---|---|
| 2.1 (power) | 6f71a29 (run r40) | `make signoff`; `make rev4-signoff` runs the metal-only trial |
| 2.0 (revision 3) | 31067ee (run r29) | `make signoff`; `make rev4-signoff` runs the metal-only trial |
| 1.3 (revision 2, ECO 1) | 522ddad (run r22) | `make signoff` builds release 1.2 and ECO 1 on it and signs off both; `make eco1-signoff` signs off revision 2 alone |
| 1.2 | fa343e9 (run r19) | `make signoff` |
| 1.1 | b93d2a0 (run r17) | `make signoff` |
| 1.0 | e949448 (run r13) | `make signoff` |

Releases 1.0 and 1.1 are not signed off. The release runs of 1.1 to 2.1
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
