r12: the 300-symbol run at three seeds
======================================

``make long-sim LONG_SEED=N`` for N = 7 (the deliverable run's default), 11
and 23, on commit 97e6425 (RTL ee0c883, bench of commit 1125284), in
Verilator with the buffer monitor bound. Each run brings the block up with
random lane phases and skews of up to 3 words, sweeps the latest lane's
phase over most of a word and back, and checks every window's report
(window number, position and lag) against the reference.

==== ================== ====================== ===================== ======= ========== ==== =========== ========== ==========
Seed Lane skews (words) Lane phases (ps)       Latest lane           Windows Alignments Lost Overwritten Duplicated Queue peak
==== ================== ====================== ===================== ======= ========== ==== =========== ========== ==========
7    2, 2, 3, 0         6,744, 1,147, 657, 557 2: 3 words + 7,658 ps 18      1          0    0           0          9
11   3, 2, 2, 0         603, 1,397, 2,707, 503 0: 3 words + 7,524 ps 18      1          0    0           0          9
23   3, 0, 3, 2         594, 494, 466, 2,996   0: 3 words + 7,624 ps 18      1          0    0           0          9
==== ================== ====================== ===================== ======= ========== ==== =========== ========== ==========

"Latest lane" is the lane furthest behind the earliest one at any time of
the run, in words and picoseconds, with its phase sweep included. One
alignment means that the lanes were aligned once after bring-up and stayed
aligned for all 18 windows (300 symbols give 18 full windows of 16). Each
run ended with BENCH PASS, in under 0.7 s of wall time.

"Queue peak" is the ``QUEUE`` register at the end of the run: the highest
occupancy of the snapshot queue since core reset.
