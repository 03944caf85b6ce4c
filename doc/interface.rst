Hamburg-ACQ interface
=====================

``hamburg_acq`` takes four ADC lanes on its south edge, the fabric's
AHB-Lite bus on its west edge and the PHY controller on its east edge. The
core clock, the core reset and the test ports enter from the north. The
function behind the ports is given in *Hamburg-ACQ specification*.

Ports
-----

Input and output delays are relative to the port's clock at the block pin.
Inputs are driven by ``sg13g2_buf_4`` and outputs drive 20 fF. Clock periods
and minimum reset lengths are given in *Hamburg-ACQ specification*, sections
*Clocks and modes* and *Minimum lengths*.

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 7 16 38

   * - Port
     - Edge
     - Dir
     - Width
     - Clock
     - Timing budget
   * - ``core_clk``
     - north
     - in
     - 1
     - clock
     -
   * - ``core_rst_n``
     - north
     - in
     - 1
     - asynchronous
     -
   * - ``scan_en``
     - north
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``test_mode``
     - north
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[15:0]``
     - north
     - in
     - 16
     - test clock
     - input delay 0 to 10 ns in ``shift``
   * - ``scan_out[15:0]``
     - north
     - out
     - 16
     - test clock
     - output delay 0 to 10 ns in ``shift``
   * - ``lane_clk<k>``
     - south
     - in
     - 1
     - clock
     -
   * - ``lane_rst_n<k>``
     - south
     - in
     - 1
     - asynchronous
     -
   * - ``lane_word<k>[33:0]``
     - south
     - in
     - 34
     - ``lane_clk<k>``
     - input delay 1.2 to 4.0 ns
   * - ``hclk``
     - west
     - in
     - 1
     - clock
     -
   * - ``hresetn``
     - west
     - in
     - 1
     - asynchronous
     -
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - west
     - in
     - 1 each
     - ``hclk``
     - input delay 0 to 6.4 ns
   * - ``ahb_haddr[11:0]``
     - west
     - in
     - 12
     - ``hclk``
     - input delay 0 to 6.4 ns
   * - ``ahb_htrans[1:0]``
     - west
     - in
     - 2
     - ``hclk``
     - input delay 0 to 6.4 ns
   * - ``ahb_hsize[2:0]``
     - west
     - in
     - 3
     - ``hclk``
     - input delay 0 to 6.4 ns
   * - ``ahb_hwdata[31:0]``
     - west
     - in
     - 32
     - ``hclk``
     - input delay 0 to 6.4 ns
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - west
     - out
     - 1 each
     - ``hclk``
     - output delay 0 to 6.4 ns
   * - ``ahb_hrdata[31:0]``
     - west
     - out
     - 32
     - ``hclk``
     - output delay 0 to 6.4 ns
   * - ``phy_report[31:0]``
     - east
     - out
     - 32
     - ``core_clk``
     - output delay 0 to 3.2 ns
   * - ``phy_report_valid``
     - east
     - out
     - 1
     - ``core_clk``
     - output delay 0 to 3.2 ns
   * - ``phy_enable``, ``phy_restart``
     - east
     - in
     - 1 each
     - ``core_clk``
     - input delay 0 to 3.6 ns

Lane k stands for lanes 0 to 3, placed on the south edge from west to east,
all west of the keep-out.

Lane word
---------

A lane word is taken at every rising edge of its ``lane_clk<k>``. Sample 0
is the first in time. Both components are two's complement, -8 to 7.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - 33
     - valid. A word with valid 0 is dropped.
   * - 32
     - marker, set on the first word of a symbol
   * - 8n + 7 to 8n + 4
     - I of sample n, n = 0 to 3
   * - 8n + 3 to 8n
     - Q of sample n

A symbol is 127 valid words. The four lanes may be up to 3 words apart, and
no sample is lost at the full rate of one valid word every lane cycle.
A word is written only while the lane's capture is out of reset, that is
when both ``lane_rst_n<k>`` and ``core_rst_n`` are released and synchronized
into the lane clock. Earlier words are dropped.

PHY controller
--------------

A report is sent at most once a window, within the latency given in
*Hamburg-ACQ specification*, section *Latency bounds*, and only if the
window's peak magnitude is greater than ``THRESHOLD``. ``phy_report_valid``
is high for one core cycle, and ``phy_report`` takes the new value in that
cycle and holds it until the next report. Both are 0 after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 31 to 24
     - window number, modulo 256. Windows are numbered from 0 after a core
       reset, in the order in which their correlation finishes, counting
       windows without a report.
   * - 23 to 15
     - peak lag, 0 to 507, the lowest such lag on a tie
   * - 14 to 0
     - peak magnitude, \|I\| + \|Q\| of the correlation at the peak lag

``phy_enable`` and ``phy_restart`` are sampled on ``core_clk`` and act in
any cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Effect
   * - ``phy_enable`` low
     - No lock is allowed, and every word that arrives is discarded. If the
       core is locked, the lock is dropped and the open window abandoned in
       that cycle.
   * - ``phy_enable`` high
     - The search runs while the core is configured, its null-steering unit
       is ready and ``CTRL.ENABLE`` is 1.
   * - ``phy_restart`` high
     - Loss of lock in that cycle, in which no lane is popped. The open
       window is abandoned and the search starts afresh in the next cycle
       in which the input is low.

``phy_restart`` is meant as a pulse. Held high for more than a few words,
it lets the lane buffers wrap, which is harmless because the search then
discards their words, but the lock comes later.

Neither input stops a window that has already finished. Its beamforming,
correlation and report complete, so a report can appear after
``phy_enable`` has fallen or ``phy_restart`` has been asserted. While the
core is in reset both inputs are ignored and ``phy_report_valid`` is low.

AHB-Lite slave
--------------

The slave has zero wait states. ``ahb_hreadyout`` is always 1 and
``ahb_hresp`` is always OKAY. A transfer is taken in the address phase when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are all 1.
IDLE and BUSY transfers are ignored. ``ahb_hsize`` and ``ahb_haddr[1:0]`` are
not decoded, so every access reads or writes a whole 32-bit word.

A write takes ``ahb_hwdata`` in its data phase, and the register holds the
new value from the end of that phase. A read returns the register's value
during its data phase on ``ahb_hrdata``, so a read in the cycle after a
write to the same address returns the written value. Outside the data phase
of a read, ``ahb_hrdata`` is 0. Unmapped addresses read 0 and
ignore writes. Unused bits read 0, and writes to them and to read-only
registers are ignored.

While ``hresetn`` is low, and at the first two rising edges of ``hclk`` after
it rises, every transfer is ignored: a write has no effect, a read returns 0
and the response is OKAY with ``ahb_hreadyout`` high. The first address phase
sampled at the third rising edge after ``hresetn`` rises, or at the fourth
when ``hresetn`` rises close to an ``hclk`` edge, is served. With
``test_mode`` high the reset port acts directly, and the first address phase
sampled after ``hresetn`` rises is served.

Registers
---------

Addresses are byte addresses of 32-bit words.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48410003
     - constant, [15:0] the revision (1, 2 or 3, see Revisions)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0x00000400
     - [14:0] detection threshold on the peak magnitude
   * - 0x00C
     - ``FORGET``
     - RW
     - 8
     - [3:0] f, forgetting factor 1 - 2\ :sup:`-f`
   * - 0x010
     - ``DELTA``
     - RW
     - 0x00000100
     - [15:0] diagonal of the start factor, in R format (two's
       complement, 32 is 1.0)
   * - 0x014
     - ``SHIFT``
     - RW
     - 12
     - [4:0] beamformer output shift
   * - 0x018
     - ``STATUS``
     - RO, W1C
     - 0
     - see below
   * - 0x01C
     - ``LOST``
     - RO
     - 0
     - [15:0] overrun events since core reset, saturating. Each event is a
       loss of lane words while locked (*Hamburg-ACQ specification*,
       section *Overrun*). [19:16] lanes of those events, bit k set by an
       event that involves lane k, held until core reset (revision 2, 0 in
       revision 1).
   * - 0x020
     - ``WINDOWS``
     - RO
     - 0
     - [15:0] windows whose correlation finished since core reset,
       wrapping
   * - 0x024
     - ``REPORT``
     - RO
     - 0
     - [31:0] last report sent, in the format of ``phy_report``
   * - 0x028
     - ``QUEUE``
     - RO
     - 0
     - [4:0] highest number of snapshots in the queue of the 64x64 macro
       since core reset; a snapshot waiting in its register is not counted
   * - 0x040 + 4a
     - ``WEIGHT0`` to ``WEIGHT3``
     - RO
     - 0
     - [31:16] Q, [15:0] I of weight w\ :sub:`a`, Q3.12
   * - 0x080 + 4j
     - ``CODE0`` to ``CODE7``
     - RW
     - 0
     - chip 16j + i in bits 2i + 1 to 2i

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 12 56

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``LOCKED``
     - RO
     - the alignment is locked
   * - 1
     - ``CONFIGURED``
     - RO
     - the core holds a configuration copy made since its last reset
   * - 2
     - ``WEIGHTS_VALID``
     - RO
     - weights have been solved since core reset
   * - 8
     - ``DETECT``
     - W1C
     - set when a status transfer arrives that carries a report sent since
       the previous transfer was loaded
   * - 9
     - ``OVERRUN``
     - W1C
     - set when a status transfer arrives that carries an overrun event
       counted since the previous transfer was loaded

A chip is coded in two bits: 00 and 10 are 0, 01 is +1 and 11 is -1. Chip m
of the 127 correlates with sample 4m of the symbol. ``CODE7[31:30]`` would
be chip 127, which does not exist. It reads 0 and ignores writes.

``FORGET`` values 1 to 12 are the useful range. ``DELTA`` is used only when
the null-steering unit starts after a core reset, so a new value takes
effect at the next core reset.

Revisions
---------

Software tells the revisions apart by ``ID[15:0]``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - ``ID``
     - Releases
     - Registers
   * - 0x48410001
     - 1.0 to 1.2
     - revision 1, ``LOST[19:16]`` reads 0
   * - 0x48410002
     - 1.3
     - revision 2, adds ``LOST[19:16]``
   * - 0x48410003
     - 2.0
     - the registers of revision 2, laid out anew with spare cells

``LOST[19:16]`` may be read wherever ``ID[15:0]`` is 2 or more. Every other
port and register behaves alike in all three revisions. ``ID[3:0]`` comes
from tie cells in the layout, so that a later revision can change it in
metal alone.

Bit k of ``LOST[19:16]`` is set by an overrun event that ``LOST[15:0]``
counts when, in the core cycle of the event, lane k's head holds a lap bit
different from bit 3 of its read pointer (while all four lanes are
non-empty) or lane k's synchronized occupancy is 9 or more. One event can
set several bits, and the lane whose gap caused the event is not always
among them: the lanes that run ahead overflow. An event that the count does
not take, because it stands at 0xFFFF, sets no bit. When a lane writes the
head entry within the 3.5 ns window that *Hamburg-ACQ specification*,
section *Overrun*, leaves uncounted, an event can be counted with no lane
bit set. A core reset clears the bits with the count. They reach the hclk
copy in the same status transfer as the count, so a read never shows a
count without the bits of its events, apart from that window. After
``hresetn`` they read 0 until the first status transfer, like the count.

Settings and readback
---------------------

The settings are ``CTRL``, ``THRESHOLD``, ``FORGET``, ``DELTA``, ``SHIFT``
and ``CODE0`` to ``CODE7``. A write to any of them marks the settings dirty,
and the next configuration transfer carries all of them to the core together.
While both domains are out of reset, a written setting reaches the core's
copy within 20 hclk cycles of the end of its data phase, while ``core_clk``
runs at its own period; at other ratios each of a transfer's four level
changes takes one cycle of the sending clock and two or three of the
receiving one (*Hamburg-ACQ specification*, section *Clock-domain
crossings*). Each unit then uses it at the point given in *Hamburg-ACQ
specification*, section *Configuration and status*. A register read always
shows the value written, which the core may not yet use.

``STATUS`` bits 0 to 2, ``LOST``, ``WINDOWS``, ``REPORT``, ``QUEUE`` and the
weights are hclk copies, refreshed by status transfers that repeat without
pause. A change in the core shows in these registers within 20 hclk cycles,
while ``core_clk`` runs at its own period; at other ratios each of a
transfer's four level changes takes one cycle of the sending clock and two or
three of the receiving one (*Hamburg-ACQ specification*, section
*Clock-domain crossings*). After ``hresetn`` they read 0 until the first
status transfer.

Event flags
-----------

``DETECT`` and ``OVERRUN`` are set by events alone. The core keeps an event
bit for each, which a report or an overrun event sets. Each status transfer
carries both bits beside the counts, and the core clears them when it loads
the transfer. An event in the cycle of the load is kept for the next
transfer. ``DETECT`` (``OVERRUN``) is set in the hclk cycle in which a
transfer with its event bit set arrives, and stays set until software
writes 1 to it.

A core reset clears the counts and both event bits and leaves ``DETECT`` and
``OVERRUN`` as they are, so a core reset alone sets neither flag. Events that
the core had not yet loaded into a transfer when its reset asserted are
dropped. A transfer loaded before the reset may still arrive, and it sets
the flags for the events it carries.

The first status transfer after a core reset is loaded before the core can
take its configuration copy. It always carries ``CONFIGURED``, ``LOCKED``
and ``WEIGHTS_VALID`` at 0, ``LOST``, ``WINDOWS``, ``REPORT`` and ``QUEUE``
at 0, and no event. Where ``CONFIGURED`` read 1 before the core reset, the
first read that returns ``CONFIGURED`` = 0 shows the registers as that
transfer left them. With back-to-back reads of ``STATUS``, that read is the
one whose data phase is the first hclk cycle after the transfer arrived.

``hresetn`` clears ``DETECT`` and ``OVERRUN`` with the other registers, but
drops no event. The hclk side takes a transfer only while it is out of
reset, and the core loads the next transfer only after the acknowledge of
the previous one. Events carried by a transfer that had not arrived when
``hresetn`` asserted, and events during ``hresetn``, are therefore reported
by the first transfers after the release. If ``hresetn`` asserts within
about one core cycle after a transfer arrived (up to about three core cycles
when ``core_clk`` runs below its own period), the core can miss the
acknowledge of that transfer. The same transfer then arrives once more after
the release and sets the flags for its events again.

Resets seen at the ports
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect at the ports
   * - ``core_rst_n``
     - ``phy_report`` and ``phy_report_valid`` go to 0, ``phy_enable`` and
       ``phy_restart`` are ignored and lane words are dropped. The AHB slave
       keeps working. After the release the core asks for the settings,
       ``CONFIGURED`` follows, and the null-steering unit starts with the
       copied ``DELTA`` before the first lock. The status copies keep the
       values from before the reset, those of a transfer in flight at the
       reset included, until the first status transfer after the release,
       which brings the counts back to 0. ``DETECT`` and ``OVERRUN`` keep
       their values.
   * - ``lane_rst_n<k>``
     - Lane k writes no word from three lane cycles after the assertion
       until the release, and the core treats the lane as empty. The lock is
       dropped and the open window abandoned. The search restarts after the
       release, and the lanes lock again within two symbols.
   * - ``hresetn``
     - The registers read their reset values, the status copies read 0 and
       AHB transfers are ignored as described above. ``DETECT`` and
       ``OVERRUN`` are set again only by events, as described under *Event
       flags*. The core keeps running on its copies, which differ from the
       registers until the next configuration transfer. That transfer starts
       with the next write of a setting or after the next core reset and
       carries every setting, reset values included, so it stops acquisition
       unless ``CTRL`` has been written again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AHB write to a setting while a configuration transfer is in flight
     - The holding registers do not change while ``cfg_req`` or the
       synchronized ``cfg_ack`` is high. The write updates the register and
       goes to the core with the next transfer. The core never copies a mix
       of old and new settings.
   * - AHB write to a setting in the cycle in which the holding registers
       are loaded
     - The load takes the value before the write, the dirty flag stays set
       and the write goes with the next transfer.
   * - Several writes between two transfers
     - The core receives the last value of every setting in one copy, and
       earlier values may never reach it. The order of writes to different
       settings is free.
   * - Weight and status readback while the core updates them
     - The core loads all status in one cycle, and the four weights change
       together in the cycle of ``weights_valid``, so each transfer is
       consistent. Each read returns the value of one transfer. Reads of
       different registers may return different transfers, so ``WEIGHT0``
       and ``WEIGHT3`` can belong to different windows.
   * - W1C write of 1 to ``DETECT`` or ``OVERRUN`` in the cycle in which a
       status transfer sets it
     - The set wins and the bit reads 1.
   * - Report or overrun event in the cycle in which the core loads a status
       transfer
     - The event is kept for the next transfer, which sets the flag.
   * - ``hresetn`` while a configuration transfer is in flight
     - The transfer completes, and the core takes the settings from before
       the reset, whole. The next transfer, started by the next write of a
       setting or the next core reset, begins only after it.
   * - Core reset while a status transfer is in flight
     - The transfer may still arrive with the counts and events from before
       the reset, whole. The first transfer after the reset starts only once
       that copy is over. Events not yet loaded are dropped, and no flag is
       set by the reset.
   * - ``hresetn`` while a status transfer is in flight
     - The transfer arrives after the release and sets the flags for its
       events. A transfer that arrived less than about one core cycle before
       ``hresetn`` asserted (up to about three core cycles when ``core_clk``
       runs below its own period) arrives a second time.
   * - Accumulator port A, read-add-write and beamformer
     - Read-add-write has priority. The beamformer's read is issued in any
       cycle in which read-add-write does not read. The two never address
       the same half.
   * - 64x64 macro, snapshot queue, factor update and solve
     - Every access has its own fixed cycle in the 16-cycle slot, so none
       ever waits for another. A snapshot waits in a register for the next
       queue-write cycle, and none is lost or reordered. The solve works on
       R held in registers while the queue stops popping, and queue writes
       continue meanwhile.
   * - 256x64 macro, beamformer writes and correlator reads
     - They never meet. The correlator reads a window's half only between
       that window's last write and the end of its correlation, and the
       next write follows the next window's weights, at least 179 cycles
       later. Should both occur in one cycle, the write takes the macro and
       the read stream waits a cycle.
   * - ``phy_restart`` or ``phy_enable`` in any cycle
     - As given under *PHY controller*. A window that has already finished
       completes in every case.
   * - AHB access while the core is in reset
     - Served normally. Written settings wait in the registers and reach the
       core with the first transfer after the release. Status registers
       show the last transferred values.
   * - AHB access while hclk is in reset
     - Ignored, as described under *AHB-Lite slave*.
   * - Lane word while its lane or the core is in reset
     - Dropped.
