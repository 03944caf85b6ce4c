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

![Placed layout](doc/images/layout.png)

The picture is the routed design of run r06 (commit 1834725, frozen RTL
299d64c): accumulator macros in two columns of four on the west, the
null-steering unit's 64x64 and the correlator's 256x64 along the north edge
with their pins down, lanes on the south edge west of the 180 µm keep-out in
the south-east corner.

**Status: not signed off.** RTL is frozen (commit 299d64c) with its outline.
On the frozen layout `signoff` gives SIGNOFF OPEN: 29 checks pass, and
`mutants` is pending as a fault of the command: its own netlist of the unmutated RTL fails
the bench while the RTL and every netlist of the flow pass it (runs/r04). The
project's mutation script stands in. `signoff/pending` lists the open item.

## Targets and results

Figures are from run r06 (commit 1834725, RTL 299d64c) unless a row says
otherwise; "own" marks the project's own scripts, the rest are `signoff`'s.

| Target | Specification | Measured |
|---|---|---|
| core clock, setup at 1.08 V 125 C, 5% OCV, extracted | 140 MHz (7.142 ns), 210 ps uncertainty | +0.070 ns worst slack, both modes |
| lane clocks, hclk | 124.8 MHz, 70 MHz | met (slack check, 36 of 36 items) |
| hold, fast and slow corners | 50 ps uncertainty | +0.044 ns worst slack |
| skew, own, slow / fast | core 0.6, lanes 0.5, hclk 0.8 ns | core 0.591 / 0.265, lanes 0.018, hclk 0.035 ns |
| insertion delay, own | core 3.0, lanes 2.7 ns | core 2.58, lanes 0.55 ns at most |
| Gray buses, own, both corners | spread < 1.0 ns, delay < 3.5 ns | spread 0.376 ns, delay 0.698 ns at most (lane 0, slow corner) |
| crossings and asynchronous inputs | bounded at 3.5 ns | met (constrained, crossings) |
| utilization, outline, own and sign-off | 53%, 1.2 : 1, fixed at RTL freeze | 53.1%, 1.201 : 1, core 2,410.08 x 2,007.18 µm, die 2,430.24 x 2,029.86 µm |
| keep-out, own | no cell, no shape below TopMetal1 | none |
| static IR drop | 2.5% a rail | 0.09% (supplies ideal at the TopMetal1 pins) |
| DRC, LVS | clean | clean (kit's main rules; extra rules off, as allowed over 10,000 cells) |
| window deadline, bench workload | 508 lags within 2,100 core cycles | 1,950 cycles |
| lost samples, bench workload | 0 | 0 |
| 300-symbol run, random phases and skews to 3 words | no loss, every window aligned | passes (`make long-sim`) |
| size | about 32,000 cells planned; at most 96,000 logic cells | 87,160 logic cells (r02), far above the plan at every lag unit count |
| correlator lag units | 28 planned, 24 to 32 | 24 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.6% of branches |
| equivalence, placed and final netlists to RTL | proved | proved (`make equivalence`, `make equivalence-final`) |
| scan, own, routed netlist | 16 chains, single clock domain each | 16 of 16 flushed (`make scan-flush`); a cut chain fails |
| mutants | 26 of 30, 14 of 20 | pending (tool); own script 27 of 30, 16 of 20 (commit 5f6428d) |

## Open items and known weaknesses

- `signoff` mutants check: pending as a tool fault (runs/r04).
- A 2-word valid gap on the latest lane at almost 4 words of skew is not
  counted as an overrun; the marker check drops the window at the next
  symbol instead (bench `overrun` covers gaps of 3 and 4 words).
- The core clock's skew at the slow corner is 0.591 ns against 0.6 ns.
- The weights arrive 143 to 150 cycles after a window's last snapshot in
  the unit bench, against 160.
- Flagged DETECT and OVERRUN bits are set by a core reset, because the
  counts return to 0; software clears them.
- The kit's extra DRC rules and the density rules were not run.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on the RTL and the bench
(lock, design, bench, mutants), the flow through global placement, the
equivalence check of that netlist against the RTL, the early sign-off of the
placed design, and the project's floorplan and scan check with its planted
fault. Other targets:

| target | what it does |
|---|---|
| `make bench` | every bench run in Verilator, outside sign-off |
| `make long-sim` | the 300-symbol run with random lane phases and skews |
| `make vectors` | the bench vectors from the reference model |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan, global placement |
| `make placed-timing` | timing repair on the placed design and its slow-corner report |
| `make layout` | the rest of the flow to the final DEF and GDS |
| `make four-state` | every bench run in the four-state simulator, SRAMs starting unknown |
| `make mutants` | the project's mutation script, standing in for the pending check |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC of both modes, pin order and the Gray report, in build/handoff |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the own checks |

Required tools: the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts, OpenROAD, Yosys,
Verilator 5, KLayout, Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`build/` holds every result and is not committed.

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
