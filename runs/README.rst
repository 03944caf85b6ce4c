Runs
====

One row for each run that decided something. Slack is at the slow corner in
ns (synthesis rows: the synthesis estimate with ideal clocks; r05 and r06:
sign-off's, after extraction, hold at the fast corner); area is standard
cells without fill, in mm² (with scan from placement on). Overflow counts
global route gcell edges, DRC the router's violations.

===== ======== ======= ====================== ======== ========= ====== ======== ===== ====== ========================
Run   Commit   RTL     Stage reached          WNS      TNS       Hold   Overflow DRC   Area   Record
===== ======== ======= ====================== ======== ========= ====== ======== ===== ====== ========================
r01   856403b  856403b synthesis              -1.34    -838      n/a    n/a      n/a   1.53   r01_first_synthesis.rst
r02   6bca822  6bca822 synthesis              -1.09    -427      n/a    n/a      n/a   1.35   r02_nsu_area.rst
r03   3a2a4f6  2b06633 global placement       -4.93    -2,525    n/a    n/a      n/a   1.71   r03_first_placement.rst
r05   4c14d80  6bca822 sign-off, 60% outline  +0.070   0         +0.040 0        0     1.65   r05_first_full_pass.rst
r06   1834725  299d64c sign-off, frozen       +0.070   0         +0.044 1        0     1.66   r06_frozen_outline.rst
===== ======== ======= ====================== ======== ========= ====== ======== ===== ====== ========================

r04 (the mutants check) has a record of its own and no layout.
