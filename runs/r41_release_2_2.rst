r41 to r43: release 2.2
========================

Release 2.2 mends three faults of release 2.1 (a finished window lost after
a lane pause, the lane reset's copy in the core used as data, the first
status load after a core reset at a slow ``hclk``) and a fourth of the same
cause in the settings transfer. Each change has a unit bench that fails on
a planted copy of release 2.1's behaviour (commits e58e7d8 and 82f64a7):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Result on the RTL of e58e7d8 (82f64a7 for the test-mode run)
   * - ``make unit-beamformer``, ``unit-beamformer-fault``
     - 9 of 9 runs pass (12 s); on the old start rule the bench fails
       with "no read for 64 cycles" (window 1 never starts)
   * - ``make unit-pause``, ``unit-pause-fault``
     - 8 of 8 runs pass (14 s); on the old start rule, with every lane
       paused 400 lane cycles after word 112 of symbol 15, window 0 is
       reported 4,205 core cycles after its last word with window 1's
       peak, and ``WINDOWS`` reads 2 of 3
   * - ``make unit-regs`` and its faults
     - 8 of 8 seeds pass (25 s). Status sweep (hclk 20 and 17.5 MHz, a
       core reset in each core cycle after ``sts_req`` rises): 58 to 68
       resets each, 26 to 34 of them on a request that the hclk side held
       and copied later, 0 copies broke the holding rule. On release
       2.1's status handshake 40 and 47 copies broke it. Settings sweep
       (``core_clk`` 10 and 17 MHz, ``hresetn`` in each hclk cycle after
       ``cfg_req`` rises): 0 broke it and 0 transfers in flight were lost;
       on release 2.1's settings handshake 15 and 4 broke it at 10 MHz.
       The first status load after each of about 1,210 core resets shows
       the core unconfigured; a copy that does not wait for it fails. A
       core reset in test mode lets both transfers go on; a synchronizer
       held asserted in test mode fails

The top-level bench passed 12 of 12 runs on each RTL in between (``make
bench``). The lane unit bench (``tb/unit/lanes_tb.sv``, not run by make)
passed at seeds 1 to 6 with the sampled lane reset, once its lane reset
test allowed the up to four writes after the assertion that the
specification now gives.

r41: working layouts
--------------------

Three layouts of the working tree, each from synthesis to the final report
with 8 threads, about 15 minutes each:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - RTL
     - Setup ``func``
     - Setup ``shift``
     - Hold
     - Before the ECO
   * - the beamformer, the core's lane reset copy and the handshakes
     - +0.0699
     - +0.0798
     - +0.1079
     - -0.110 (lane crossing)
   * - the same and the first settings copy after the first status load
     - -0.1228
     - -0.1229
     - +0.1057
     - -0.150 (lane crossing)
   * - the same and the lane's capture sampling its reset (e58e7d8)
     - +0.0715
     - +0.0791
     - +0.1083
     - -0.070 (lane crossing), -0.110 (core_clk)

The second layout failed on the lane crossing's 3.5 ns bound::

    Startpoint: g_lane[3].u_lane_rx.entry[6][33]$_DFF_P_ (lane_clk3)
    Endpoint: u_align.g_pointer[0].pointer[1]$_DFFE_PP0P_ (core_clk)
    Path Group: path delay
      3.2681   data arrival time
      3.1452   data required time
     -0.1228   slack (VIOLATED)

The path runs from a buffer entry's lap bit through the head multiplexer,
the overwrite compare and the lock-loss term to the read pointer, 18 cells.
Its bound ignores clock latency, so the ECO's capture delays cannot help,
and its sizing stopped at -0.100 ns ("Unable to repair all setup
violations", 11 cells resized). None of the three RTL changes touches this
cone; the netlists differ elsewhere, and placement moved the cone. The
third layout, whose netlist differs again, has +0.079 ns on the same
bound. The bound is the tightest in the design in every layout since
release 2.0, and its margin varies by about 0.2 ns between layouts of
nearly equal netlists; this is listed in the README.

r42: sign-off's crossings check on release 2.1's lane reset paths
-----------------------------------------------------------------

A copy of the working tree with ``tests/cases/lane_reset_paths_2_1.patch``
applied (release 2.1's reset synchronizers in the lane clock and in
``core_clk``), placed with ``make place``, and sign-off's crossings check
run on its placed netlist with the configuration of e58e7d8::

    FAIL  crossings    6 of 8 items passed, 105 s
            fail unlisted/func: 16 crossings with no [[crossing]] entry:
            lane_rst_n0 (asynchronous) to g_lane[0].u_capture_reset.stage2 (lane_clk0),
            lane_rst_n0 (asynchronous) to g_lane[0].u_core_view_reset.stage2 (core_clk), ...
            fail synchroniser/lane_rst_n*: lane_rst_n*, g_lane*.u_capture_sync.*,
            g_lane*.u_core_view_sync.*: matches no crossing that an earlier entry has not taken

The check passed 9 of 9 on the first layout of r41, with the configuration
as it then stood (the lane resets' core copy listed alone), and 8 of 8 in
the release run r43.

r43: release 2.2 from a clean clone
-----------------------------------

Commit 82f64a7, cloned into an empty folder with an empty build folder,
then ``make signoff SIGNOFF_FLAGS=--record`` (8 threads). The final DEF is
byte for byte that of the third layout of r41. The sign-off took 25
minutes::

    PASS  crossings    8 of 8 items passed, 319 s
    PASS  slack        36 of 36 items passed, 333 s
    PASS  power        8 of 8 items passed, 788 s
    OPEN  mutants      1 of 2 items passed, 981 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 18 (all): rtl/reset_sync.sv:22: g_lane[0].u_write_reset.rst_in_n
            stuck at 0 in 'test_mode ? rst_in_n : stage2', in the logic of u_hclk_core_reset.rst_out_n
    PASS  lvs          12 of 12 items passed, 1148 s
    PASS  drc          3 of 3 items passed, 1154 s
    PASS  rtl          7 of 7 items passed, 1216 s
    SIGNOFF OPEN hamburg_acq (not signed off): 29 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, record

The mutants draw of this RTL has one survivor more than release 2.1's: the
core reset's new hclk copy held asserted in test mode. In test mode the
settings and status transfers then stall, and the top-level bench, which is
locked, reads no transfer while ``test_mode`` is high (its ``registers``
run reads ``STATUS`` there, which still shows the last transfer). The
register unit bench now covers it (commit 82f64a7); sign-off counts only the
top-level bench, so the miss stays in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (r40)
     - Release 2.2 (r43)
   * - setup, ``func`` / ``shift``
     - +0.079 / +0.094 ns
     - +0.0715 / +0.0791 ns
   * - hold, worst of both modes
     - +0.1108 ns
     - +0.1083 ns
   * - power, workload, typical corner
     - 134.37 mW
     - 133.66 mW
   * - synthesized cells, logic cells, registers
     - 85,148, 81,102, 11,464
     - 84,967, 81,242, 11,490
   * - cell area, wire
     - 1.642 mm², 5.14 m
     - 1.625 mm², 4.90 m
   * - core skew, insertion (slow corner)
     - 0.531, 2.324 ns
     - 0.511, 2.463 ns
   * - IR drop
     - 0.10% (VDD)
     - 0.089% (VDD)
   * - coverage, lines and branches
     - 99.3%, 97.4%
     - 99.3%, 97.3%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 25 of 30, 17 of 20

The layout took 15 minutes, the sign-off 25 and the own checks that ``make
signoff`` then ran 38 (77 minutes in all, exit 2). All passed but two:

- ``make saturation`` timed out: the bench (``tests/saturation_tb.sv``)
  left ``core_regs``' new status ready input open, so no status was loaded.
  Its planted-fault target passed on that time-out, not on its own message.
  Commit 4d75f8a holds the input high; on the same build both then passed,
  the fault on "uncounted events, lane 3: LOST 0xffff lanes 1111".
- ``make fpcheck-final``::

      FAIL utilization            52.5% (cells 1625252 um2, macros 913803 um2), target 53% on the frozen outline

  52.49% against 53% within half a point. Against release 2.1's final
  design the logic from synthesis is 9,117 µm² smaller and the timing
  repair buffers and inverters 8,524 µm² smaller. Listed in
  ``signoff/pending``.

The others: clock trees within their targets at both corners (core skew
0.511 ns, insertion 1.952 to 2.463 ns at the slow corner), Gray buses
(spread 0.359 ns, delay 0.689 ns at most), the monitors' planted faults,
the unit benches and their faults, the hand-off views (within 7.1 ps slow
and 1.4 ps fast of flat timing) and their faults, ``equivalence-final``
(EQUIVALENT in both jobs), scan flush 16 of 16 and its cut chain, pins,
the timing checks' faults, four-state 12 of 12 and its fault, and the
300-symbol run (18 windows, 1 alignment, 0 lost).

``signoff run signoff/hamburg_acq.toml --release`` on the same build took 24
minutes::

    FAIL  mutants      1 of 2 items passed, 876 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL hamburg_acq (not signed off): 30 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels

The hand-off views were compared with release 2.1's, rebuilt from a clean
clone of commit 6f71a29 with ``make handoff`` (its final design has the
290,118 instances of r40): 607 arcs against 606, the new one
``core_rst_n`` to ``hclk`` (*Hamburg-ACQ integration notes*, section
*Release 2.2*).

