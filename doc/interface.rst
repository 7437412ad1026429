====================
Dunkeld-IM interface
====================

Dunkeld-IM has one AXI4-Stream input on the west edge, one AXI4-Stream output on
the east edge, and clock, reset and scan on the south edge. Everything is
synchronous to the rising edge of ``clk``. Every output is driven from a
register, and ``s_axis_tready`` and ``m_axis_tvalid`` also pass an AND gate
with the synchronized reset, so that both fall in the cycle in which reset acts.

Ports
=====

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - description
   * - west
     - ``s_axis_tdata``
     - in
     - 256
     - snapshot, channel ``c`` in bits ``32c+31:32c``, I (signed) in the low 16 bits, Q in the high 16
   * - west
     - ``s_axis_tuser``
     - in
     - 2
     - bit 0 chirp start, bit 1 configuration beat
   * - west
     - ``s_axis_tlast``
     - in
     - 1
     - last beat of a chirp or of a configuration packet
   * - west
     - ``s_axis_tvalid``
     - in
     - 1
     -
   * - west
     - ``s_axis_tready``
     - out
     - 1
     - from a register, gated with the synchronized reset
   * - east
     - ``m_axis_tdata``
     - out
     - 256
     - snapshot in the ingress format, from the egress register
   * - east
     - ``m_axis_tuser``
     - out
     - 10
     - bit 0 chirp start, bits 8:1 repair flags of channels 0 to 7, bit 9 burst seen but not repaired
   * - east
     - ``m_axis_tlast``
     - out
     - 1
     - last snapshot of a chirp
   * - east
     - ``m_axis_tvalid``
     - out
     - 1
     - from a register, gated with the synchronized reset
   * - east
     - ``m_axis_tready``
     - in
     - 1
     - stops the egress register in the cycle it arrives
   * - south
     - ``clk``
     - in
     - 1
     - 125 MHz in function, 25 MHz in scan shift
   * - south
     - ``rst_n``
     - in
     - 1
     - active low, sampled by a two-flop synchronizer
   * - south
     - ``scan_mode``
     - in
     - 1
     - static in test and 0 in function; it falls only while ``rst_n`` is low, and ``rst_n`` then stays low for at least 16 cycles
   * - south
     - ``scan_en``
     - in
     - 1
     - shift enable; 0 in function
   * - south
     - ``scan_in``
     - in
     - 16
     - one bit a chain
   * - south
     - ``scan_out``
     - out
     - 16
     - one bit a chain; 0 until the chains are stitched

Ingress beats
=============

A transfer takes place in a cycle where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Beats are of three kinds:

.. list-table::
   :header-rows: 1

   * - TUSER bit 1
     - TUSER bit 0
     - beat
   * - 1
     - any
     - configuration beat
   * - 0
     - 1
     - data beat that starts a chirp, if no chirp is open; otherwise an ordinary data beat of the open chirp
   * - 0
     - 0
     - data beat of the open chirp; dropped when no chirp is open

A data beat with TLAST ends its chirp (a chirp may be a single beat that has
both TUSER bit 0 and TLAST). Every accepted data beat of a chirp leaves the
block as exactly one egress beat, in order. Its TUSER bit 0 is set only on the
chirp's first beat and its TLAST only on the chirp's last, so a TUSER bit 0
inside an open chirp does not reappear at the egress. Dropped beats and configuration beats leave nothing.

The ingress accepts at most one data beat a slot (8 cycles at 7 lanes), so the
full rate is one snapshot every 8 cycles. Configuration beats and dropped beats
take no slot. Each is taken in two cycles, and a configuration beat also waits
to the end of a slot whose live snapshot starts a chirp. So a packet of up to
SLOT_CYCLES / 2 − 1 beats, rounded down (three at 7 lanes), between two chirps
keeps full rate.

``s_axis_tready`` is low while the input register is full, while reset acts
and in the cycle after it releases. A data beat stays in the register until
the last cycle of its slot, and longer while it is a chirp start that waits
for a free entry of the chirp queue (freed when the chirp's last position is
read) or of the descriptor queue, or while the delay line holds 1,024
positions that have not been read. With the egress stopped the block takes
1,029 beats: 1,024 in the delay line, four in the egress queue and one in the
input register. Full rate needs chirps of at least 64 positions.

Configuration
=============

Each configuration beat loads every field below from its data, so a packet of
several beats leaves the last beat's values. TLAST on a configuration beat only
ends the packet. Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset value
     - meaning
   * - 7:0
     - ``THR_ENV``
     - 0x40 (4.0)
     - envelope threshold, multiple of the floor, 4 fractional bits
   * - 15:8
     - ``THR_SLOPE``
     - 0x40 (4.0)
     - slope threshold, multiple of the floor, 4 fractional bits
   * - 19:16
     - ``K``
     - 3
     - channels that must hit for a position to vote (0 votes at every position, 9 to 15 never)
   * - 25:20
     - ``D_PRE``
     - 8
     - positions marked before a vote
   * - 31:26
     - ``D_POST``
     - 8
     - positions marked after a vote
   * - 35:32
     - ``TAU``
     - 6
     - floor time constant as a shift, outside bursts
   * - 36
     - ``BYPASS``
     - 0
     - pass the chirp's snapshots unrepaired

A configuration beat changes the shadow registers at once. The detector takes
``THR_ENV``, ``THR_SLOPE``, ``K``, ``D_PRE``, ``D_POST`` and ``TAU`` from them
at each chirp start, and ``BYPASS`` is stored with the chirp in the chirp
queue. A configuration beat inside a chirp therefore acts from the next chirp
on, as one between chirps does.

Egress beats
============

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``m_axis_tdata``
     - the delayed snapshot, projected inside a repaired segment
   * - ``m_axis_tuser[0]``
     - the snapshot is its chirp's first
   * - ``m_axis_tuser[8:1]``
     - all ones where the snapshot was projected with a nonzero vector
   * - ``m_axis_tuser[9]``
     - the snapshot lies in a segment that was unrepaired, had the zero vector, or was under bypass
   * - ``m_axis_tlast``
     - the snapshot is its chirp's last

``m_axis_tvalid`` stays high and the beat stays unchanged until it is taken.
The egress register is loaded from the queue in a cycle where it is empty or
``m_axis_tready`` is high. Backpressure fills the four-entry egress queue first,
then the delay line, which holds 1,024 positions; ingress stalls once 128
positions are held beyond the 896 of the normal delay.

The snapshot at position ``p`` is released for its read when position
``p + 896`` has been accepted, which is 896 slots after ``p`` when the
ingress runs at full rate. After a chirp's last snapshot, each of its positions ``p`` is released
when 896 slots have passed since TLAST's beat, less the distance from ``p``
to the chirp's end, so a chirp that arrives slowly is held until its
descriptors exist. The read side decides once a slot. A data beat goes on to
the core in the last cycle of the slot in which it was taken, or of the next
slot if it was taken in that last cycle. At full rate with ``m_axis_tready``
high, a beat taken in cycle ``k`` of its slot (``k`` up to SLOT_CYCLES − 2)
leaves 900 × SLOT_CYCLES + 4 − ``k`` cycles after it was taken, which is
7,204 − ``k`` at 7 lanes, and one taken in the slot's last cycle leaves a slot
later. A source that holds ``s_axis_tvalid`` high has its beats taken in
cycle 0 and sees 7,204 cycles. Counted from the release of position ``p``,
the time is 4 × SLOT_CYCLES + 4 − ``k``, with ``k`` the cycle in which
position ``p + 896`` was taken.

Reset
=====

``rst_n`` must stay low for at least 16 cycles with ``clk`` running. Reset acts
at the second rising edge of ``clk`` after ``rst_n`` falls and releases at the
second after it rises, or one edge later if ``rst_n`` changes within the
synchronizer's sampling window. Cycle 0 of the first slot is the cycle after
the release edge, and ``s_axis_tready`` rises one cycle after the release. The
time between two resets is free. While reset acts, ``s_axis_tready`` and
``m_axis_tvalid`` are low, and no output changes between clock edges. After release the configuration returns to its
reset values, the floors are at full scale, and the queues, pointers and
accumulators are empty. No chirp is open, so the ingress drops data beats until
a chirp start. Configuration beats are taken as usual. SRAM contents are not
cleared and are never read before they are written.

In ``scan_mode`` the synchronizer is bypassed and ``rst_n`` clears the
registers directly; the SRAM enables are held off.

Shared resources
================

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - delay-line word
     - write of position ``w`` and read of ``p`` with ``w >> 1 == p >> 1``
     - cannot happen: a read needs ``p + 896`` written, so ``w - p >= 896``
   * - delay SRAM port
     - one write and one read each slot
     - fixed cycles of the slot, never the same cycle
   * - covariance SRAM port
     - drain write and solver read in one cycle
     - the drain wins; the solver waits one cycle
   * - covariance SRAM half
     - drain and solver on one half
     - cannot happen: a drain starts only into a half that the solver has freed
   * - descriptor queue
     - two closings on one position (gap and TLAST)
     - both are written, in that order; the second finds the drain copy taken
   * - descriptor SRAM port
     - write of a closing and read by the read side
     - writes first; the read side's prefetch waits a cycle or two, and no read slot is lost
   * - vector queue slot
     - solver write and read-side load of the same slot
     - cannot happen: the read side loads a slot only after its vector is marked ready
   * - egress queue
     - a new snapshot and ``m_axis_tready`` in one cycle
     - both act; the credits count one in and one out
