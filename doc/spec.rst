Hamburg-ACQ specification
=========================

Hamburg-ACQ finds the HRP preamble in the four antenna streams of a UWB
anchor radio. Four ADC lanes deliver samples, which are aligned on the symbol
marker and summed by phase over windows of 16 symbols. At the end of each
window a power-inversion beamformer combines the four antennas into one
stream, and a correlator tests all 508 lags of that stream against the
preamble code. When the correlation peak crosses a threshold, a detection
report is sent to the PHY controller. Configuration and readback use
AHB-Lite. The block is hardened flat on IHP SG13G2 as one level,
``hamburg_acq``, with ten SRAM macros.

Ports, the lane word, the report and the register map are specified in
*Hamburg-ACQ interface*. The bit-exact reference model implements the
arithmetic given here.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Value
     - Derivation
   * - lane word
     - 34 bits
     - four samples of 4-bit I and Q, marker, valid
   * - lane word rate
     - 124.8 MHz
     - 499.2 Msps per antenna, four samples a word
   * - symbol
     - 508 samples, 127 words
     - length-127 ternary code at 64 MHz PRF, four samples a chip
   * - window
     - 16 symbols, 2,032 words, 16.282 µs
     - 2,032 words at 124.8 MHz
   * - window in core cycles
     - 2,279.5
     - 16.282 µs at 140 MHz
   * - spare core cycles a window
     - 247.5 (10.86%)
     - 2,279.5 - 2,032, because the core outruns the lanes
   * - accumulator word
     - 256 bits
     - 4 phases × 4 antennas × 8-bit I and Q
   * - accumulator range
     - -128 to 112
     - 16 samples of -8 to 7, so 8 bits never overflow
   * - snapshots a window
     - 128
     - 8 a symbol, 16 words apart
   * - factor R
     - 10 elements in 5 words of 64 bits
     - 4 × 4 upper triangular, two 32-bit elements a word
   * - beamformed word
     - 56 bits
     - 4 phases × 7-bit I and Q
   * - correlation sum
     - 14 bits
     - 127 products of 7-bit samples, at most 127 × 64 = 8,128
   * - peak magnitude
     - 15 bits
     - \|I\| + \|Q\| of two 14-bit sums
   * - correlator passes
     - P = ceil(127 / T)
     - T lag units (``CORR_TAPS``), planned 28, accepted 24 to 32

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Clock
     - Period
     - Source
     - Logic
   * - ``core_clk``
     - 7.142 ns (140 MHz)
     - chip synthesizer
     - alignment, accumulator, null-steering unit, beamformer, correlator,
       report, core side of every crossing
   * - ``lane_clk0`` to ``lane_clk3``
     - 8.012 ns (124.8 MHz)
     - forwarded by each ADC
     - input capture and write side of that lane's buffer
   * - ``hclk``
     - 14.285 ns (70 MHz)
     - fabric
     - AHB-Lite slave and register file

The lane clocks share a reference but have unknown, wandering phase. All five
clocks are treated as mutually asynchronous.

The block has two modes. In the functional mode ``func`` every clock runs at
its own period. In the mode ``shift`` every clock port is driven by the test
clock at 40 ns (25 MHz), ``scan_en`` and ``test_mode`` are 1 and every
flip-flop shifts.

Clock gates stop the correlator's lag units and code register and the
null-steering unit's arithmetic while they are idle. The clock of each lag
unit and of the code register runs in each core cycle in which the
correlator starts a window or takes a word, and in no other. The
null-steering unit's arithmetic clock follows the rule given under
*Null-steering unit*. The 256x64 macro, the beamformer's write port, the
64x64 macro and the snapshot queue stay on the free-running core clock,
because they are written while the gated logic is idle.

From release 2.1 the registers that load rarely have clock gates of their
own as well (section *Power target*): the lane buffer entries in their
lane clocks, the settings, status and transfer registers in ``core_clk``
and ``hclk``, and groups of the null-steering unit, the beamformer, the
correlator and the peak detector. Each such gate's enable is the load
condition of its registers, so the gated clock rises exactly in the cycles
in which they load. Registers with an asynchronous reset have their gate
held open while the reset is asserted.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 25 33

   * - Unit
     - Clock
     - Storage
     - Function
   * - ``lane_rx`` (4)
     - ``lane_clk<k>``, ``core_clk``
     - 8 × 34 flip-flops each
     - capture, elastic buffer with 4-bit Gray pointers
   * - ``lane_align``
     - ``core_clk``
     - none
     - marker search, lock, common pop, overrun detection
   * - ``accumulator``
     - ``core_clk``
     - 8 × RM_IHPSG13_2P_256x32
     - read-add-write by phase in ping-pong halves
   * - ``nsu``
     - ``core_clk``, gated
     - RM_IHPSG13_1P_64x64
     - Givens update of the factor, weights at each window end
   * - ``beamformer``
     - ``core_clk``
     - registers
     - combines the finished half into one stream
   * - ``correlator``
     - ``core_clk``, gated
     - RM_IHPSG13_1P_256x64
     - 508 lags, peak, threshold, report
   * - ``core_regs``
     - ``core_clk``
     - registers
     - core copies of the settings, status towards hclk
   * - ``ahb_regs``
     - ``hclk``
     - registers
     - AHB-Lite slave, register file

Lane receivers
~~~~~~~~~~~~~~

Each lane registers its pin word on ``lane_clk<k>`` and, when the valid bit
is set, writes marker, data and the lap bit (34 bits) into an 8-entry buffer
at the low three bits of its write pointer. The lap bit is bit 3 of the
binary write pointer. Only the valid bit of the capture register has a
reset. The write pointer exists only as a 4-bit Gray count in its own
register, so a reset that asserts at a clock edge can disturb only the one
bit about to toggle. The pointer crosses to ``core_clk`` through a two-flop
synchronizer placed beside that register. The entries cross as held data,
read through a multiplexer on the core's read index and qualified by the
synchronized pointer. The core's occupancy of a lane is the binary value of
the synchronized pointer minus the read pointer, modulo 16.

Buffer depth
~~~~~~~~~~~~

The depth of eight follows from the time an entry must wait. Lanes are up to
3 words apart, and their clock phases add up to one more word, so the
earliest lane writes a word up to 32.0 ns before the latest lane writes the
same word. The latest lane's word is popped at most 22.4 ns after its write.
This allows 1 ns for the pointer path, one core cycle for the first
synchronizer stage to capture it, which covers metastability, one for the
second stage and one for the pop. The earliest lane's entry is therefore read
at most 54.4 ns after its write and is rewritten 8 × 8.012 = 64.1 ns after
it, which leaves 9.7 ns. At the 3.5 ns limit of the pointer path the margin
is 7.2 ns. One more register between the write pointer and the pop would
use up that margin, so none may be added.

Alignment
~~~~~~~~~

While unlocked, the alignment searches. A lane whose head holds no marker
pops that word alone and discards it. A lane whose head holds a marker keeps
it. When all four heads show a marker, the core locks and pops all four as
word 0 of symbol 0 of a new window. The lock must come within 5 core cycles
of the first marker showing, so a marker waits at most 6 cycles at its head.
Markers up to 4 words apart become visible within that time, because all
lanes pass the same synchronizer pipeline on one core clock. Every held
marker is discarded, and the search continues at the next symbol, when the
time runs out or when a lane that holds a marker reaches a synchronized
occupancy of 6. The second rule keeps a search that starts with the backlog
of full skew from overwriting a held entry. In a cycle in which all four
heads show a marker the core locks, even where the time limit or the
occupancy of 6 would discard the held markers in that cycle. A restart
starts the time limit again in the first cycle in which ``phy_restart`` is
low. A head whose lap bit differs from bit 3 of the lane's read pointer has
been overwritten, and the search discards it like a word without a marker,
so the lock never starts on it. Words discarded during the search are not
lost samples.

A lane's aligned-word register loads the lane's head only in a cycle in
which that lane is non-empty as the core sees it (synchronized write pointer
ahead of the read pointer) and not in reset, so the entry it reads was
written before the pointer that qualifies it.

While locked, all four lanes are popped together in each cycle in which all
four are non-empty. The word index counts 0 to 126 and the symbol index 0 to
15. A marker must be on all four heads when the word index is 0 and on none
otherwise. Any other pattern drops the lock, and that word is not popped,
so it gives no snapshot.

The search is allowed only while ``acquire`` is high, that is when the core
has its configuration (``CONFIGURED``), the null-steering unit is ready,
``CTRL.ENABLE`` is 1 and ``phy_enable`` is 1. While ``acquire`` is low the
core pops and discards every word that arrives, so a lane never overruns,
and it stays unlocked. In a cycle in which ``phy_restart`` is high no lane
is popped at all.

Overrun
~~~~~~~

A sample is lost when a lane writes a word into an entry whose earlier word
has not been popped yet, that is when the words written minus the words
popped on that lane would exceed 8.

While locked, every loss is detected. It counts one event in ``LOST``, drops
the lock and abandons the open window, for which no report is sent. No event
is counted without a lost word. Words discarded while searching or while
``acquire`` is low are not losses, and neither is a word overwritten while
the core is unlocked.

The first word lost on a lane always overwrites the head entry, with the
word eight later. The core finds a loss in two ways, and counts one event
in the cycle in which either holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Checked
   * - lap bit of a lane's head different from bit 3 of that lane's read
       pointer
     - in every cycle in which the core is locked and all four lanes are
       non-empty, that is at every pop and in a cycle in which a pop is held
       back by ``phy_restart``
   * - synchronized occupancy of 9 or more on any lane
     - in every cycle in which the core is locked

The synchronized pointer never leads the write pointer, so an occupancy of
9 is a certain loss. The second condition also catches a lane that runs 16
or more words ahead, whose lap bit matches again, because its synchronized
occupancy passes 9 on the way. In the cycle of the event no lane is popped.
In normal traffic the synchronized occupancy reaches at most 5, and 6 for
a few cycles after a lock.

Two cases are not counted. First, a loss is not counted when a lane reset,
``phy_restart`` or ``acquire`` low drops the lock after the lost write and
before the next cycle in which a condition is checked. A wrong marker
pattern is found in the same cycle as the lap bit, so it never hides a
loss.

Second, the core reads the entries asynchronously through the read index,
and the entry paths have no bound but the 3.5 ns maximum delay of the lane
crossings. If a lane writes the word eight later into the head entry
less than 3.5 ns plus the setup time of the core registers before the core
clock edge that pops that entry, the core can take a mix of the old and the
new word with the old lap bit, and no event is counted. This needs the lane
to be exactly eight words ahead of the read pointer at that edge. While the
core pops in every cycle it gains 0.87 ns a word on the lane, so the
coincidence can repeat on at most five consecutive words of that lane. A
lane that runs further ahead is found at its next pop.

Accumulator
~~~~~~~~~~~

The accumulator sums each antenna's sample at each of the 508 positions of
the symbol over the 16 symbols of a window. The address is {half, word index}
with a 7-bit word index. Macro 2a + c holds antenna a, with phase 2c in bits
15 to 0 and phase 2c + 1 in bits 31 to 16, each as 8-bit I above 8-bit Q.
Port A reads and port B writes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - port A read of the word at {half, word index}
   * - 1
     - read data registered beside the macro (available 5.3 ns into the
       cycle at the slow corner)
   * - 2
     - sign-extended samples added to the registered data
   * - 3
     - port B write of the sum

In symbol 0 the sign-extended samples are written without a read, which
clears the half. The same address returns only 127 words later, so no
forwarding is needed. The half toggles after word 126 of symbol 15, and
``window_done`` pulses with the half that finished (``done_half``). An
abandoned window keeps its half, so consecutive finished windows always use
alternate halves.

Port A is shared with the beamformer. Read-add-write has priority, and the
beamformer's read is issued in any cycle in which read-add-write does not
read, which includes every cycle of symbol 0 and every spare cycle. Its data
(the eight macro words, antenna a and phase p in bits 64a + 16p + 15 to
64a + 16p) is valid two cycles after the grant. The beamformer reads only
the finished half, and read-add-write writes that half again only after a
full window of 2,032 words, by which time the beamformer has finished.

Null-steering unit
~~~~~~~~~~~~~~~~~~

A snapshot is sample 0 (bits 7 to 0) of words 0, 16, 32 to 112 of every
symbol, from all four antennas. Snapshots are 16 words apart within a symbol
and 15 words apart from word 112 to the next word 0, so two snapshots can be
popped 15 core cycles apart. Every snapshot therefore passes through a
16-entry queue in the 64x64 macro. A queue entry holds the four samples in
bits 31 to 0, the ``FORGET`` value current when the snapshot was taken in
bits 35 to 32, and in bit 36 the tag of the window's last snapshot (word 112
of symbol 15).

The factor R is 4 × 4 upper triangular with a real diagonal. Each element
holds 16-bit two's complement I and Q with 5 fractional bits (R format, 32 is
1.0). The unit maintains Φ = R\ :sup:`H` R so that

    Φ := λ\ :sup:`2` Φ + x x\ :sup:`H`,  λ = 1 - 2\ :sup:`-f`

where x is the snapshot and f is ``FORGET``. The memory of the factor is
about 2\ :sup:`f-1` snapshots, so f = 8 spans one window. A sample (I, Q)
enters as (32·I, -32·Q), the conjugate, so that x\ :sup:`H` is rotated in.
Rotating x instead would give weights that reinforce a jammer instead of
nulling it.

Update
^^^^^^

For each snapshot, row i = 0 to 3 in turn first forgets every element of
the row and then rotates the row. Forgetting is
r := r - ((r + h) >>> f) for I and Q separately, with
h = 2\ :sup:`f-1` (0 for f = 0), an arithmetic shift and a 17-bit
intermediate. The decrement is rounded, because the truncated form leaves
every positive element below 2\ :sup:`f` LSB unchanged and keeps stale
off-diagonal terms at large f.

The boundary of row i takes the forgotten diagonal r and the remainder
x\ :sub:`i` and computes the coefficients:

#. p = r\ :sup:`2` + x\ :sub:`I`\ :sup:`2` + x\ :sub:`Q`\ :sup:`2`, 32 bits
   unsigned, and p' = max(p, 1).
#. z = lzc32(p') div 2 and n = p' << 2z, so that n lies in
   [2\ :sup:`30`, 2\ :sup:`32`).
#. A seed table indexed by n[31:25] (32 to 127) holds
   g = (isqrt(2\ :sup:`40` div (2·index + 1)) + 1) >> 1 and
   q = (g\ :sup:`2` + 2\ :sup:`15`) >> 16.
#. One Newton step gives t = (n[31:16]·q) >> 15 and
   y = (3·2\ :sup:`15`·g - g·t + 2\ :sup:`15`) >> 16, so that
   p'\ :sup:`-1/2` = y·2\ :sup:`z-31`.
#. If p = 0, then c = 32768 and s = 0. Otherwise
   c = clamp((r·2\ :sup:`z`·y + 2\ :sup:`15`) >>> 16) and
   s = clamp((x·2\ :sup:`z`·y + 2\ :sup:`15`) >>> 16) per component,
   clamped to ±32768 (17 bits signed, 15 fractional bits).

The pair (y, z) of a row's latest update is kept as the reciprocal of that
row's new diagonal for the solve, so a zero diagonal counts as 1 LSB. Every
element of the row, the diagonal included, is then rotated as
r' = c·r + conj(s)·x and x' = c·x - s·r. Each of the four real sums of
three products is rounded as (sum + 2\ :sup:`14`) >>> 15 and saturated to 16
bits. The diagonal keeps only its real part, and the remainders x' of the
columns j > i pass to row i + 1.

Schedule
^^^^^^^^

The unit runs a 16-cycle slot, and in every slot row i works on snapshot
n - i. The rotation has six multipliers. Each cycle forms either the three
sums of r' (c·r and s·x) or those of x' (c·x and s·r) from the same
operands, so an off-diagonal element takes two cycles and a diagonal
element, whose x' is discarded, takes one. The ten elements fill the slot
exactly (4 + 6 × 2 = 16 cycles). The boundary shares three multipliers
between the squares, y and the coefficients, and t has a 9 × 16-bit
multiplier of its own, because the seed table also holds index·q. The
reciprocal leaves the boundary after 6 cycles and the coefficients after 8.
Every multiplier registers two partial products, which the next stage adds,
so no product has to finish in the cycle of its operands.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Phase
     - Rotation load
     - Boundary start
     - Row takes snapshot
     - Macro
   * - 0
     - r01
     -
     -
     - queue write
   * - 1
     -
     -
     -
     - write W3
   * - 2
     - r02
     -
     -
     - read W3
   * - 3
     -
     -
     -
     - write W0
   * - 4
     - r03
     -
     -
     - queue pop
   * - 5
     -
     -
     -
     - read W0
   * - 6
     - r22
     - row 3
     - row 0
     - queue write
   * - 7
     - r23
     - row 0
     - row 2
     - queue write
   * - 8
     -
     -
     -
     - queue write
   * - 9
     - r11
     -
     -
     - queue write
   * - 10
     - r12
     -
     -
     - write W4
   * - 11
     -
     -
     -
     - read W4
   * - 12
     - r13
     -
     - row 1
     - write W1
   * - 13
     -
     -
     -
     - read W1
   * - 14
     - r33
     - row 2
     - row 3
     - write W2
   * - 15
     - r00
     - row 1
     -
     - read W2

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Word
     - Address
     - Bits 63:32
     - Bits 31:0
   * - W0
     - 0
     - r01
     - r00
   * - W1
     - 1
     - r11
     - r02
   * - W2
     - 2
     - r12
     - r03
   * - W3
     - 3
     - r33
     - r13
   * - W4
     - 4
     - r23
     - r22
   * - queue
     - 32 to 47
     - unused
     - entry (bits 36:0)

An element is stored as {Q, I}. Every macro access has its own phase, so no
two accesses ever contend. Every word is written 15 cycles or less after it
is read and read again one or two cycles after its write, and writes of R
use the bit mask, so only the elements rotated in the slot are written. A
row hands its snapshot on in phase 4 (row 0), 12 (row 1) and 7 (row 2). A
snapshot waits in a register for the next queue-write phase. The queue
absorbs one snapshot a slot, against a mean arrival of one every
2,279.5 / 128 = 17.81 cycles.

The arithmetic clock (boundary, rotation and solve) runs in each cycle in
which a snapshot is popped, a row holds a snapshot, the solve is busy, a
reciprocal is requested or a row hands its snapshot on, and for 3 cycles
after the last of these; in every other cycle it is stopped. It stops after
every solve and whenever the queue runs empty, and it runs in the cycle of
every pop, the first after a reset included.

Solve
^^^^^

When the tagged snapshot is popped, the queue stops until the weights are
out. The solve starts in phase 15 of the slot in which row 1 rotates that
snapshot, because u\ :sub:`1` and u\ :sub:`2` need nothing of row 2 but its
reciprocal. The step for u\ :sub:`3` waits until row 2 has rotated the
snapshot, in phase 10 of the next slot, and each scaling waits for the
reciprocal of its row. The latency is set by the reciprocal of row 3, about
90 cycles after the pop of the tagged snapshot, and the 45 cycles of the
back substitution that follow it. The reference reciprocal is requested in
the cycle after w\ :sub:`0` is formed, while all four rows are empty, and
``weights_valid`` rises with the last weight. The solve has no multipliers
of its own. It loads the rotation's operand registers in the cycles in which
no row loads an element and takes the rotation's sums two cycles later. The
solve computes

    w = R\ :sup:`-1` R\ :sup:`-H` e\ :sub:`0`

in floating point. A vector element is a complex pair of 16-bit signed
mantissas with one 10-bit exponent, value m·2\ :sup:`e`:

* Normalizing v with exponent e takes L = max(len(v\ :sub:`I`),
  len(v\ :sub:`Q`)), where len(v) is the bit length of v for v ≥ 0 and of
  ~v otherwise, and shifts both parts arithmetically by L - 15, so that the
  larger part has its top bit at bit 14. The exponent becomes e + L - 15,
  saturated to ±511, and a zero mantissa gets -512.
* A sum of terms a·m·2\ :sup:`e`, with a complex 16-bit multiplier operand
  a, is formed at the largest exponent E of its terms. Each exact product
  a·m is shifted right by min(E - e, 40) before it is added in a 40-bit
  accumulator, and the sum has exponent E. A term with a minus sign is
  subtracted after its shift.
* Scaling a sum S by the reciprocal of row k normalizes S to (m, e),
  multiplies m by y and normalizes the product with exponent e + z - 31.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Operation
   * - forward
     - u\ :sub:`0` = 2\ :sup:`14` with exponent 0, then for k = 1, 2, 3
       u\ :sub:`k` = scale(-Σ\ :sub:`j<k` conj(r\ :sub:`jk`)·u\ :sub:`j`,
       row k)
   * - back
     - for k = 3, 2, 1, 0 w\ :sub:`k` = scale(2\ :sup:`16`·u\ :sub:`k` -
       Σ\ :sub:`j>k` r\ :sub:`kj`·w\ :sub:`j`, row k)
   * - reference
     - d = max(m, 1) for the I mantissa m of w\ :sub:`0`,
       h = max(0, bitlength(d) - 15), (y, z) the boundary's reciprocal of
       d >> h, and e\ :sub:`0` the exponent of w\ :sub:`0`
   * - output
     - weight\ :sub:`a` = sat16((m\ :sub:`a`·y + ⌊2\ :sup:`s`/2⌋) >>> s)
       for each part, with s = clamp(19 + h - z + e\ :sub:`0` -
       e\ :sub:`a`, 0, 40), for a = 1 to 3, and weight\ :sub:`0` = 4096 + 0j

The weights are Q3.12 (4096 is 1.0), 16-bit I and Q, with
w\ :sub:`0` = 1. They are ready, and ``weights_valid`` pulses, within 160
core cycles of the pop of the last snapshot. They are valid in the cycle of
``weights_valid``, where the beamformer and the status copy take them, and
change when the next window's back substitution starts. At most ten snapshots are queued by then. They drain
at 1/16 - 1/17.81 snapshots a cycle and are absorbed about 1,575 cycles
later, near cycle 1,720 of the next window and 540 cycles before its last
snapshot, so the queue never holds more than 16.

Against a double-precision solve of the exactly weighted covariance, the
reference model's null on a jammer (amplitude 5, steering vector
(1, j, -1, -j), noise 0.7 a component, 4-bit samples) is within 0.5 dB for
f up to 6 and between -32 and -39 dB for f from 8 to 12, where double
precision reaches -42 to -45 dB. The remaining loss comes from the 16-bit
factor and from the Newton step, which errs low by up to about
2\ :sup:`-14` and so raises the gain of each rotation slightly over the
forgetting time.

Start and abandon
^^^^^^^^^^^^^^^^^

After a core reset the unit waits for the first configuration copy, writes
δ·I into R with the copied ``DELTA``, empties its queue and only then
reports ready, 6 core cycles after the copy, the earliest cycle in which the
search can run. The macro has no reset, so this is the only start value of
R. The positive diagonal also keeps the solve from dividing by zero when an
antenna is silent.

When a window is abandoned, R keeps what it has absorbed. Snapshots already
popped or queued are still absorbed, and so is one waiting in its register.
The snapshot count restarts with the new window. Weights solved for a window
that was abandoned after its last snapshot are shown in the readback but
never used by the beamformer.

Beamformer
~~~~~~~~~~

The beamformer starts on a finished window once both its ``window_done`` and
its weights have come, in either order. A window's weights are the
``weights_valid`` that follows its last snapshot (word 112 of symbol 15), and
its ``window_done`` follows its last word (word 126 of symbol 15) by four
cycles. At the full lane rate ``window_done`` comes first. When the lanes
pause after the last snapshot the weights can come first, and they are held
in the weight registers until ``window_done``. A window abandoned between its
last snapshot and its last word never uses its weights, whether they come
before or after the abandon, and a ``weights_valid`` with no window past its
last snapshot is ignored. An abandon after a window's last word belongs to
the next window. ``SHIFT`` is sampled at the start. The beamformer reads
the finished half over accumulator port A, word 0 to 126, and forms for each
phase p

    Y = Σ\ :sub:`a` conj(w\ :sub:`a`) · acc\ :sub:`a`\ [p]

which is exact in 27 bits (\|Y\| ≤ 2\ :sup:`25`). Each component is
rounded and saturated as

    y = sat(( Y + 2\ :sup:`s-1` ) >>> s)

with s = ``SHIFT`` (no rounding term when s = 0), an arithmetic shift and
saturation to -64 to 63. Rounding therefore goes half up, so that with
s = 12 the sum -2048 gives 0 and the sum 2048 gives 1. Four complex
multipliers, one for each antenna, handle one phase a cycle, so a word takes
four cycles and the beamformer requests at most one read every four cycles.
Each finished 56-bit word, phase p I in bits 14p + 13 to 14p + 7 and Q in
bits 14p + 6 to 14p, is written into the window's half of the 256x64 macro
at {half, word index} and also goes to the correlator's first pass.

Correlator and peak detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The code has 127 ternary chips c\ :sub:`m`, chip m at sample 4m of the
symbol with zeros between. The correlation at lag l, 0 to 507, is

    C[l] = Σ\ :sub:`m=0..126` c\ :sub:`m` · y[(4m + l) mod 508]

where y[n] is phase n mod 4 of beamformed word n div 4. Lag group k, 0 to
126, holds lags 4k to 4k + 3, so that
C[4k + p] = Σ\ :sub:`w` c\ :sub:`(w-k) mod 127` · y\ :sub:`w`\ [p]. The
magnitude is \|I\| + \|Q\|.

Each of the T lag units holds one lag group as four complex 14-bit sums.
Pass 0 takes each beamformed word one cycle after it is written, into every
unit at once, and unit j takes its chip from tap -j of the code register.
Later passes read the finished half from the macro one word a cycle,
cyclically, at {half, n mod 127}. A token carrying the pass number moves
down the units one word a step, so unit j restarts j words after unit 0. At
its token a unit hands its sums to the peak detector and restarts for the
next pass if pass·T + j < 127, so one lag group reaches the detector each
step, in the order k = 0 to 126. In the later passes the chip reaches unit j
through a delay line from unit 0, which takes it from one of P + 1 fixed
taps of the code register, selected by the pass. The 254-bit code register
rotates one chip for each word taken. The later passes take (P - 1)·127 + L
steps, where L = 127 - (P - 1)·T units work in the last pass. A beamformer
write takes the macro before a read, and the read stream then waits a cycle.
``CODE`` and ``THRESHOLD`` are sampled one cycle after the beamformer
delivers word 0 of a window. The correlator starts a window only while idle,
and the timeline leaves more than 100 cycles, so a window never finds it
busy.

The peak detector starts each window with peak 0 at lag 0 and replaces it
only by a strictly larger magnitude, so the lowest lag wins a tie. After the
last lag group, and only if the peak magnitude is greater than
``THRESHOLD``, one report is sent. The report format and
timing are given in *Hamburg-ACQ interface*, section *PHY controller*.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The settings (``CTRL``, ``THRESHOLD``, ``FORGET``, ``DELTA``, ``SHIFT`` and
``CODE0`` to ``CODE7``) live in the hclk register file. The core works from
its own copies, which change only when a configuration transfer completes.
Each unit uses the copy at a fixed point:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Used
   * - ``ENABLE``
     - every cycle, through ``acquire``
   * - ``FORGET``
     - when each snapshot is taken, stored with it in the queue
   * - ``DELTA``
     - once, at the start after a core reset
   * - ``SHIFT``
     - at the start of each window's beamforming
   * - ``CODE``, ``THRESHOLD``
     - at the start of each window's correlation

The status (lock, configuration, weights, counts, last report, queue peak
and the event bits of reports and overruns) is copied to hclk in the other
direction. Both transfers are described under *Clock-domain crossings*,
which also gives the clock ratios for which they hold: any ratio, with
``hclk`` up to 70 MHz and ``core_clk`` up to 140 MHz, and ``core_clk`` at
any lower frequency, changing if need be, while ``acquire`` is low. The
settings may therefore be written at bring-up, before ``core_clk`` has
reached its own period.

Window timeline
---------------

Cycles are core cycles counted from the last lane word of window k at the
pins, at T = 28.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Step
     - Cycles
     - Ends at
   * - last snapshot (word 112 of symbol 15) before the window end
     - -16
     -
   * - weights ready, 160 after the last snapshot
     - 144
     - 144
   * - beamforming and pass 0, 127 reads at 10.86% spare cycles
     - 1,170
     - 1,314
   * - passes 1 to 4, 4 × 127 + 15 steps
     - 523
     - 1,837
   * - pipelines (spare-cycle quantization, last word, macro read, peak
       detector, report)
     - about 25
     - 1,862
   * - limit
     -
     - 2,100

The table assumes the full lane rate. Valid 0 words only delay the steps
that follow them. A pause after the last snapshot can bring the weights
before the window's last word, and the beamformer then starts at
``window_done`` (see *Beamformer*), so the steps after the window end take
no longer than in the table.

The first symbol of the next window also leaves port A free, but it ends
142.5 cycles after the window end, before the weights can be ready, so it is
not counted. At T = 24 the later passes take 5 × 127 + 7 = 642 cycles and the
correlation ends near 1,981. At T = 32 they take 3 × 127 + 31 = 412 cycles
and it ends near 1,751. Every accepted size meets the limit with more than
100 cycles to spare.

The 256x64 macro is written by the beamformer and read by the later passes.
The later passes of a window start after its last write and end within 2,100
cycles of its last word. The next window ends at least 2,279.5 cycles after
that word, and its first write follows its own weights, so reads and writes
never fall in the same cycle.

Latency bounds
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Bound
   * - lane word at the pins to aligned core word (``word_valid``), beyond
       the skew removed (measured from the latest lane)
     - 7 core cycles
   * - update of each factor element, read to write back
     - within its 16-cycle slot
   * - pop of a window's last snapshot to ``weights_valid``
     - 160 core cycles
   * - last lane word of a window at the pins to ``phy_report_valid``
       (all 508 lags done)
     - 2,100 core cycles

A lane word is timed from the ``lane_clk<k>`` edge that captures it, for
the 7-cycle and the 2,100-cycle bounds and for the *Window timeline*. The
first bound covers the capture register, the buffer write one lane cycle
later and the 22.4 ns from the write to the pop given under *Buffer depth*.

Loss of lock
------------

The lock is lost by a wrong marker pattern, an overrun, a lane reset,
``phy_restart`` or ``acquire`` going low. Every unit then abandons the open
window: its sums are never finished and its weights never used. The
null-steering unit keeps R and still absorbs the window's snapshots already
taken (see *Start and abandon*). At the next lock the word, symbol and
snapshot counts restart at zero in the same accumulator half. A window that
had already finished (``window_done``) completes its beamforming,
correlation and report normally.

Resets
------

Each domain has its own asynchronous reset port. ``core_rst_n`` and
``hresetn`` assert at once and are released through a two-flop reset
synchronizer in every domain that they clear. A lane reset is sampled
instead, by a two-flop synchronizer in its lane clock and one in
``core_clk``, because both use it as data. In test mode each synchronized
reset is replaced by its port, so the tester controls it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Leaves
   * - ``core_rst_n``
     - the core domain, through a synchronizer in each lane domain that
       lane's capture valid bit and Gray write pointer, and through a
       synchronizer in the hclk domain the settings request, its
       acknowledge synchronizer and the status ready flag
     - the other hclk registers, SRAM contents
   * - ``lane_rst_n<k>``
     - nothing: it stops lane k's capture and empties the lane in the core
     - lane k's write pointer and buffer
   * - ``hresetn``
     - the hclk registers, to their reset values, except those that the
       core reset clears
     - the core's copies of the settings, both sets of holding registers

A core reset alone returns every count, the lock, ``CONFIGURED``, the
weights and ``phy_report`` to zero. When it ends, the core requests a full
copy of the settings. Once the copy has arrived, the null-steering unit
writes δ·I with the copied ``DELTA`` and empties its queue, and only then
may the alignment lock. The accumulator halves are cleared by the writes of
symbol 0 and the 256x64 macro is written before it is read, so no other
SRAM needs a start value.

A lane reset alone leaves the Gray write pointer as it is, because clearing
it asynchronously would change several bits at once. The lane samples it
through a two-flop synchronizer cleared by the lane's copy of the core
reset, and captures no word while the sampled copy is low, so a write is
never cut short by the assertion. The core samples it through a two-flop
synchronizer cleared by the core reset, so that every register of the
alignment sees the assertion at the same edge, and holds the release back
four more core cycles. While the core's copy is low the core treats the
lane as empty: the read pointer follows the synchronized write pointer, the
lock is dropped, the open window is abandoned and the search restarts after
the release. Both copies read as asserted while the core reset holds them
and until they have sampled the released port.

An hclk reset alone leaves the core running on its copies. The registers
read their reset values, and the next transfer, started by a write or by a
later core reset, carries all settings including those reset values. A
transfer in flight when ``hresetn`` asserts completes, because ``hresetn``
leaves its request, the acknowledge synchronizer and the holding registers
as they are.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length (low)
     - Reason
   * - ``core_rst_n``
     - 4 lane_clk cycles, 32.05 ns
     - four periods of the lane clocks, the slowest of the clocks whose
       registers it holds in reset
   * - ``lane_rst_n<k>``
     - 4 lane_clk cycles, 32.05 ns
     - four periods of the lane clock and more than two ``core_clk``
       periods, so that both of its synchronizers sample it
   * - ``hresetn``
     - 4 hclk cycles, 57.1 ns
     - four periods of hclk

The lengths are given for the clocks at their own periods. Where
``core_clk`` runs slower, as it may while ``acquire`` is low, a core reset
lasts at least four ``core_clk`` periods, by the same reason. A lane reset
shorter than two ``core_clk`` periods may then pass unseen by the core,
which is harmless because the core discards every word while ``acquire`` is
low.

Every flip-flop clears as soon as its reset asserts, so for the core and
hclk resets these lengths are a margin on the synchronizers and the
flip-flops' minimum pulse width. The core reset also clears its hclk
registers at once and releases them through their own synchronizer, and
the status ready flag holds back the core's first status load (see
*Clock-domain crossings*), so ``hclk`` sets no length for it.

The lane's copy of a lane reset stops the capture two lane edges after the
assertion (three if its first stage resolves late), so the lane's last
write comes at most four lane cycles (32.05 ns) after the assertion and
reaches the core's read side 22.4 ns later. The core's copy asserts one to
two core cycles after the port and is released at least five core cycles
(35.7 ns) after the port's release, 67.8 ns after the assertion at the
minimum length. The last write has then been absorbed into the empty lane,
and it is not taken as new data after the release. Longer resets are always allowed. Resets may be
asserted and released in any order.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 32 40

   * - From
     - To
     - Signal
     - Scheme
   * - ``lane_clk<k>``
     - ``core_clk``
     - write pointer, 4-bit Gray
     - two-flop synchronizer
   * - ``lane_clk<k>``
     - ``core_clk``
     - buffer entries
     - held data, qualified by the write pointer
   * - ``hclk``
     - ``core_clk``
     - settings, 295 bits
     - holding registers, level request and acknowledge
   * - ``core_clk``
     - ``hclk``
     - status, 256 bits
     - holding registers, level request and acknowledge
   * - ``core_clk``
     - ``hclk``
     - ``cfg_need``
     - two-flop synchronizer
   * - ``hclk``
     - ``core_clk``
     - status ready flag
     - two-flop synchronizer
   * - ``lane_rst_n<k>``
     - ``core_clk``
     - lane reset, as data to the alignment
     - two-flop synchronizer, both edges
   * - every reset port
     - each domain it clears
     - reset
     - reset synchronizer

A level handshake is used in both directions, because a reset on one side of
a toggle handshake makes an edge that starts a false transfer.

Settings move as follows. When the settings are dirty or the synchronized
``cfg_need`` is set, and ``cfg_req`` and the synchronized ``cfg_ack`` are
both low, the hclk side loads the holding registers with all current
settings and clears the dirty flag. ``cfg_req`` rises in the next cycle.
The core, on its synchronized ``cfg_req`` while ``cfg_ack`` is low, copies
the holding registers into its settings, sets ``CONFIGURED``, clears
``cfg_need`` and raises ``cfg_ack``. The hclk side drops ``cfg_req`` on the
synchronized ``cfg_ack``, and the core drops ``cfg_ack`` on the synchronized
``cfg_req`` low. The holding registers change only while request and
acknowledge are both low, so the core always copies one complete, stable
set.

``cfg_req`` and the hclk side's synchronizer of ``cfg_ack`` are cleared by
the core reset, through its hclk copy, and not by ``hresetn``. A core reset
clears the core side as well, and ``hresetn`` leaves a transfer in flight to
complete, so neither reset withdraws a request that the core may still copy.
The flag that raises ``cfg_req`` in the cycle after a load is cleared by
``hresetn``, so a load that ``hresetn`` disturbs is never requested.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``cfg_data`` bits
     - Content
   * - 0
     - enable
   * - 254 to 1
     - code, chip m in bits 2m + 2 to 2m + 1
   * - 269 to 255
     - threshold
   * - 273 to 270
     - forget
   * - 289 to 274
     - delta
   * - 294 to 290
     - shift

Status moves the same way in the other direction. The core loads its holding
registers whenever ``sts_req`` and the synchronized ``sts_ack`` are both low
and raises ``sts_req`` in the next cycle. The hclk side copies on the
synchronized ``sts_req`` while ``sts_ack`` is low and raises ``sts_ack``.
Transfers repeat without pause.

A core reset withdraws ``sts_req`` at once, while the hclk side may already
hold the request in its synchronizer. It then copies up to two hclk periods
after the reset asserted and drops ``sts_ack`` one period later. After a
core reset the core therefore makes no load until the hclk side's status
ready flag, synchronized into ``core_clk``, is high. The core reset clears
the flag at once through its hclk copy, and the flag rises at the fourth
``hclk`` edge after ``core_rst_n`` rises (two edges for the synchronizer and
two for the flag), at least three hclk periods after the core reset ends,
when any such copy is over. The holding registers have no reset
and are not loaded meanwhile, so that copy reads the status from before the
reset. An ``hresetn`` leaves the flag high. The core takes its first copy
of the settings after a core reset only once it has made its first status
load, so that the first transfer after the reset shows the core
unconfigured.

The core keeps one event bit for reports and one for overruns. A report
(``phy_report_valid``) sets the first and an overrun event the second. Each
load of the holding registers takes both bits and clears them, and an event
in the loading cycle is kept for the next load. A core reset clears both
bits with the counts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``sts_data`` bits
     - Content
   * - 0
     - locked
   * - 1
     - configured
   * - 2
     - weights valid (weights solved since core reset)
   * - 130 to 3
     - weights, four of 32 bits
   * - 146 to 131
     - lost (overrun events)
   * - 162 to 147
     - windows whose correlation finished
   * - 194 to 163
     - last report
   * - 199 to 195
     - queue peak
   * - 200
     - report event since the previous load
   * - 201
     - overrun event since the previous load
   * - 205 to 202
     - lanes of the counted overrun events (revision 2, zero in revision 1)
   * - 255 to 206
     - zero

Neither transfer depends on the ratio of ``hclk`` to ``core_clk``. Each side
changes its level only after it has seen the other side's level through a
two-flop synchronizer, and the holding registers of each direction change
only while request and acknowledge are both low, so a transfer carries one
complete, stable set at any ratio, and a write that lands while a transfer
is in flight sets the dirty flag for the next one. The ratio sets only how
long a transfer takes: each of its four level changes takes one cycle of the
sending clock and two or three of the receiving one. The bounds are those of
timing: ``hclk`` at most 70 MHz and ``core_clk`` at most 140 MHz, since the
block is timed at those periods, and the 3.5 ns bound of the crossing paths
is shorter than the two synchronizer cycles that any lower frequency gives.

Acquisition needs ``core_clk`` at its own period, because the buffer depth,
the window timeline and the latency bounds are derived from it. While
``acquire`` is low, ``core_clk`` may run at any lower frequency and may
change its frequency, as at bring-up, when the fabric programs the block
while the synthesizer is not yet locked and ``core_clk`` runs at its
reference frequency, slower than ``hclk``. The change must come from a
clock switch that makes no period shorter than 7.142 ns and no high or low
phase shorter than half of it. While ``core_clk`` is slower than a lane
clock, the lane overwrites words that the core has not yet popped; these are
discarded words, not losses (*Overrun*). ``hclk`` may run at any frequency
up to 70 MHz while the core acquires; the status then lags by a longer
transfer. The ``handshake`` run of the testbench applies ``hclk`` to
``core_clk`` at 70 to 26 MHz and 70 to 10 MHz (about 2.7:1 and 7:1) with
acquisition off, and 17.5 to 140 MHz (1:8) while the core acquires, besides
the 1:2 of the clocks' own periods in every run.

Every crossing path and every asynchronous input is constrained as a maximum
delay without clock latency and is excluded from hold checks. Each Gray
source flop sits beside its first synchronizer stage, which keeps every
pointer bus well inside its targets for spread and delay.

Floorplan
---------

Utilization is counted as sign-off counts it: standard cells without fill
and decap, plus macros, over the whole core area. The target is 53% at a
width to height of 1.2. The outline was frozen with the RTL, from the routed
area of the first full pass (commit 4c14d80, core 2,263.68 × 1,886.22 µm,
60.1% utilization):

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Item
     - Area
     - Derivation
   * - RM_IHPSG13_2P_256x32, 8 off
     - 0.770 mm²
     - 702.83 × 136.97 µm each
   * - RM_IHPSG13_1P_256x64
     - 0.093 mm²
     - 784.48 × 118.78 µm
   * - RM_IHPSG13_1P_64x64
     - 0.050 mm²
     - 784.48 × 64.36 µm
   * - routed standard cells, with scan, tree and repair buffers
     - 1.651 mm²
     - sign-off's cell_area_um2 of the first full pass
   * - core area
     - 4.840 mm²
     - (0.914 + 1.651) / 0.53
   * - core outline
     - 2,410.08 × 2,007.18 µm
     - 5,021 sites of 0.48 µm by 531 rows of 3.78 µm, 4.838 mm², 1.2007 : 1
   * - die
     - 2,430.24 × 2,029.86 µm
     - 4.933 mm², core inset 10.08 µm west and east and 11.34 µm south and
       north

The plan's estimate of 0.84 mm² of cells, and so of a 3.31 mm² core, was
low by a factor of two: the correlator's 24 lag units hold 2,688 sum bits
with their adders, and the null-steering unit's rotation, reciprocal square
root and solve take about 31,000 cells. The planned size is therefore
corrected to about 87,000 logic cells and 1.65 mm² of routed cells, and the
specification's size limit is twice that, 174,000 cells. The correlator keeps
24 lag units.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Region
     - Placement
   * - keep-out, 180 × 180 µm
     - south-east corner, no rows, routing blockage on Metal1 to Metal5
   * - lane receivers and Gray synchronizers
     - strip along the south edge, lane k above its own pins
   * - alignment
     - middle of that strip
   * - accumulator macros
     - two columns of four, west and middle, one row for each antenna with
       antenna 0 at the bottom
   * - accumulator datapath
     - two horizontal channels, rows 0 and 1 facing across the lower one,
       rows 2 and 3 across the upper one
   * - beamformer
     - east of the macro block, between the heights of the channels
   * - correlator, peak detector, 256x64 macro
     - north-east, macro along the north edge with its pins down
   * - null-steering unit, 64x64 macro
     - north-west, macro along the north edge with its pins down
   * - AHB-Lite slave and registers
     - west edge, above the macro block

The IHP macros have every pin on one long edge in Metal2, so they are placed
R0 (pins south) or MX (pins north) and never rotated. Accumulator rows 0 and
2 are MX and rows 1 and 3 are R0. The west column holds phases 0 and 1, the
middle column phases 2 and 3. The read data registers sit in the channels
under the macro pins, because the 5.3 ns read leaves about 1.2 ns for the
wire.

The south edge west of the keep-out is about 2,240 µm long and carries the
144 lane pins in lane order. AHB-Lite pins are on
the west edge, PHY controller pins on the east edge, and ``core_clk``, the
core reset and the test pins on the north edge.

Spare cells
~~~~~~~~~~~

From release 2.0 the layout carries spare cells, so that a later fix can be
made in the metal layers alone. The spares are created and placed by the
flow's spare stage (``flow/spares.tcl``) right after the power grid, before
any logic is placed, and they keep their masters, places and connections
through every later stage (the stage sets them firm in the database, which
the DEF writes as FIXED). The clock tree step alone is run without them,
because the tree builder made the core tree four levels deeper with them in
the rows (run r30). They are taken out before the tree is built and put
back, unchanged, right after it, and the cells that the tree put on their
sites are legalized off them before the macro clocks are balanced. They are
grouped, and each group holds its own tie cells. Every input of a spare is
tied within its group, and no output is connected.

.. list-table:: Gate group (``g00`` onwards)
   :header-rows: 1
   :widths: 30 10 20 40

   * - Cell
     - Count
     - Area, µm²
     - Inputs
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.50
     - ``CLK``, ``D``, ``SCD``, ``SCE`` low, ``RESET_B`` high
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 7.26 each
     - low
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - 1 each
     - 5.44, 7.26
     - low
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 9.07 each
     - low
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - low
   * - ``sg13g2_xor2_1``
     - 1
     - 14.52
     - low
   * - ``sg13g2_buf_4``
     - 1
     - 14.52
     - low
   * - ``sg13g2_tielo``
     - 3
     - 7.26 each
     - drives the 22 low inputs, 8, 7 and 7
   * - ``sg13g2_tiehi``
     - 1
     - 7.26
     - drives the ``RESET_B`` input
   * - group
     - 14 cells
     - 185.07
     -

.. list-table:: Flip-flop group (``lane0`` to ``lane3``, ``ahb0``)
   :header-rows: 1
   :widths: 30 10 20 40

   * - Cell
     - Count
     - Area, µm²
     - Inputs
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 63.50 each
     - ``CLK``, ``D``, ``SCD``, ``SCE`` low, ``RESET_B`` high
   * - ``sg13g2_sdfrbpq_2``
     - 1
     - 65.32
     - as above
   * - ``sg13g2_tielo``
     - 2
     - 7.26 each
     - drives the 12 low inputs, 6 and 6
   * - ``sg13g2_tiehi``
     - 1
     - 7.26
     - drives the 3 ``RESET_B`` inputs
   * - group
     - 6 cells
     - 214.10
     -

The flip-flops are the two scan flip-flops that the design uses. There are
no plain flip-flops, since every register is a scan flip-flop. A tie cell
drives at most 8 pins, the library's fanout limit, which sign-off enforces.
Tie loads are spread evenly over the group's tie cells. The cells of a
group stand side by side in two adjacent rows, at most 40 µm long.

Names
^^^^^

An instance is named ``spare_<group>_<cell>``, such as
``spare_g07_nand2_1``, with ``_<n>`` added where a group holds more than one
of a cell (``spare_lane0_sdfrbpq_1_0``). Tie cells are
``spare_<group>_tielo<n>`` and ``spare_<group>_tiehi<n>``, and their nets
``spare_<group>_tie_lo<n>`` and ``spare_<group>_tie_hi<n>``. Sign-off tells
spares apart by the pattern ``spare*``, and no other cell or net of the
design may start with it.

Grid
^^^^

Every point of the standard-cell area, which is the area of the rows, lies
within 150 µm of a gate group. The distance is the straight-line distance
from the point to the group's outline, the box around its cells. The gate
groups stand on a staggered grid whose points are at most 170 µm from every
point between them, which allows for the group's half width of about 20
µm. The core holds 9 rows of points, 229.6 µm apart and starting 85 µm
above the core's south edge, and 9 or 10 points a row, 267.8 µm apart, with
alternate rows shifted by half a pitch. A point that falls on a macro or
its halo (4.8 µm beside and 7.56 µm above and below a macro, where the rows
are cut) is left out. Each remaining point takes the nearest free place in
the rows for its group. Where the points left out leave part of the rows out
of reach, more groups are added one at a time, each at the place that
brings the most of that part into reach. These are mostly in the channels
between the accumulator macros and under the north macros.

No spare stands in the keep-out or in a macro halo. Every spare sits on the
site grid in its row's orientation, is fixed, and keeps its master, place
and connections to the end of the flow.

Flip-flop groups of the lane clocks and of ``hclk`` stand at the median
position of the registers they are meant for, taken from release 1.2's
placement because the spares are placed before the design. The figures are
from ``make place`` at release 1.2's RTL, with register origins.

.. list-table::
   :header-rows: 1
   :widths: 15 30 25 30

   * - Group
     - Registers
     - Region, µm
     - Group centre, µm
   * - ``lane0``
     - 318 of ``g_lane[0].u_lane_rx``
     - 219 to 621, 11 to 129
     - 414, 68
   * - ``lane1``
     - 318 of ``g_lane[1].u_lane_rx``
     - 796 to 1,195, 11 to 136
     - 1,022, 64
   * - ``lane2``
     - 318 of ``g_lane[2].u_lane_rx``
     - 1,378 to 1,689, 11 to 170
     - 1,553, 79
   * - ``lane3``
     - 318 of ``g_lane[3].u_lane_rx``
     - 1,685 to 1,990, 15 to 284
     - 1,798, 170
   * - ``ahb0``
     - 814 of ``u_ahb_regs``
     - 1,016 to 1,782, 1,308 to 1,841
     - 1,481, 1,667

A lane's registers must be clocked by its own lane clock, whose tree is
small and close to the lane's pins, so a fix there needs a flip-flop within
reach of that tree. The AHB registers lie north of the middle of the core,
away from the west edge that carries their pins.

Count and area
^^^^^^^^^^^^^^

The count follows from the grid. The utilization, counted as in the
floorplan above, must stay within half a point of 53% with the spares in.
The figures are those of run r26 (``make layout``), read from its final DEF
and the floorplan check, and for utilization those of run r29, the
clean-clone build of release 2.0, whose layout equals r28's. The gate groups hold the second flip-flop kind
only in the flip-flop groups, because with both kinds in every gate group
the spares took 1.4% of the cell area and 0.47 points of the core (run
r24).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - gate groups
     - 83
   * - flip-flop groups
     - 5
   * - spare cells
     - 1,192 (98 flip-flops, 747 gates, 347 tie cells)
   * - spare area
     - 16,432 µm², about 1.0% of the other standard cells
   * - utilization of the final design, with and without spares
     - 53.5% and about 53.2%
   * - reach
     - every point of the rows within 150 µm of a gate group

The spares take 0.34 points. In r26 the final design took 54.1%: timing
repair at global routing inserted 1,043 buffers and sized 9,029 cells up on
estimates that, with both corners loaded, read the worst path 0.3 ns worse
than sign-off's extraction of the routed design. Global routing now
repairs with the slow corner alone and then sizes down cells on paths with
slack to spare (run r28), which brings the final design to 53.5%, within
the limit by 0.003 points.

Clocks and scan
^^^^^^^^^^^^^^^

The clock, data and scan inputs of every spare flip-flop are tied low and
its reset input high. The spare flip-flops hang on no clock tree and sit on
no scan chain. The reasons are these:

- They draw no clock power and add no sinks, so the trees, their skew and
  the scan chains of release 2.0 are those of the logic alone.
- A fix that uses a spare flip-flop routes one clock leaf to it from the
  nearest leaf buffer of its domain. If the flip-flop must be scanned, it is
  spliced into its domain's chain, in metal as well.
- The spares and their tie nets cannot be tested and lie outside the
  chains' fault coverage.

The scan stitching skips every instance named ``spare_*``, so the chains keep
their lengths (853 in ten core chains, 846 in one, 314 in each lane chain
and 816 in the ``hclk`` chain). The clock tree builder finds no spare, since
a tied clock pin is reached by no clock. Spare flip-flops are not set
``dont_touch``, because the tree builder stops on a ``dont_touch``
flip-flop (ODB-0370). Spare gates, tie cells and tie nets are set
``dont_touch``, so that no repair resizes, moves or removes them. The
placed design's checks accept the spare flip-flops' clock pins as the only
unclocked register pins.

Checks
^^^^^^

``make fpcheck`` runs the spare check (``tests/spares.tcl``) after the
floorplan check on the placed design and keeps every spare's master, place
and orientation. ``make fpcheck-final`` runs it on the final design and
requires the same spares in the same places. It checks that:

- every group is complete, with the tie cells its inputs need,
- the five flip-flop groups exist and the spares take at most 1.5% of the
  other standard cells' area,
- every spare is fixed, on its row's site grid and orientation, and outside
  the keep-out and the macro halos,
- every input is tied to a tie cell of its own group, ``RESET_B`` high and
  the rest low, no output is connected, and no tie net has more than 8 loads
  or leaves its group,
- every row, sampled every 10 µm and at its ends, lies within 150 µm of a
  gate group's outline.

``make fpcheck-fault`` must see it fail on a copy with gate group ``g30``
removed and on a copy with one spare gate freed and moved against a macro.
``make spares-picture`` draws the design 1,600 pixels wide, and
``make spares-picture-marked`` draws the same picture with the gate groups
outlined in white and the flip-flop groups in yellow.

Power and layers
----------------

Signals and clocks route on Metal1 to Metal5. The grid uses Metal1
followpins, horizontal Metal5 straps and vertical TopMetal1 straps. The
block's VDD and VSS pins are the TopMetal1 straps, which the top level joins
from TopMetal2. TopMetal2 belongs to the top level. Metal5 straps cross each
macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and ``VDDARRAY!``
joins VDD.

The rows are cut at the keep-out, so no followpin, Metal5 strap or via stack
is drawn there. TopMetal1 straps may pass over it with no via down. The
static IR drop is at most 2.5% on each rail, measured from the block's
TopMetal1 pins. The workload run of the testbench provides the activity
for power analysis.

Power target
~~~~~~~~~~~~

Power is that of sign-off's analysis at the typical corner (1.2 V, 25 °C):
the final netlist with extracted parasitics and the activity of the
workload run. Release 2.0 drew 158.5 mW. The target is 142.6 mW or less,
a tenth below that, with the same function, registers, pins and outline.

Release 2.0's power by group (run r30) sets the plan:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Group
     - mW
   * - register clock pins, all clocks
     - 50.5
   * - clock tree buffers and gates, all clocks
     - 23.1
   * - SRAMs
     - 57.5
   * - logic
     - 22.2
   * - register data
     - 5.2
   * - leakage
     - 0.02

The clock network is nearly half the power, and a register's clock pin
costs about 4.5 µW at 140 MHz whether or not the register loads. About
3,500 registers load in under 1% of cycles. These get clock gates in the
RTL, one for each load condition:

.. list-table::
   :header-rows: 1
   :widths: 44 12 10 34

   * - Registers
     - Bits
     - mW in 2.0
     - Gate opens when
   * - lane buffer entries, one gate for each entry
     - 1,088
     - 5.1
     - that entry is written
   * - settings copy in the core
     - 295
     - 1.8
     - the settings are copied
   * - status holding register
     - 206
     - 1.1
     - a status copy starts
   * - last weights and last report
     - 160
     - 0.9
     - weights or a report arrive
   * - null-steering unit's snapshot stage, rows and hand-over registers
     - 832
     - 4.3
     - the unit loads that register
   * - solver weights, stores and sums
     - 408
     - 2.0
     - the solver loads that register
   * - beamformer word and weights
     - 384
     - 2.1
     - a word or new weights arrive
   * - settings, code and weights in the ``hclk`` domain
     - 677
     - 2.0
     - the bus writes them or a transfer starts

Each gated register keeps its own load condition, so a shut gate only
removes edges at which the register holds its value. Every gate is an
``sg13g2_slgcp_1`` behind the clock gate wrapper, takes ``scan_en`` as its
test enable and is balanced by the clock tree like the existing gates.
The gated registers took 19.3 mW in release 2.0, and their share of the
leaf buffers about 4 mW more. While a gate is shut only its leakage and
that of its leaf buffers remains, so the plan expects 15 to 20 mW less.

The SRAMs stay as they are. Their enables follow real accesses (the
accumulator's read and write ports on 87% and 88% of core cycles in the
workload, the factor memory on 71%, the code store on 28%), and the
workload keeps the accumulator busy. Operand holding in idle units is not
planned: the correlator's and beamformer's logic together take 5.8 mW,
and the null-steering unit's arithmetic clock already runs only while it
works.

The core clock tree's insertion delay rose from 1.988 ns in release 1.2
to 2.634 ns in release 2.0. The tree builder builds four more levels when
the spare cells take their places in the rows (run r30). The flow takes
them out for the tree step and puts them back, unchanged, before the
tree's timing repair, whose legal placement moves what the tree put on
their sites. The target is 2.0 ns.

With the gates in place the core tree ends at 2.324 ns at the slow corner
on sign-off's extraction (run r39, against 2.634 ns in release 2.0): the
null-steering unit's arithmetic gate branch, whose latest leaf buffer ends
at 2.032 ns, followed by two delay buffers that the timing ECO puts in
front of one boundary register's clock pin on purpose, for its setup. The
gated tree gives that unit's boundary registers their clock about 0.27 ns
before the ungated registers that feed them (run r33), and the ECO delays
the clocks of the registers that miss setup rather than rebuild the tree.

The timing ECO on the routed design keeps 0.08 ns of setup and 0.07 ns
of hold in hand on sign-off's extraction, and repairs the lane words'
hold against shift mode's bound as well as functional mode's: in shift
mode the tester holds them from the lane clock's mean arrival, not
1.2 ns after the edge at the pins (design review finding P15).

Scan and test
-------------

The block is fully scanned with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``: 11 chains in ``core_clk``, one in each lane clock and one
in ``hclk``. A chain never mixes clock domains, so no lockup latch is
needed. The chains are stitched in the layout, and the RTL ties
``scan_out`` low. The clock gates (``sg13g2_slgcp_1`` behind a wrapper) take
``scan_en`` as their test enable. ``test_mode`` selects each reset port in
place of its synchronized copy.

Capture between clock domains is not timed in any mode, so the chip level
pulses one clock domain at a time in capture, as given in *Hamburg-ACQ
integration notes*, section *Scan capture*.

Sign-off targets
----------------

These are the block's limits. Port budgets are given in *Hamburg-ACQ
interface*, section *Ports*.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - corners
     - setup and hold in both modes at the slow corner (1.08 V, 125 °C)
       and the fast corner, with extracted parasitics and 5% OCV
   * - setup uncertainty
     - ``core_clk`` 210 ps, lane clocks 240 ps, ``hclk`` 430 ps, 1.2 ns in
       ``shift``
   * - hold uncertainty
     - 50 ps
   * - clock skew
     - ``core_clk`` 0.6 ns, each lane clock 0.5 ns, ``hclk`` 0.8 ns
   * - insertion delay
     - ``core_clk`` 3.0 ns, each lane clock 2.7 ns
   * - crossings and asynchronous inputs
     - at most 3.5 ns
   * - each Gray pointer bus, both corners
     - bit-to-bit arrival spread below 1.0 ns, source flop to first
       synchronizer stage below 3.5 ns
   * - utilization and outline
     - 53%, width to height 1.2, fixed at RTL freeze
   * - keep-out
     - 180 × 180 µm at the south-east corner, no cell and no shape below
       TopMetal1
   * - pin sides
     - lanes south in order 0 to 3, AHB-Lite west, PHY controller east,
       ``core_clk`` north
   * - macro orientation
     - R0 or MX only
   * - routing layers
     - signals Metal1 to Metal5, supply pins on TopMetal1
   * - static IR drop
     - 2.5% on each rail
   * - scan
     - 16 chains, none mixing clock domains
   * - testbench figures
     - ``lag_cycles`` at most 2,100, ``lost_samples`` 0

Skew, insertion delay, the Gray buses, utilization, keep-out, pin sides,
macro orientation, chains and routing layers are measured by the project's
own scripts, the rest by sign-off.

Verification
------------

The reference model is written in Python with integer arithmetic and is
bit-exact with the RTL. The top-level testbench ``hamburg_acq_tb`` drives
the block at its ports only, with every clock at its period and a random
phase, and the lane clocks wandering by up to 150 ps; only the ratio
episodes of ``handshake`` run ``hclk`` or ``core_clk`` slower for a while. Its stimulus and
expected results come from the reference model: a pool of 24 symbols with a
preamble at lag 137, a weaker jammer and noise, and a pool of 8 symbols with
a strong jammer of steering (1, j, -1, -j). In ``registers`` some windows
take the main pool with each symbol's samples moved cyclically by 1 to 3,
which moves the preamble to lags 136 to 134. ``+seed=N`` sets the lane skews
and phases and every random choice.

Every run compares each report with the expected window number, peak lag and
magnitude, then reads the four weights over AHB-Lite and compares them bit
for bit. A run fails on a missing or extra report, a report later than the
bound in *Latency bounds*, ``phy_report_valid`` high or ``phy_report``
non-zero in core reset, ``phy_report`` changing without
``phy_report_valid``, an AHB-Lite response other than OKAY with
``ahb_hreadyout`` high, and a ``QUEUE`` value above 16, or at 0 after
traffic. Where the history of the factor cannot be known (the relock after
``phy_enable`` in ``registers``), only the window number and the peak lag
are compared. In a four-state
simulator ``phy_report_valid`` and the AHB-Lite outputs must also be known
once the resets have acted.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - ``workload``
     - five windows of sustained traffic at the full rate, skews of 0 to 3
       words, every result against the model, and the figures below
   * - ``phases``
     - the latest lane three words behind with its phase swept over most
       of a word and back, every window against the model, ``LOST`` = 0,
       and the 300-symbol run with ``+symbols=300``
   * - ``core_reset``
     - a ``DELTA`` write that must not change the running windows, a core
       reset alone at a random word with the PHY inputs toggling, and
       ``phy_restart`` in the first cycle after it, the status and counts
       at 0 before the next lock, then the first windows against the model
       with the programmed ``DELTA``, and a minimum core reset alone after a
       counted overrun with both flags cleared, ``STATUS`` read in every hclk
       cycle from the release: no flag until the next report, which sets
       ``DETECT``
   * - ``lane_reset``
     - lane resets while the previous window is being correlated, a
       ``phy_restart`` and a release with the marker in the first lane
       cycle after it, the finished window completing and the next windows
       restarting in the same half
   * - ``hclk_reset``
     - ``hresetn`` alone in traffic, transfers while it is held and in the
       first three address phases after it, the core keeping its settings,
       ``STATUS`` read in the first ten address phases after a second
       ``hresetn`` in traffic (reset value in phases 0 to 3, the core's
       status from phase 4, as the two synchronizers and the copy give),
       and the next write sending every setting
   * - ``reset_min``
     - all resets together at minimum length, a lane reset at minimum
       length, ``hresetn`` in each of hclk cycles 0 to 7 after a ``SHIFT``
       write and a core reset in each of core cycles 0 to 9 of a transfer,
       each window matching the old or the new ``SHIFT``, never a mix, and
       all resets together in traffic, after which the core keeps the
       reset values and stays unlocked until the settings are written
   * - ``search``
     - 24 restarts by core reset, lane reset, ``phy_restart`` and a dropped
       marker at random words, lock within two symbols, ``LOST`` = 0
   * - ``gray``
     - 28 lane resets alone, placed so that the write pointer takes all 16
       values, relock at the next symbol, ``LOST`` = 0, and the next window
       against the model
   * - ``handshake``
     - hclk reset alone and core reset alone after one, two and three
       transfers, and an hclk reset inside a window whose report must use
       the last transferred ``SHIFT``; then nine ratio episodes, each with
       ``phy_enable`` low: the clocks at the episode's periods (``core_clk``
       at 26 MHz in six, at 10 MHz in one, ``hclk`` at 17.5 MHz in two), a
       core reset of at least four periods of the slowest clock, ``STATUS``,
       ``WINDOWS`` and ``LOST`` read at that ratio, every setting written
       back to back, ``SHIFT`` written again once the transfers are over and
       the last ``SHIFT`` 0 to 12 hclk cycles later at a random phase, so
       that it lands while that transfer is in flight; then ``core_clk`` at
       its own period, ``phy_enable`` high and the first window against the
       model with the last ``SHIFT``, weights included, and ``WINDOWS`` = 1
   * - ``overrun``
     - valid gaps of 1 to 8 words on each lane as the latest, at 0, 1, 2, 3
       and 3.95 words of skew, each restored by an equal pause of the other
       lanes: a gap that loses a word is counted once in ``LOST``, flags
       ``STATUS.OVERRUN`` and drops its window, and a gap that loses nothing
       is not counted and keeps its window
   * - ``jammer``
     - three jammer windows against the model, the weights holding the
       response to (1, j, -1, -j) below 0.1 of their norm
   * - ``registers``
     - access just after ``hresetn`` with ``test_mode`` high and low, every
       reset value and field width, read-only and unmapped addresses, a
       byte write, ``DETECT`` cleared while reports arrive, a threshold
       equal to the peak and one below it, 48 windows with ``CODE``
       rotated so that the peak falls once into every lag unit in the
       first pass and once in a later pass, 72 more with the samples of
       each window moved by 1 to 3, so that the peak falls on lag phases
       0, 3 and 2 in a later pass of every lag unit, each against the model,
       ``phy_enable`` low for a symbol, and a window with ``test_mode``
       high and the reset ports released

The workload run prints ``FIGURE lag_cycles N``, the worst number of core
cycles over its windows from the last lane word at the pins to the report
(limit 2,100), ``FIGURE lost_samples N``, which counts the samples of
every window that failed to report or differed from the model and 16 for
each overrun in ``LOST`` (limit 0), and ``FIGURE queue_peak N``.

The testbench sees only the ports, except for the buffer monitor and the
gate monitor. The project's own builds (``make bench``, ``make four-state``,
``make long-sim``) bind the buffer monitor to the lanes' write pointers and
the alignment's read pointers, where it counts the words written and popped
on each lane and marks a loss when the difference exceeds 8. They bind the
gate monitor to the gated clocks, the inputs of their enables and the
aligned-word registers: at every core edge it checks the clock rules of the
lag units, the code register and the null-steering unit given above, and
that no aligned-word register loads from an empty lane (``make
monitor-faults`` shows it failing on two planted faults). From release 2.1 a
clock gate monitor of the project's own is bound beside them. At every edge
of each new gate's source clock it checks that the gated clock rises when
the gate's registers load and never while the enable is low outside scan,
and ``make monitor-faults`` shows it failing on a gate that misses one load
condition of a snapshot stage. Sign-off's bench check also
runs the bench on netlists, which lack those names, so it builds without
the monitors and its ``overrun`` run rests on the model's classes alone. The
model classes a gap as lost, kept or either from pop latencies of 2 core
cycles to 22.4 ns and 0.3 ns of lane wander, and one gap length for each
skew is either. A drop of lock shorter than about 150 ns
is not seen, because ``STATUS.LOCKED`` lags by a status transfer. The write
pointer in ``gray`` is estimated from the words presented and may be off by
one. The race between a set and a clear of ``DETECT`` cannot be aimed at
one hclk cycle, so ``registers`` requires the set in at least one of eight
windows. The checks for unknown values act only in a four-state simulator,
and the scan ports are held inactive.

RTL freeze
----------

The RTL was frozen at commit 299d64c, together with the outline above.
Since then an RTL change needs a reason from a sign-off report, a review
finding or a failing test, and is recorded with it in the run records.

Release 1.1 changes the RTL once, for sign-off's mutants report: the five
variable field writes (``inverse_y1`` and ``inverse_z`` in the null-steering
unit, twice each, and ``out_data`` in the beamformer) are written as decoded
writes, one field per enable. ``make rtl-equivalence`` proves the RTL equal,
register by register, to the RTL of release 1.0 (commit e949448), and
``make rtl-equivalence-fault`` shows that proof failing on a planted fault.
Release 1.2 changes no RTL: it adds the clock-ratio episodes of the
``handshake`` run and the clock-ratio statements of *Clock-domain
crossings*.

From release 2.0, ``make rtl-equivalence`` proves the RTL, with its
revision bits set to 2, equal to revision 2 of release 1.3 (commit
522ddad). Release 2.1 changes the RTL for the power target: the clock gates
of section *Power target*, one commit for each unit, each naming the power
figure of run r30 that gave its reason. ``make rtl-equivalence-2-0`` proves
the RTL equal, register by register, to release 2.0's (commit 31067ee), with
each library clock gate taken as the enable of the registers behind it, and
``make rtl-equivalence-2-0-fault`` shows that proof failing on a gate that
misses a load condition.

Release 2.1 changes the RTL once more, for sign-off's rtl check (run r38:
"these cells are in no Liberty file and no [[macro]]: $mem_v2"). Ten
arrays of registers with one clock gate for each element or row (the four
lanes' buffer entries, the null-steering unit's staging, rows and hand-over
registers) were read by Yosys as memories with several write clocks, which
its memory mapping leaves whole; the rtl check and the mutants check's
prover could then not read the RTL. Each such array is now read through a
copy of the whole array (the names ending in ``_read``), which no reader
takes for a memory. The registers, their clocks and the synthesized netlist
are unchanged (byte for byte, run r39).

Revision 2
----------

Revision 2 tells which lanes the overrun events in ``LOST`` came from, so
that a misbehaving lane clock or converter can be found on a board. Release
1.3 (commit 522ddad) built it as ECO 1 on the routed database of release
1.2, with the RTL and test changes as patches and 114 cells added to the
base layers. Release 2.0 holds it in the RTL and lays it out anew.

Function
~~~~~~~~

``LOST[19:16]`` holds one bit for each lane. Bit k is set when an overrun
event that ``LOST[15:0]`` counts involves lane k, that is when in the core
cycle of the event lane k meets either condition of the table in
*Overrun*: its head holds a lap bit different from bit 3 of its read
pointer (checked only while all four lanes are non-empty), or its
synchronized occupancy is 9 or more. One event can set several bits, and
an event that ``LOST[15:0]`` does not count, because the count stands at
0xFFFF, sets none. The bits hold until a core reset. They reach the hclk
side in the status transfer beside the count, and like every hclk copy
they read 0 after ``hresetn`` until the first status transfer. Nothing else
changes.

Registers added
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 42

   * - Register
     - Clock
     - Reset
     - Function
   * - ``u_align.overrun_lanes[3:0]``
     - ``core_clk``
     - core
     - lanes of the condition, registered in the same cycle as
       ``u_align.overrun``
   * - ``u_core_regs.lost_lanes[3:0]``
     - ``core_clk``
     - core
     - OR of ``overrun_lanes`` in each cycle in which ``lost`` counts
   * - ``u_core_regs.sts_hold[205:202]``
     - ``core_clk``
     - none
     - holding register of the status transfer, loaded with
       ``lost_lanes`` at its start like bits 0 to 201
   * - ``u_ahb_regs.lost_lanes[3:0]``
     - ``hclk``
     - hclk
     - copy of ``sts_data[205:202]``, taken with the other status copies

Timing
~~~~~~

The new paths and their budgets:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Constraint
   * - lane entries (lap bits) to ``overrun_lanes``
     - lane crossing, 3.5 ns maximum delay from each lane clock to
       ``core_clk``, as the existing path into ``u_align.overrun``
   * - synchronized write pointers and read pointers to
       ``overrun_lanes``
     - ``core_clk``
   * - ``overrun_lanes`` and ``lost`` to ``lost_lanes``, ``lost_lanes`` to
       ``sts_hold``
     - ``core_clk``
   * - ``sts_hold[205:202]`` to ``u_ahb_regs.lost_lanes``
     - status crossing, 3.5 ns maximum delay from ``core_clk`` to ``hclk``
       with no hold check, as the constraints give for the clock pair
   * - ``u_ahb_regs.lost_lanes`` and the decodes to ``ahb_hrdata``
     - ``hclk``, the output budget of 6.4 ns
   * - scan input of each new flip-flop
     - ``shift``, 40 ns and 50 ps of hold uncertainty

Widening the transfer adds four bits to the held word, which the hclk side
takes under the same synchronized request as the other 202 bits. The
constraints bound every path between the clocks by clock pair, so they
need no change. The sign-off configuration's crossing entry names the
holding register ``u_core_regs.sts_hold`` by bus, which takes in the new
bits.

The lap bit reaches ``u_align.overrun`` and ``overrun_lanes`` by different
gates. When a lane writes the head entry within about 3.5 ns of the core
edge that checks it, the case that *Overrun* already leaves uncounted, the
two registers can take different values. The count can then go up with no
lane bit set. A lane bit never goes up without a count, because
``lost_lanes`` takes ``overrun_lanes`` only in a cycle in which
``u_align.overrun`` is set and the count is below 0xFFFF.

Verification of revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference
model gains a cycle model of the locked core's two overrun conditions,
which gives the first event of a gap and the lanes that it involves. The
lanes of an event are not always the gapped one: during its gap the gapped
lane holds nothing, and the lanes that run ahead overflow. The generator
writes ``bench_overrun_lanes.hex`` with five fixed arrangements and their
lanes, worked out over 72 phases of ``core_clk`` and 0.3 ns of wander on
each lane, and the range of lanes that a gap can involve at each timing.

- ``overrun`` checks ``LOST[19:16]`` after each of its 160 gaps: the lanes
  that the model requires are set, those that it rules out are clear, bits
  once set stay set, and a gap that is not counted changes nothing. Five
  arrangements follow: lanes 0 and 2 alone by the lap bit, lanes 1 and 3
  alone by the occupancy, and lanes 1 and 3 in one event, with ``LOST``
  read in every hclk cycle so that the count and its lanes must arrive in
  the same read. The two-lane bits must hold over a relock and two windows,
  read 0 in the address phases after ``hresetn`` alone and return with the
  next status transfer, and read 0 after a core reset alone.
- ``core_reset`` checks the lanes of its gap of 8 words, and the lane bits
  at 0 after the minimum core reset.
- ``registers`` and ``hclk_reset`` expect ``ID`` of the tree's revision.

The 12 runs take about 21 s together. The bench of revision 2 fails on the
RTL of revision 1 (``overrun``, ``core_reset``, ``registers`` and
``hclk_reset``), and on the planted fault ``tests/cases/lane_bit_dropped.patch``,
in which lane 2 never sets its bit (the ``overrun`` run), which the sign-off
configuration plants as a fault of its own. No run reaches
an event at a saturated count, which needs 65,535 events, and the model's
lanes rest on zero-delay timing with a margin of 0.2 ns, so lanes whose
involvement depends on the phase of ``core_clk`` are checked only as
allowed.

The unit bench ``tests/saturation_tb.sv`` (``make saturation``)
drives the core register block alone: a counted event sets its lanes, the
last counted event at 0xFFFE sets its lanes, five events and one of all
lanes at 0xFFFF set none, and a core reset alone clears count and lanes.
It reads both from the status word that the block hands to the hclk side.
``make saturation-fault`` runs it on a copy whose lane bits ignore the
saturated count, and it fails there (uncounted events at lane 3).

Revision 3 and the revision bits
--------------------------------

Revision 3 has the registers of revision 2. ``ID`` reads 0x48410003, and
its bits 3 to 0 come from tie cells, so that a later revision can be set by
a change of metal and vias alone. Each bit has a tie-high and a tie-low
cell in ``u_ahb_regs.u_revision`` (``rtl/revision_ties.sv``), and its net
runs from the one that its value selects to the read mux. The other cell's
output is left open.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Bit
     - Cell in use (value 3)
     - Cell left open
   * - 0
     - ``u_ahb_regs.u_revision.g_bit[0].u_high`` (``sg13g2_tiehi``)
     - ``u_ahb_regs.u_revision.g_bit[0].u_low`` (``sg13g2_tielo``)
   * - 1
     - ``u_ahb_regs.u_revision.g_bit[1].u_high``
     - ``u_ahb_regs.u_revision.g_bit[1].u_low``
   * - 2
     - ``u_ahb_regs.u_revision.g_bit[2].u_low``
     - ``u_ahb_regs.u_revision.g_bit[2].u_high``
   * - 3
     - ``u_ahb_regs.u_revision.g_bit[3].u_low``
     - ``u_ahb_regs.u_revision.g_bit[3].u_high``

The cells carry the ``keep`` attribute, so synthesis keeps both cells of a
bit and does not fold the constant into the read mux. In the layout they
are set dont-touch before floorplanning (``flow/revision_keep.tcl``),
because the tie fanout repair would otherwise replace each tie cell by a
new one beside its load, and the cell left open would be lost. After
global placement each bit's open cell is put beside the one in use
(``flow/revision_pairs.tcl``), and detailed placement makes both legal.
A change of a bit then moves the bit's net from one cell's ``L_HI`` or
``L_LO`` pin to the other's: the net's wires on Metal1 to Metal3 beside the
pair and the vias to the pins. The rest of the net, the cells and every
other layer's shapes stay. ``ID[15:4]`` are constants of the read mux.
