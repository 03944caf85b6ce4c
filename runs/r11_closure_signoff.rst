r11: the whole sign-off of the closure flow
===========================================

Commit 97e6425 (RTL ee0c883) with ``make signoff SIGNOFF_FLAGS=--record``:
floorplan to GDS on the frozen core of 2,410.08 × 2,007.18 µm with the ECO
stage, the whole sign-off (out build/signoff_full, 1,025 s), then the
project's own checks. The layout is the same as r10's: the flow with 8
threads gave the same ECO (9 cells resized, 63 hold buffers, 97 instances
changed, 69 nets rerouted) and the same flow report.

The verdict::

    OPEN  mutants      0 of 1 items passed
            error run: with no mutant on, run test=workload of hamburg_acq_tb
            does not pass on the RTL as Yosys reads it: BENCH FAIL, after:
            36779073 ERROR no report for window 0 (symbols 0 to 15)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1791 of 37417 compare points rest on
            20000 random cycles (u_beamformer.pair_i[0][10], ...)
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF OPEN hamburg_acq (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

=========================== ============== ==================
Figure                      r07            r11
=========================== ============== ==================
setup slack, sign-off       +0.100 ns      +0.054 ns
hold slack, sign-off        +0.005 ns      +0.058 ns
core skew, own, slow / fast 0.211 / 0.093  0.234 / 0.108 ns
clock_skew, sign-off        0.190 ns       0.184 ns
synthesized cells           91,856         91,856
logic cells, registers      87,244, 11,448 87,244, 11,448
cell area                   1.660 mm²      1.673 mm²
utilization, sign-off count 53.2%          53.5%
global route overflow       0              0
router violations           0              0
power, workload, typical    160.2 mW       160.3 mW
static IR drop              0.09%          0.09% (1.08 mV)
electrical                  18 of 19       19 of 19
=========================== ============== ==================

Worst path of each group at sign-off:

- core, setup: ``u_nsu.u_rotate.product_second`` (gated arithmetic clock)
  to ``u_nsu.hand_x_q[2][8]`` (core clock), +0.054 ns at the slow corner.
- lane crossings (3.5 ns bound): ``g_lane[2].u_lane_rx.entry[2][33]`` to
  ``u_align.g_pointer[0].pointer[3]``, +0.055 ns.
- hclk: ``u_ahb_regs.data_word[1]`` to ``ahb_hrdata[24]``, +1.435 ns.
- shift mode, setup: +0.055 ns (the same lane crossing); every test clock
  over 22 ns.
- hold, fast corner: ``shift``, ``lane_word0[14]`` to
  ``g_lane[0].u_lane_rx.capture_word[14]``, +0.058 ns; ``func``,
  ``u_accumulator.g_antenna[2].g_phase[1].sum_i[0]`` into the SRAM of
  ``g_macro[4]``, +0.095 ns.

Core clock arrivals by group of sinks at the slow corner, on sign-off's
extraction (``make clock-groups``, run on this layout afterwards):

================================= ====== ========= =========
Group                             Sinks  Earliest  Latest
================================= ====== ========= =========
SRAM clock pins                   18     1.995 ns  2.103 ns
lag units, gated                  2,901  2.106 ns  2.211 ns
code register, gated              254    2.104 ns  2.144 ns
null-steering unit, gated         1,733  2.126 ns  2.229 ns
ungated, north-east quarter       1,912  2.062 ns  2.187 ns
ungated, north-west quarter       1,478  2.047 ns  2.186 ns
ungated, south-east quarter       478    2.036 ns  2.182 ns
ungated, south-west quarter       620    2.036 ns  2.184 ns
================================= ====== ========= =========

The spread is set by the gated branches, which end 0.03 to 0.04 ns after
the latest ungated flip-flop, and by the SRAM clock pins, which the flow
brings to within half a buffer of the earliest flip-flop. The worst setup
path launches from the latest group (the null-steering unit's gated
registers) and captures on an early ungated register.

The project's own checks (``make signoff`` after the sign-off, 54 min in
all with the flow):

- clock trees on sign-off's extraction: core skew 0.234 ns slow and
  0.108 ns fast (limit 0.6), insertion at most 2.229 ns (limit 3.0); lanes
  at most 0.558 ns and 0.015 ns of skew; hclk 0.023 ns of skew.
- Gray pointer buses: spread at most 0.519 ns and source to first stage at
  most 0.844 ns, both on lane 1 at the slow corner (limits 1.0 and 3.5 ns).
- hand-off views: abstract, models (within 8 ps of flat timing at the slow
  corner, 2 ps at the fast), resolved constraints (every group within 1 ps
  of the project's), pin order; each planted fault failed its check.
- equivalence of the final netlist with the synthesized one, and of that
  with the RTL: both jobs exit 0.
- scan flush of the routed netlist: 16 of 16 chains (853 flip-flops in
  chains 0 to 9, 846 in chain 10, 314 in each lane chain, 816 in the hclk
  chain); the cut chain 12 failed as planted.
- floorplan check of the routed design: 53.5% utilization, no cell and no
  shape below TopMetal1 in the keep-out.
- clock and Gray checks on planted delays and an open clock pin: each
  failed as planted.
- four-state simulation: 12 of 12 runs pass with the SRAMs starting
  unknown. Its planted fault did not apply: the patch that skips the
  factor's start-up still named the start-up code as it stood before commit
  26325c9, so the target stopped before simulating. The patch was rewritten
  for the current RTL; the planted fault then failed the workload run (no
  report for windows 0 to 2).
- the 300-symbol run at seed 7: 18 windows, 1 alignment, no sample lost,
  overwritten or duplicated.
- the project's mutation script: 27 of 30 caught, and 17 of 20 in control
  logic (bars 26 and 14). The six survivors, by reading of the RTL:

  - ``lane_align.sv:170``, lane 2's data register loads while the lane is
    empty. The register is read only after a pop of all four lanes, so no
    output changes in simulation; the guard keeps the core from sampling an
    entry while the lane clock writes it, which only a timing check sees.
  - ``lane_align.sv:149``, ``abandon`` stuck at 0. No unit reads
    ``abandon``: the accumulator and the null-steering unit keep no state
    across an abandoned window, which never reaches the last word that
    hands a window on to the beamformer and the correlator.
  - ``correlator.sv:155``, the broadcast word loads the stored word in every
    cycle. The lag units take the word only with ``take``, which the
    mutant leaves as it was.
  - ``correlator.sv:95``, the read position's reset value 1 instead of 0.
    The position is set to 0 when the first pass ends, before any read.
  - ``nsu.sv:797``, the idle count of the arithmetic clock gate never counts
    down. The gated clock then runs on while idle; registers on it change
    only with valid data, so only power changes.
  - ``nsu_solve.sv:219``, the zero test of the solve's sum compares with
    2^18 instead of 0. An all-zero sum then keeps a zero mantissa with a
    low exponent, which the following sums ignore: the reference model with
    its zero test removed gave the same weights and reports for three
    windows of the main data with antenna 3 silent, whose solve sums for
    that antenna are all zero. The mutant changes results only for a sum of
    exactly 2^18 + 0j, which no bench run is known to reach; no better test
    was written.

Next: a release run from a clean clone (``make signoff`` and ``signoff run
--release``). For more setup margin, the null-steering unit's gated
subtree could be brought 0.05 ns earlier, to the middle of the ungated
arrivals.
