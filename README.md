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

![Routed layout](doc/images/layout.png)

The picture is the routed design of run r11 (commit 97e6425, RTL ee0c883),
written by `make final-picture`: accumulator macros in two columns of four
on the west, the null-steering unit's 64x64 and the correlator's 256x64
along the north edge with their pins down, lanes on the south edge west of
the 180 µm keep-out in the south-east corner.

**Status: not signed off.** On the frozen outline, `make signoff` (run r11)
gives SIGNOFF OPEN: 28 checks pass and `mutants` is pending as a fault of the
sign-off command. Its own netlist of the unmutated RTL fails the bench,
because the simulator that runs it reads five variable part-select writes
wrongly, while the RTL and every netlist of the flow pass the same bench
(runs/r04; seen again with signoff 1.6d in run r11). The project's
mutation script stands in for the check. `signoff/pending` lists the open
item, and the release bars cannot pass while it is open (see *Release 1.0*).

## Targets and results

Figures are from run r11 (commit 97e6425, RTL ee0c883), the whole sign-off
on the frozen outline, unless a row says otherwise; "own" marks the
project's own scripts, run by `make signoff` on sign-off's extraction, the
rest are `signoff`'s.

| Target | Specification | Measured |
|---|---|---|
| core clock, setup at 1.08 V 125 C, 5% OCV, extracted | 140 MHz (7.142 ns), 210 ps uncertainty | +0.054 ns worst slack (`func`), +0.055 ns (`shift`) |
| lane clocks, hclk | 124.8 MHz, 70 MHz | met (slack check, 36 of 36 items); lane crossings +0.055 ns to their 3.5 ns bound |
| hold, fast and slow corners | 50 ps uncertainty | +0.058 ns worst slack (`shift`, a lane input), +0.095 ns in `func` |
| skew, own, slow / fast | core 0.6, lanes 0.5, hclk 0.8 ns | core 0.234 / 0.108, lanes 0.015, hclk 0.023 ns |
| insertion delay, own | core 3.0, lanes 2.7 ns | core 2.229, lanes 0.558 ns at most |
| Gray buses, own, both corners | spread < 1.0 ns, delay < 3.5 ns | spread 0.519 ns, delay 0.844 ns at most (lane 1, slow corner) |
| crossings and asynchronous inputs | bounded at 3.5 ns | met (constrained, crossings) |
| utilization, outline, own and sign-off | 53%, 1.2 : 1, fixed at RTL freeze | 53.5%, 1.201 : 1, core 2,410.08 x 2,007.18 µm, die 2,430.24 x 2,029.86 µm |
| keep-out, own | no cell, no shape below TopMetal1 | none |
| static IR drop | 2.5% a rail | 0.09% (supplies ideal at the TopMetal1 pins) |
| DRC, LVS | clean | clean (kit's main rules; extra rules and density off, as allowed over 10,000 cells) |
| window deadline, bench workload | 508 lags within 2,100 core cycles | 1,950 cycles |
| lost samples, bench workload | 0 | 0 |
| 300-symbol run, random phases and skews to 3 words | no loss, every window aligned | 18 windows, 1 alignment, 0 lost, 0 duplicated at seeds 7, 11 and 23 (runs/r12) |
| size | about 87,000 cells and 1.65 mm² planned; at most 174,000 cells | 87,244 logic cells, 91,856 synthesized, 11,448 registers; 1.67 mm² of cells |
| correlator lag units | 24 | 24 |
| power, workload at the typical corner | no limit | 160.3 mW |
| coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches |
| equivalence, RTL to final netlist | proved | sign-off's rtl check passes with no exception (1,791 registers on random cycles, not proved); `make equivalence` and `make equivalence-final` prove the placed and final netlists |
| scan, own, routed netlist | 16 chains, single clock domain each | 16 of 16 flushed (`make scan-flush`): chains of 853 (846 in chain 10) on core_clk, 314 on each lane clock, 816 on hclk; a cut chain fails |
| hand-off models, own | within 20 ps of flat timing | within 8 ps (slow) and 2 ps (fast) |
| mutants | 26 of 30, 14 of 20 | pending (tool); own script 27 of 30 and 17 of 20 caught (r11), six survivors listed in runs/r11 |

## Open items and known weaknesses

- `signoff` mutants check: pending as a tool fault (runs/r04): Verilator
  takes the wrong bits for the part-select writes that Yosys writes as
  `x[$signed(offset) +: w]` with a negative offset. Retried with signoff
  1.6d: the same five lines, the same failure. Writing those five RTL lines
  as shifts lets the check run, but the RTL is legal and frozen, so they
  stay as written.
- The project's mutation script leaves six survivors (runs/r11). Five
  change no output, by reading of the RTL. The sixth, the null-steering
  solve's zero test comparing with 2^18, changes results only for a sum of
  exactly 2^18 + 0j, which no bench run is known to reach; no test answers
  it.
- The rtl check is not a full proof: the next states of 1,791 of 11,442
  registers rest on 64 random runs of 20,000 cycles, not on a proof: 1,200
  in the null-steering unit's arithmetic, 549 in the beamformer's
  multipliers, weights and sums, and 42 in the peak detector's magnitudes.
- A lane that writes the word eight later into the head entry within
  3.5 ns plus setup before the core edge that pops it can give the core a
  mixed word with the old lap bit, and no overrun is counted for it
  (*Hamburg-ACQ specification*, section *Overrun*). No bench run places a
  write in that window.
- Sign-off's bench runs without the buffer monitor, so it does not count
  overwritten or duplicated samples; the project's builds bind it.
- The weights arrive 143 to 150 cycles after a window's last snapshot in
  the unit bench, against 160.
- The kit's extra DRC rules and the density rules were not run.
- The TopMetal1 straps cross the keep-out, with no via down (*Hamburg-ACQ
  integration notes*, section *Keep-out*).
- The flow's final report reads the typical extraction at both corners, so
  its setup slack reads 0.06 ns (r11) to 0.13 ns (r09) better than
  sign-off's; the ECO stage repairs on sign-off's own extraction instead.

## Release 1.0

Release 1.0 is commit e949448 (RTL ee0c883); later commits change documents
only. From a clean clone of it, `make signoff` rebuilt the layout (the same
as run r11), gave SIGNOFF OPEN with 29 checks passed and `mutants` pending,
and passed every one of the project's own checks; `signoff run
signoff/hamburg_acq.toml --release` on that build gave **SIGNOFF FAIL (not
signed off): 29 passed; failed: mutants** (runs/r13). Every figure in the
targets table above was compared with that run and is the same.

**The block is not signed off.** The release bars allow no open item, and
the sign-off command's mutants check cannot run on this RTL: its own
simulation of five legal variable part-select writes takes the wrong bits,
so its unmutated netlist fails the bench (runs/r04). The project's mutation
script stands in: 27 of 30 and 17 of 20 caught (bars 26 and 14).

What the other 29 checks pass on the release build: lock, design, bench,
coverage (99.4% of lines, 98.7% of branches), gate-level simulation, size
(87,244 logic cells of 174,000), equivalence and the rtl check, structure,
crossings, placement, macros, grid, routing, antenna, power (160.3 mW), IR
drop (0.09%), DRC and LVS (main rules), corners, parasitics, slack (setup
+0.054 ns, hold +0.058 ns), clocks, electrical, constraints, exceptions,
goals (the frozen outline) and the record of figures.

Open items with their figures and causes, as listed under *Open items and
known weaknesses*: the mutants check (tool fault, above); the rtl check's
1,791 registers on random cycles (not a full proof); six survivors of the
mutation script, one of them (the null-steering solve's zero test) with no
test that reaches it; the uncounted overwrite within 3.5 ns of a pop; the weights'
latency of 143 to 150 cycles against 160 in the unit bench; the kit's extra
DRC rules and density rules not run.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on the RTL and the bench
(lock, design, bench, coverage, mutants), the flow through global placement,
the equivalence check of that netlist against the RTL, the early sign-off of
the placed design, and the project's floorplan and scan check with its
planted fault. `.ci/run` took 4 minutes from a clean clone of commit
f1ee24e with an empty HOME (8 threads). Other targets:

| target | what it does |
|---|---|
| `make bench` | every bench run in Verilator, outside sign-off |
| `make long-sim` | the 300-symbol run with random lane phases and skews |
| `make vectors` | the bench vectors from the reference model |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan, global placement |
| `make placed-timing` | timing repair on the placed design and its slow-corner report |
| `make routed` | clock trees, global and detailed routing, fill, and the routed design's DEF with its report |
| `make eco` | sign-off's extraction of the routed design, then the timing ECO on it (`flow/eco.tcl`) |
| `make layout` | the whole flow to the final DEF and GDS, the ECO included |
| `make clock-check`, `make gray-check`, `make clock-groups` | clock trees, Gray pointer buses and the core clock's arrivals by group of sinks, at both corners |
| `make final-picture` | the picture of the routed design (`build/flow/layout.png`, committed as `doc/images/layout.png`) |
| `make four-state` | every bench run in the four-state simulator, SRAMs starting unknown |
| `make mutants` | the project's mutation script, standing in for the pending check |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC of both modes, pin order and the Gray report, in build/handoff |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the own checks |

Required tools: the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts, OpenROAD, Yosys,
Verilator 5, KLayout, ImageMagick's `convert` for the picture, Python 3
with NumPy, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`build/` holds every result and is not committed. Flow stages are redone
when the content of one of their sources changes, not its date.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the top-level testbench (`tb/unit/` the unit benches) |
| `model/` | the bit-exact reference model in Python |
| `tests/` | vectors and their generator (`tests/cases/`), the project's own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and the floorplan, macro, pin, power, scan and report scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
