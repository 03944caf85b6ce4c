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

![Layout of release 2.0](doc/images/layout_2_0.png)

The picture is the final design of run r28 (working tree of commit
1c97382, RTL 9bb8528), whose final DEF is byte for byte that of run r29,
release 2.0 built from a clean clone of commit 31067ee. It is 1,600 pixels
wide, written by `make spares-picture SPARES_IMAGE_DEF=build/flow/final.def`:
accumulator macros in two columns of four on the west, the null-steering
unit's 64x64 and the correlator's 256x64 along the north edge with their
pins down, lanes on the south edge west of the 180 µm keep-out in the
south-east corner. The same picture with the spare groups outlined (white:
gate groups, yellow: flip-flop groups) is
[doc/images/spares_2_0.png](doc/images/spares_2_0.png).

**Status: release 2.0 is signed off.** From a clean clone of commit 31067ee
(RTL 9bb8528, revision 3: `ID` 0x48410003, the registers of revision 2) into
an empty folder with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS** (29 passed; `lock` not
applicable there: the locked limits were out of that folder's reach), and
`signoff run --release` on that build, from a second clean clone of the same
commit within their reach, gave **SIGNOFF PASS** (31 passed, `lock` and
`record` included; run r29). Every one of the project's own checks passed on
that build, planted faults included (`make signoff` exit 0). The metal-only
trial that sets `ID` to 4 passed every check of its configuration on release
2.0's layout (`lock`, `frozen`, `routing`, `drc`, `lvs`, `equiv`, `rtl`).
Release 1.2's margins are not all kept (see *Release 2.0*). Release 1.2
(commit fa343e9, run r19) and release 1.3 (revision 2 as ECO 1, commit
522ddad, run r22) stay signed off from their own commits.

## Targets and results

Release 2.0's figures are from run r29 (commit 31067ee, RTL 9bb8528), built
from a clean clone into an empty folder with an empty build folder;
release 1.2's from run r19 (commit fa343e9, RTL a326c36), its release run.
Revision 2 (release 1.3, run r22) has its own table under *Release 1.3*.
"own" marks the project's own scripts, run by `make signoff` on sign-off's
extraction, the rest are `signoff`'s.

| Target | Specification | Release 1.2 (r19) | Release 2.0 (r29) |
|---|---|---|---|
| core clock, setup at 1.08 V 125 C, 5% OCV, extracted | 140 MHz (7.142 ns), 210 ps uncertainty | +0.057 ns worst slack (`func`), +0.211 ns (`shift`) | +0.049 ns (`func` and `shift`, the lane crossing's bound); core_clk group +0.050 ns |
| lane clocks, hclk | 124.8 MHz, 70 MHz | met (slack check, 36 of 36 items); lane crossings met within their 3.5 ns bound (worst `shift` path +0.211 ns) | met (36 of 36); lane crossings +0.049 ns within their bound; hclk group +1.267 ns |
| hold, fast and slow corners | 50 ps uncertainty | +0.059 ns worst slack (`shift`, a lane input), +0.103 ns in `func` | +0.058 ns (`shift`, `lane_word3[2]`), +0.091 ns in `func` |
| skew, own, slow / fast | core 0.6, lanes 0.5, hclk 0.8 ns | core 0.251 / 0.122, lanes 0.014, hclk 0.026 / 0.030 ns | core 0.200 / 0.134, lanes 0.023 / 0.020, hclk 0.022 / 0.015 ns |
| insertion delay, own | core 3.0, lanes 2.7 ns | core 1.988, lanes 0.528 ns at most | core 2.634, lanes 0.565 ns at most |
| Gray buses, own, both corners | spread < 1.0 ns, delay < 3.5 ns | spread 0.565 ns, delay 0.896 ns at most (lane 2, slow corner) | spread 0.512 ns, delay 0.851 ns at most (lane 2, slow corner) |
| crossings and asynchronous inputs | bounded at 3.5 ns | met (constrained, crossings) | met (constrained, crossings) |
| utilization, outline, own and sign-off | 53%, 1.2 : 1, fixed at RTL freeze | 53.0%, 1.201 : 1, core 2,410.08 x 2,007.18 µm, die 2,430.24 x 2,029.86 µm | 53.5% with the spares (about 53.2% without), the outline and pins of 1.2 (`make pins-final`) |
| keep-out, own | no cell, no shape below TopMetal1 | none (routed floorplan check, run r19) | none (`make fpcheck-final`) |
| static IR drop | 2.5% a rail | 0.09% (1.12 mV; supplies ideal at the TopMetal1 pins) | 0.10% on VSS (1.14 mV), 0.08% on VDD |
| DRC, LVS | clean | clean (kit's main rules; extra rules and density off, as allowed over 10,000 cells) | clean (same decks; 296,219 instances compared) |
| window deadline, bench workload | 508 lags within 2,100 core cycles | 1,950 cycles | 1,950 cycles |
| lost samples, bench workload | 0 | 0 | 0 |
| 300-symbol run, random phases and skews to 3 words | no loss, every window aligned | 18 windows, 1 alignment, 0 lost, 0 duplicated at seed 7 (run r19); seeds 11 and 23 in runs/r12 on release 1.0 | 18 windows, 1 alignment, 0 lost, 0 overwritten, 0 duplicated at seed 7 (`make long-sim`, r29) |
| size | about 87,000 cells and 1.65 mm² planned; at most 174,000 cells | 87,833 logic cells, 92,356 synthesized, 11,448 registers; 1.65 mm² of cells | 87,446 logic cells (sign-off's `size`), 92,270 synthesized (sign-off's record), 11,464 registers; 1.67 mm² of cells, spares included |
| correlator lag units | 24 | 24 | 24 |
| power, workload at the typical corner | no limit | 158.2 mW | 158.5 mW |
| coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches | 99.4% of lines, 98.7% of branches |
| equivalence, RTL to final netlist | proved | sign-off's rtl check passes with no exception (1,785 registers on random cycles, not proved); `make equivalence` and `make equivalence-final` prove the placed and final netlists | sign-off's `equiv` proves 11,464 of 11,464 registers against the synthesized netlist; `rtl` passes with 1,792 of 11,458 registers' next states on random cycles, not proved; `make equivalence-final` (final netlist by way of the synthesized one to the RTL, `scan_en` held at 0): EQUIVALENT in both jobs, one register by register, one with registers free from a reset |
| equivalence, RTL of 2.0 to revision 2, own | proved | not applicable | `make rtl-equivalence`: this RTL with its revision bits set to 2 equivalent to release 1.3's revision 2, register by register; fails on a planted fault |
| scan, own, routed netlist | 16 chains, single clock domain each | 16 of 16 flushed (`make scan-flush`, run r19): chains of 853 (846 in chain 10) on core_clk, 314 on each lane clock, 816 on hclk; a cut chain fails | 16 of 16 flushed (`make scan-flush`, r29): chains of 854 (848 in chain 10) on core_clk, 314 on each lane clock, 820 on hclk; a cut chain fails |
| hand-off models, own | within 20 ps of flat timing | within 7.5 ps (slow) and 2 ps (fast), run r19 | within 8.3 ps (slow) and 2.1 ps (fast), r29 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20, runs r18 and r19; four survivors over all modules with no bench run that reaches them (runs/r16, r18) | 26 of 30, 17 of 20, the same survivors |
| settings and status transfers at other clock ratios | any ratio, `hclk` up to 70 MHz, `core_clk` up to 140 MHz and slower only with acquisition off | `handshake`: `hclk`:`core_clk` at 70:26, 70:10 and 17.5:140 MHz, nine episodes against the model (runs r18, r19); other ratios rest on the handshake's design, not on a run | the same `handshake` episodes, passed |

Release 1.2 counted 92,356 synthesized cells in the README of its time
(the synthesis log of the flow) where sign-off's record counted 92,346
(r19); release 2.0's 92,270 is sign-off's record.

## Open items and known weaknesses

- Release 1.3 (revision 2 as ECO 1): the hclk path group's worst setup
  slack is 0.340 ns below release 1.2's (the ECO's target is 20 ps), on the
  mended read of `ahb_hrdata[19]`; listed in the `signoff/pending` of
  commit 522ddad (see *Release 1.3*). Release 2.0 lays revision 2's
  function out anew and has +1.267 ns there (1.2: +1.272 ns).
- Release 2.0 does not keep all of release 1.2's margins: the lane
  crossings' bound +0.049 ns against +0.211 ns, hold in `func` 12 ps less
  (see *Release 2.0*). Its Liberty views differ from release 1.2's: the core
  clock's tree path is 0.6 ns longer and the report outputs up to 1.6 ns
  later (*Hamburg-ACQ integration notes*, section *Release 2.0*).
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
- The register unit bench (`make unit-regs`) fails its test of both resets
  together: 5 of its 40 cases at seed 1 (15 error lines) end with one
  setting in the core at the value written just before the resets, while
  the register reads its reset value and no transfer is pending. The
  resets overlap there with up to 30 ns between their edges while a
  configuration transfer is in flight; the transfer, whose holding
  registers have no reset, completes after the core reset and answers the
  core's request for a full copy. The *Hamburg-ACQ specification*, section
  *Verification*, says that after all resets together the core keeps the
  reset values; the top-level bench's `reset_min` gives them at one
  instant and passes. The next write sends every setting and ends the
  difference. The design misses that sentence in the overlapped case; the
  RTL is frozen for release 2.0 and was not changed. The same bench failed
  on release 1.2's RTL (9 error lines).
- `signoff` mutants check: four survivors over all modules remain, with no
  bench run that reaches them (runs/r16, r18): 2, the solve's wait moved to
  an earlier step, which delays the weights by 9 cycles within their
  160-cycle bound; 4, the chips of units 5 to 23 negated in the later
  passes, which the exact |I| + |Q| does not see; 7, `busy`, which matters
  only for a window that arrives while one is correlated, which the window
  timeline excludes; 12, `threshold_held`'s reset, loaded at every window
  start. The bars allow for them.
- Sign-off's bench cannot see inside the design, so the clock gate rules
  and the aligned-word load rule are checked only by the gate monitor in
  the project's builds; the mutants check's survivor 103 (the arithmetic
  clock's activity stuck at 1) changes only power at the ports.
- The rtl check is not a full proof: the next states of 1,785 of 11,442
  registers rest on 64 random runs of 20,000 cycles, not on a proof,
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
  want of metal and Activ fill, which the block does not carry; the extra
  rules were not run on it (on release 1.2's GDS they did not finish in 180
  minutes). See *Release 2.0*.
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
  (`func`) and +0.0579 ns (`shift`).

## Release 2.0 (revision 3, spare cells)

Release 2.0 folds ECO 1 back into the RTL and lays the block out anew on
the same outline, pins and locked limits, with spare cells, so that the
next fix can be made in metal alone. Release 2.0 is commit 31067ee for
everything that builds; later commits add its recorded figures
(`runs/signoff.csv`), run records, pictures and documents.

From a clean clone of 31067ee, `make signoff SIGNOFF_FLAGS=--record` took
29 minutes to GDS, 56 for the whole sign-off (SIGNOFF PASS, 29 passed) and
63 minutes for the own checks; `signoff run --release` took 55 minutes
(SIGNOFF PASS, 31 passed). Its final DEF is byte for byte that of the
working run r28 (runs/r29). What is signed off: revision 3's RTL, its
layout and hand-off views as that build makes them, against every check of
the sign-off command with the release bars and the locked limits.

What landed:

- RTL (commits a85ee38, 9bb8528): revision 2's patches applied to the RTL,
  bench, model and test data; `ID` reads 0x48410003, its bits 3 to 0 from a
  tie-high and a tie-low cell for each bit (*Hamburg-ACQ specification*,
  section *Revision 3 and the revision bits*; *Hamburg-ACQ interface*,
  section *Revisions*). `make rtl-equivalence` proves this RTL with its
  revision bits set to 2 equal to release 1.3's revision 2, register by
  register, and fails on a planted fault. The dropped lane bit is a
  `[[fault]]` of the sign-off configuration (sign-off's `faults`: caught by
  the `overrun` run); `make saturation` and its planted fault run in CI.
- Spare cells (*Hamburg-ACQ specification*, section *Spare cells*): 83
  gate groups (one `sg13g2_sdfrbpq_1`, NAND2, NOR2, two inverters,
  AOI21, OAI21, MUX2, XOR2 and `sg13g2_buf_4`, with their tie cells) and 5
  flip-flop groups beside the lane receivers and the AHB registers; 1,192
  cells, 16,432 µm², about 1.0% of the cell area and 0.34 points of the
  core. Every point of the rows lies within 150 µm of a gate group. Their
  inputs are tied, their outputs open; the flip-flops are on no clock tree
  and no scan chain. Utilization is 53.5% with them and about 53.2%
  without (floorplan check, r29), against 53.0% in release 1.2.
- Pins: `make pins` and `make pins-final` hold the die and every port's
  layer, shape and place to release 1.2's (`tests/cases/pins_release_1_2.txt`,
  written by `tests/pins.py` from release 1.2's final DEF); `make
  pins-fault` fails on a pin moved by a track.
- Port buffers: each stands beside its pin, sized for its load
  (`flow/port_buffers.tcl`). The worst hclk path spent 0.88 ns in the
  `sg13g2_buf_1` `output12083` in r22; in r26, with the buffers at their
  pins, the hclk group had +1.867 ns. In r29, after power recovery sized
  cells down on paths with slack to spare, it has +1.267 ns (release 1.2:
  +1.272 ns).
- Extraction and repair: the flow's estimates follow sign-off's corners,
  and the routed and final reports read sign-off's own extraction of each
  DEF, one mode and corner a session (difference to sign-off's slack check
  at the slow corner: 0.0 ps in both modes, r23, and r29's final report
  gives sign-off's +0.0491 ns and +0.0579 ns). With both corners loaded,
  this build's global-route estimates add 1.4 to 1.9 fF to each net and
  read the worst path 0.3 ns worse than sign-off; global routing now
  repairs on the slow corner alone and then sizes cells down where paths
  have slack (runs/r27), which took utilization from 54.1% (r26) to 53.5%.
  The ECO on the routed design repairs on sign-off's extraction (r29: 84
  cells resized, 89 hold buffers, from -0.111 to +0.049 ns).
- Metal-only trial (`make rev4-layout`, `make rev4-signoff`): on a copy of
  the final database `ID` is set to 4 by moving three bit nets between
  their tie cells, with no cell added, moved or removed. On release 2.0's
  layout (the working build of r28, whose final DEF is r29's), sign-off's
  `lock`, `frozen` (base layers, ports, pins, pin order, outline, clock
  trees, and Metal4 to TopMetal2 with their vias: 0 changes), `routing`,
  `lvs`, `equiv` and `rtl` passed against a copy of the RTL that reads 4,
  and `drc` passed in a run of its own (runs/r29). A recorded trial, not a
  release.

Release 2.0 against release 1.2's margins, on sign-off's extraction (r29,
sign-off's slack check and the flow's final report, which agree; release
1.2 from the hand-off checks of r22's clean clone):

| Group, mode, corner | Release 1.2 | Release 2.0 (r29) |
|---|---|---|
| setup, `func`, slow, worst | +0.0575 (core_clk) | +0.0491 (path delay, a lane crossing) |
| setup, `func`, slow, core_clk | +0.0575 | +0.050 |
| setup, `func`, slow, hclk | +1.2718 | +1.267 |
| setup, `func`, slow, path delay (crossings) | +0.2109 | +0.049 |
| setup, `func`, slow, lane_clk0 to 3 | +3.289, +3.399, +2.873, +3.366 | +3.083, +2.627, +3.717, +3.199 |
| setup, `shift`, slow, worst | +0.2109 | +0.0491 |
| hold, `func`, fast, worst | +0.1026 | +0.0910 |
| hold, `shift`, fast, worst | +0.0591 | +0.0579 |

Every target is met, but release 1.2's margins are not all kept: the lane
crossings' bound (the path delay group, worst in both modes:
`g_lane[0].u_lane_rx.entry[2][32]` to `u_align.g_pointer[0].pointer[3]`)
has +0.049 ns against +0.211 ns, the core clock 8 ps less, hold in `shift`
1 ps less and in `func` 12 ps less. Power recovery at global routing sized
down cells on paths that the estimates read with slack to spare, which the
routed design did not have; without it (r27) the margins were +0.126 ns
(`func`), +0.328 ns (`shift`) and +0.058 ns (hold), at 53.8% utilization,
outside the limit. The core clock's insertion delay is 2.634 ns at the slow
corner against 1.988 ns in release 1.2, within 3.0 ns; its cause was not
looked for.

The kit's density rules ran on release 2.0's GDS (r29's build, with the
main rules, `signoff run signoff/hamburg_acq_density.toml --only drc`, 57
minutes, run r29): the main rules gave no marker, and the density rules 133
markers, all for want of fill, since the block's GDS carries no metal or
Activ fill: M1Fil.h 5, M2Fil.h, M3Fil.h, M4Fil.h and M5Fil.h 30 each (the
800 µm windows), and the global minimum densities AFil.g, M1.j to M5.j,
TM1.c and TM2.c once each. On release 1.2's GDS the same rules gave 132
(M1Fil.h 4). The kit's extra rules were not run on 2.0's GDS: on release
1.2's (`signoff/hamburg_acq_decks.toml`) they had not finished after 180
minutes, which the check failed. Fill is not part of the block.

Open for release 2.0:

- The density rules' 133 markers on 2.0's GDS (no fill in the block), and
  the kit's extra rules, not run on 2.0's GDS.
- Release 1.2's margins, as the table above gives.
- `make unit-regs` fails its test of both resets together (see *Open
  items and known weaknesses*); the target is not among the own checks.

How to build each release: release 2.0 is commit 31067ee and the top of
this tree (`make layout`, `make signoff`, `make rev4-signoff` for the
trial). Release 1.3 is commit 522ddad (`make signoff` there builds release
1.2 and ECO 1 on it, and `make eco1-signoff` signs off revision 2). Release
1.2 is commit fa343e9 (`make signoff`). Each builds from a clean clone of
its commit.

## Release 1.3 (revision 2, ECO 1)

Revision 2 adds the lanes of the counted overrun events in `LOST[19:16]`
and reads 0x48410002 in `ID` (*Hamburg-ACQ interface*, section
*Revisions*). It is built as ECO 1 (*Hamburg-ACQ specification*, section
*Revision 2 and ECO 1*). Release 1.2 has no spare cells, so the ECO adds
cells to the base layers. The RTL, bench, model and test-data changes are
the patches in `eco/`, applied to a copy; the patch of the frozen netlist
comes from the resynthesized RTL (59 cells, 25 nets of the frozen netlist
tapped, each proved over every value of its inputs); and `flow/eco1.tcl`
places it into release 1.2's final database with every start cell locked.
Its own sign-off configuration, `signoff/hamburg_acq_eco1.toml`, includes
the same locked limits and holds the layout to release 1.2's with a
`[frozen]` table. ![ECO 1's cells](doc/images/eco1.png) marks the added
cells (run r22, commit 522ddad).

Release 1.3 is commit 522ddad for everything that builds; later commits
add its recorded figures (`runs/signoff.csv`), the pending row and
documents, and two own checks of revision 2 (`make eco1-saturation`,
`make eco1-long-sim`, run in the working build, not in the clone). From a
clean clone of 522ddad into an empty folder with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record` built release 1.2 and ECO 1 on it and
gave **SIGNOFF PASS** for release 1.2 (29 passed); its sign-off of revision
2 was ended by the kernel for lack of memory after 21 passed checks, while
`--release` of revision 2 ran beside it, and `make eco1-signoff
SIGNOFF_FLAGS=--record` run again alone in the same clone gave **SIGNOFF
PASS** (31 passed). Every one of the project's own checks passed on both
layouts. `signoff run --release` on that build gave **SIGNOFF PASS** for
both configurations (30 and 32 passed; runs/r22). The ECO's final DEF and
hand-off views are byte for byte those of the working build, whose whole
sign-off of revision 2 also passed (31 passed). What is signed off: revision 2's RTL,
its layout and hand-off views as that build makes them, against every check
of the sign-off command with the release bars, including the `[frozen]`
check against release 1.2's final layout and the ECO's goals.

| ECO target | Goal | Measured (run r22) |
|---|---|---|
| cells moved, removed, resized | 0 | 0, 0, 0 |
| cells added | at most 118 (twice the planned 59) | 114: 16 flip-flops, 43 gates, 15 copies of tapped gates, 17 tap buffers, 23 drive buffers |
| nets rerouted | recorded | 261 (sign-off's `frozen`); 231 nets touched by the ECO stage |
| worst setup and hold slack of each mode and corner (sign-off's goals) | release 1.2 less 20 ps | met at all 12: setup `func` +0.057 ns (1.2: +0.057), `shift` +0.198 ns (1.2: +0.211); hold +0.103 and +0.059 ns (1.2: the same) |
| worst slack of each path group | release 1.2 less 20 ps | **missed by the hclk setup group**: +0.932 ns against +1.272 ns at the slow corner (pending); every other group within 18 ps |
| core clock skew, own, slow / fast | 0.6 ns | 0.251 / 0.122 ns, as release 1.2 |
| equivalence | proved | sign-off's `equiv` and `rtl` pass; `make eco1-equivalence-final` equivalent |
| scan flush, own | every chain | 16 of 16 with the new lengths |
| floorplan, keep-out, Gray report, hand-off models, own | as release 1.2 | pass |
| bench of revision 2 | 12 runs, under 40 s, on RTL and netlists | 12 of 12 (sign-off's `bench`, 22.6 s), `gatesim` passed; fails on revision 1's RTL and on the planted dropped lane bit (`faults`) |
| coverage, mutants on revision 2 | 90%; 26 of 30, 14 of 20 | 99.4% lines, 98.7% branches; 26 of 30, 17 of 20 |

The hclk group's miss was not tried against a resize of the port buffer
`output12083` in place, an `sg13g2_buf_1` that spent 0.88 ns of that path;
the pending row's reason leaves this out. Revision 2 mends the read bits
after release 1.2's read mux, so the read of `ahb_hrdata[19]` from the word address passes the
new `sg13g2_a21o_2` and a tap buffer, 0.48 ns together; one gate in series
costs at least about 0.2 ns at the slow corner, so no placement of the mend
comes within 20 ps. The output budget of 6.4 ns holds with 0.93 ns. The
Liberty arcs of the read data grow with it (*Hamburg-ACQ integration
notes*, section *Revision 2*).

Release 1.2 builds from its own commit. This tree's flow differs from it
since commit fcba6db (see *Open items and known weaknesses*).

## Release 1.2

Release 1.2 is commit fa343e9 (RTL a326c36, the RTL of 1.1); later commits
change documents, run records and the layout picture only. From a clean
clone of it into an empty folder with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` rebuilt synthesis to GDS with the ECO on the frozen
outline in 1 h 25 min 36 s, gave **SIGNOFF PASS (29 passed)** and passed
every one of the project's own checks; `signoff run
signoff/hamburg_acq.toml --release` on that build gave **SIGNOFF PASS**
(runs/r19). What is signed off: the RTL, the layout and its hand-off views
as that build makes them, against every check of the sign-off command with
the release bars. The worst paths: setup +0.057 ns (`func`, slow corner,
`u_nsu.high_shift[0]` to `u_nsu.u_boundary.product_high[0][25]`), hold
+0.059 ns (`shift`, fast corner, `lane_word0[21]` to the lane 0 capture
register), +0.103 ns in `func`.

What changed from 1.1, and why:

- Bench (commit 91ebde1): the settings and status transfers had run only
  at the clocks' own periods (`hclk` at half `core_clk`'s rate), where a
  settings transfer started before the synchronized acknowledge falls
  (survivor 10 of the mutants check) still reaches the core. `handshake`
  adds nine ratio episodes: `core_clk` at 26 MHz (six) and at 10 MHz (one)
  against `hclk` at 70 MHz, as at bring-up before the synthesizer locks, and
  `hclk` at 17.5 MHz against `core_clk` at 140 MHz (two), with every setting
  written back to back and a last `SHIFT` landing in a transfer in flight;
  the first window after each must match the model with the last `SHIFT`.
  Survivor 10 applied by hand fails five of the seven slow-core episodes at
  seed 1 (runs/r18); the mutants check catches 26 of 30 and 17 of 20.
- Specification and integration notes: the clock ratios for which the
  transfers hold, `core_clk` slower or changing only while acquisition is
  off, a glitch-free clock switch, and a core reset of at least four
  periods of the slowest clock at a slower `core_clk` (*Hamburg-ACQ
  specification*, sections *Clock-domain crossings* and *Minimum lengths*;
  *Hamburg-ACQ integration notes*, section *Clocks*).
- `signoff/pending` removed (no row left), and with it the project's own
  mutation script and its make target, since the sign-off check stands.
- RTL, constraints and flow: unchanged. The layout is that of 1.1 (the same
  final DEF, byte for byte, and the same synthesized netlist), and the 16
  recorded figures equal r17's digit for digit.

Still open, as weaknesses that no check of the sign-off fails on (see *Open
items and known weaknesses*): the rtl check's 1,785 registers on random
cycles (not a full proof), the uncounted overwrite within 3.5 ns of a pop,
the weights' latency of 143 to 150 cycles against 160 in the unit bench,
the kit's extra DRC rules and density rules not run, and the TopMetal1
straps over the keep-out with no via down.

## Release 1.1

Release 1.1 is commit b93d2a0 (RTL a326c36); later commits change documents,
run records and the layout picture only. From a clean clone of it into an
empty build folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt synthesis
to GDS with the ECO on the frozen outline, gave SIGNOFF OPEN (28 passed,
`mutants` open, the figures recorded) and passed every one of the project's
own checks; `signoff run signoff/hamburg_acq.toml --release` on that build
gave **SIGNOFF FAIL (not signed off): 29 passed; failed: mutants** (runs/r17).
Each layout figure of the targets table above is the same in r14 and r17.
An earlier release run of 1.1, r15 on commit 0fc1274, had the same layout
and 24 of 30; the bench of b93d2a0 replaces it.

**Release 1.1 is not signed off.** The release bars allow no open item, and
the mutants check catches 25 of 30 mutants over all modules, one under its
bar of 26. The five survivors (runs/r14, r16): the solve's wait moved to an
earlier step, which only delays the weights by 9 cycles within their
160-cycle bound; the chips of units 5 to 23 negated in the later passes,
which the exact |I| + |Q| does not see; and `busy`, `threshold_held`'s reset
and an early settings transfer, which act only in cases that the
specification's timeline or clocks exclude.

What changed from 1.0, and why:

- RTL (commit a326c36), for sign-off's mutants report (runs/r04, r13): the
  five variable field writes (`inverse_y1` and `inverse_z` in the
  null-steering unit, `out_data` in the beamformer) are decoded writes, one
  field per enable. The check's netlist wrote them as reads at a negative
  base, which its simulator took wrongly, so the check could not run. The
  RTL is proved equal to 1.0's, register by register (`make
  rtl-equivalence`), and that proof fails on a planted fault. Synthesis
  grew by 500 cells (92,356), with the same 11,448 registers.
- Bench (commit 182632c): `registers` rotates `CODE` so that the peak falls
  into every lag unit, in the first pass and in a later one, and runs a
  window with `test_mode` high; `hclk_reset` times `STATUS` after an
  `hresetn`. These raised the check from 22 to 24 of 30 and from 16 to 17 of
  20. Bench (commit 0fd4465): `registers` adds 72 windows whose samples are
  moved by 1 to 3, so that the peak falls on lag phases 0, 3 and 2 in a
  later pass of every lag unit; this raised the check to 25 of 30. The gate
  monitor of the project's builds checks the clock gates' idle rules and
  that no aligned-word register loads from an empty lane, the two survivors
  of the project's mutation script with effects; `make monitor-faults` shows
  it failing on both.
- Layout: rebuilt from the revised RTL with the same flow and outline;
  setup +0.057 ns and hold +0.059 ns at sign-off (1.0: +0.054, +0.058).

Still open, with figures and causes: the mutants bar (above); the rtl
check's 1,785 registers on random cycles (not a full proof); the uncounted
overwrite within 3.5 ns of a pop; the weights' latency of 143 to 150 cycles
against 160 in the unit bench; the kit's extra DRC rules and density rules
not run (see *Open items and known weaknesses*).

## Release 1.0

Release 1.0 is commit e949448 (RTL ee0c883) and stays buildable from that
commit. From a clean clone of it, `make signoff` gave SIGNOFF OPEN with 29
checks passed and `mutants` pending, and `signoff run --release` gave
**SIGNOFF FAIL (not signed off): 29 passed; failed: mutants** (runs/r13):
the mutants check could not run on that RTL, because its own simulation of
five variable part-select writes took the wrong bits (runs/r04). Its figures
(run r11): setup +0.054 ns, hold +0.058 ns, core skew 0.234 / 0.108 ns,
91,856 synthesized cells, 1.67 mm² of cells, 160.3 mW; the project's
mutation script caught 27 of 30 and 17 of 20.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on the RTL and the bench
(lock, design, bench, coverage, mutants), the flow through global placement,
the equivalence check of that netlist against the RTL, the early sign-off of
the placed design, the project's floorplan, scan and spare check with its
planted faults, the pin check against release 1.2 with its planted fault,
and the register block at a saturated `LOST` count with its planted fault
(`make saturation saturation-fault`, about 30 s each). From a clean clone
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
| `make monitor-faults` | the gate monitor of the project's builds failing on two planted faults |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC of both modes, pin order and the Gray report, in build/handoff |
| `make saturation`, `make saturation-fault` | the core register block alone at a saturated `LOST` count (`tests/saturation_tb.sv`), and the same bench failing on a copy whose lane bits ignore the saturation |
| `make unit-regs` | the register unit bench (`tb/unit/regs_tb.sv`); its test of both resets together fails (see *Open items and known weaknesses*) |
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

This tree builds release 2.0. Releases 1.2 and 1.3 build from their own
commits (see *Release 2.0*, how to build each release).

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
