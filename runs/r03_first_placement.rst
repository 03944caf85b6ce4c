r03: first placement on the planned outline
===========================================

``make place`` on commit 3a2a4f6 with the RTL of 2b06633: synthesis,
floorplan, macro and pin placement, power grid, scan swap and stitch and
global placement on the plan's estimated core of 1,993 x 1,663 µm, 8
threads, 90 s.

Utilization counted as sign-off counts it came to 79.0% (1.705 mm² of cells
with scan, 0.914 mm² of macros), against 53% at the frozen outline. The plan
estimated 0.84 mm² of cells.

Slow-corner slack after global placement, with placement parasitics, ideal
clocks and no repair::

    group              wns_ns       tns_ns    failing
    core_clk           -4.930    -2524.670       1971
    path delay         -1.380     -362.520       1244
    hclk                2.420        0.000          0
    lane_clk0..3        2.640 and more         0

The worst core path ran from the beamformer's phase counter through the
select of the held 256-bit word into the sixteen multipliers in one cycle;
3.6 ns of it was three weak cells driving 0.09 to 0.19 pF. The phase samples
are now registered ahead of the multipliers (f9295b9). The other failing
endpoints are in the null-steering unit (solve 563, stage registers 266,
boundary 152) and the correlator's lag units (134).

The bounded lane crossing misses 3.5 ns by 1.38 ns on the path from a
buffer entry's marker bit through the head mux and the alignment decision
into the read pointer. No register may be added between the write pointer
and the pop, so that path must be closed by placement and repair or by a
shallower decision. This is open.
