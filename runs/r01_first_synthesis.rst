r01: first synthesis and the lag unit count
============================================

The first flat synthesis of the whole RTL (commit 856403b, ``make synth``,
slow corner, registers kept under their RTL names) came to 110,213 cells:
105,069 logic cells, 5,134 buffers and ties, 11,891 of the cells registers,
and 1.533 mm² of standard cells before scan beside 0.914 mm² of macros. The
synthesis estimate of the worst slack was -1.34 ns. The
specification plans about 32,000 cells (limit ``cells`` 64,000, so at most
96,000 logic cells in the synthesized netlist).

The units synthesized alone gave the split below. The correlator and the
null-steering unit follow from the architecture: each lag unit holds four
complex 14-bit sums with their adders, and the factor update needs a
reciprocal square root and complex rotations inside the 16-cycle slot.

============================== ========== ==========================
Unit                           Cells      Note
============================== ========== ==========================
Null-steering unit             58,327     first version, 25 multipliers
Correlator at 28 lag units     33,600     0.58 mm² with its macro
Beamformer                     12,800     16 multipliers of 16 x 8
Lanes, alignment, accumulator  about 8,000 804 registers in the accumulator
============================== ========== ==========================

``CORR_TAPS`` was set to 24, the end of the accepted range of 24 to 32 that
comes nearest the planned size. The window deadline still holds there: the
correlator's unit bench measured 1,976 cycles from the window's end to its
last lag at 24 units and 1,746 at 32, against 2,100; the full-chip workload
run gives ``FIGURE lag_cycles 1959`` from the last lane word at the pins
(commit f9295b9).

The design stays far above the planned 32,000 cells at every size in the
range; the correlator alone is about 29,000 at 24 units. Nothing was padded
or cut. What followed is in r02.
