r02: null-steering unit area
============================

The first null-steering unit (r01) used 25 multipliers: 12 in the rotation,
9 in the boundary unit, 4 of 18 x 48 bits in the solve, and 3,764
registers. Each unit synthesis below is the unit alone at the slow corner.

========================================== ======== ======= ============
Step                                       Cells    Slack   Weights after
========================================== ======== ======= ============
first version (unit bench only)            58,327   +0.04   149 to 156
block-floating solve, 18 x 18 (856403b)    49,064   +0.01   142 to 144
rotation and boundary shared (cc4820e)     40,042   -0.86   146 to 153
products split in registered halves        39,855   +0.04   146 to 153
solve on the rotation's multipliers        30,733   +0.09   143 to 150
========================================== ======== ======= ============

The block-floating solve keeps one 10-bit exponent per complex value and
18-bit mantissas, and moved the null depth by at most 0.5 dB. The rotation
now forms r' in one cycle and x' in the next from the same six multipliers,
so the ten elements fill the 16-cycle slot exactly; the boundary unit's
three multipliers are staggered across the four rows. The slack figures are
the synthesis tool's estimate with ideal clocks.

The weights arrive within the required 160 cycles of the window's last
snapshot in every unit bench run, with 10 cycles to spare at worst. The
solve now has no multipliers of its own: it loads the rotation's operand
registers in the cycles the rotation leaves free (6bca822), with 16-bit
mantissas to fit them, which moved the null depth by less than 0.1 dB.

The whole design at 6bca822 synthesizes to 92,561 cells: 87,233 logic cells
and 5,328 buffers and ties, 11,462 registers, 1.350 mm² of standard cells,
under the 96,000 logic cells that the size check allows. The synthesis
estimate of the layout (FLOW-040) meets 7.142 ns with 0.009 ns to spare; the
latest path is a rotation multiplier of the null-steering unit.
