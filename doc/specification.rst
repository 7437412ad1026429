=========================
Dunkeld-IM specification
=========================

Dunkeld-IM sits between the decimation chain and the range FFT of the radar
front end. It takes one 256-bit snapshot of eight complex 16-bit samples every
slot, finds interference bursts, estimates each burst's dominant spatial
direction, and projects that direction out of the burst's snapshots before they
leave. Clean snapshots pass unchanged. The block runs on one 125 MHz clock in
IHP SG13G2 as one flat level with 14 SRAM macros.

What is seen at the ports, the configuration fields and the ordering rules are
in the interface document (Dunkeld-IM interface). This document gives the
operation, the arithmetic, the units, the memories, the floorplan and the
clocking, and derives the main sizes and margins.

Names and parameters
====================

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - level and top module
     - ``dunkeld_im``, the only level (no hardened partitions)
   * - modes
     - ``func`` (clock ``core_clk``, 8.0 ns) and ``shift`` (clock ``scan_clk``, 40 ns), both on port ``clk``
   * - ``NUM_LANES``
     - MAC lanes, 3 to 9; the delivered design uses 7
   * - slot
     - ``SLOT_CYCLES = ceil(54 / NUM_LANES)`` cycles: 18 at 3 lanes, 8 at 7, 6 at 9
   * - delay line
     - 1,024 positions per channel, 896 slots of delay
   * - chirp queue
     - 16 entries
   * - descriptor queue, vector queue
     - 64 entries each
   * - egress queue
     - 4 entries, the head being the egress register

Operation
=========

Slots and positions
-------------------

All units work on one slot schedule. A free-running counter gives the cycle
within the slot (0 to ``SLOT_CYCLES - 1``) from reset release onwards. The
ingress hands at most one data beat to the core each slot. That beat is given
the next position ``w`` of the delay line (a 10-bit index that wraps at 1,024)
and is called the live snapshot of the slot. Configuration beats and dropped
beats get no position.

Positions run on across chirps. A chirp is the run of data beats from a beat with
TUSER bit 0 (chirp start) to the beat with TLAST. Detection works on the index
``i`` of a position inside its chirp, counted from 0.

Detector
--------

For each channel ``c`` and live position ``i`` the detector computes, with
``a = |I|`` and ``b = |Q|`` (so 32768 for -32768):

.. code-block:: text

   e      = max(a, b) + (min(a, b) >> 1)          unsigned, up to 49152
   slope  = |e - e_prev|                          e_prev of the same channel; slope is 0 at i = 0
   f_int  = floor >> 8                            floor is unsigned 24 bits, 8 fractional
   hit    = (16 * e > THR_ENV * f_int) or (16 * slope > THR_SLOPE * f_int)

``THR_ENV`` and ``THR_SLOPE`` are unsigned 8-bit multipliers with 4 fractional
bits. The position votes when at least ``K`` channels hit (``K = 0`` makes every
position vote).

After the hit decision each channel's floor moves towards the envelope:

.. code-block:: text

   diff  = (e << 8) - floor                       signed
   floor = floor + (diff >>> shift)               arithmetic shift, rounds towards minus infinity
   shift = TAU       outside a burst
   shift = TAU + 4   inside a burst (the position votes, or a burst is open after step 2 below)

The floor is 0xFFFF00 after reset and keeps its value across chirps and
configuration changes. With the threshold at 1.0 or more no position can vote
until the floor has come down to the signal, so a noise step or the start-up
can't hold the floor down for good.

Bursts and segments
-------------------

A vote at ``i`` marks positions ``i - D_PRE`` to ``i + D_POST``, clipped to the
chirp. Marked runs whose gap is under 64 positions merge into one burst, and a
burst is cut into segments of at most 512 positions counted from its first
position. The detector keeps ``open``, the segment start ``s`` and the burst end
``E`` (last vote plus ``D_POST``), and handles each position in this order:

1. Gap closing: if ``open`` and ``i > E + 64 + D_PRE``, the segment ``[s, E]``
   closes and ``open`` clears.
2. Vote: if the position votes and nothing is open, ``open`` sets and
   ``s = max(i - D_PRE, 0)``. In either case ``E = i + D_POST``.
3. Cut: if ``open``, ``i >= s + 512`` and ``E >= s + 512``, the segment
   ``[s, s + 511]`` closes and ``s`` moves on by 512. The next segment is a
   continuation of the same burst.
4. Accumulation: if the position votes, its outer product is added to the
   open segment's covariance.
5. TLAST: if the position is the chirp's last and ``open``, the segment
   ``[s, min(E, i)]`` closes and ``open`` clears.

Steps 1 and 3 are closings before the position's accumulation, step 5 is one
after it. Within a chirp closings are at least 65 positions apart; only TLAST
closes sooner. A gap closing and a TLAST closing can fall on the same position.

Each closing writes one descriptor (first and last position, vector slot and
mode). Its mode is decided when it closes:

.. list-table::
   :header-rows: 1

   * - segment
     - drain copy free
     - drain copy occupied
   * - has at least one vote
     - own covariance, new vector slot
     - continuation: previous segment's vector; first segment: unrepaired
   * - has no vote (dilation or gap only)
     - previous segment's vector
     - previous segment's vector

A segment without a vote is always a continuation, since a burst's first
segment holds its first vote. Reusing a vector inherits the previous segment's
mode, so a continuation of an unrepaired segment is unrepaired.

Covariance
----------

For each voting position the 36 entries of the upper triangle of ``x xH`` are
accumulated, in this order (entry ``e`` is operation ``8 + e``):
``(0,0), (0,1) ... (0,7), (1,1), (1,2) ... (6,7), (7,7)``. For each listed pair
``(j, k)``, so ``j <= k``, the entry is ``R[j][k]``, the sum of ``xj * conj(xk)``:

.. code-block:: text

   R[j][k].re += xj.re * xk.re + xj.im * xk.im
   R[j][k].im += xj.im * xk.re - xj.re * xk.im          0 on the diagonal

Each accumulator is 42 bits, real and imaginary (512 products of
(-32768, -32768) reach 2^40, so 41 bits would overflow). A closing that takes
the drain copy moves the accumulators there in one cycle and clears them;
other closings clear them.

The drain writes the covariance as 32 words of 64 bits into one half of the
covariance SRAM, after a common right shift ``sh = max(0, bitlen(maxdiag) - 31)``
where ``maxdiag`` is the largest diagonal entry. Every entry is shifted
arithmetically by ``sh``; no entry then leaves 32 signed bits, since no
off-diagonal part exceeds the largest diagonal entry.

.. list-table::
   :header-rows: 1

   * - words
     - low half (bits 31:0)
     - high half (bits 63:32)
   * - 0 to 3
     - ``R[2n][2n]``
     - ``R[2n+1][2n+1]``
   * - 4 to 31
     - real part of the off-diagonal entries in the order above
     - imaginary part

A drain copy is occupied from its move until its last word is written. A drain
can only start when a half of the covariance SRAM is free; the solver frees a
half when it has read it for the last time.

A closing's mode depends on when the copy and a half are free, so for
closings that come close together the timing below decides it. A closing's
descriptor is written in the second slot after its position goes to the
core, in cycle 0 for a gap or cut closing and in cycle 1 for a TLAST closing.
The closing takes the copy if the copy was free in the last cycle of the
slot before, unless a gap or cut closing of the same slot took it. With a half
free, the drain of a gap or cut closing starts in cycle 3 of the slot in
which its descriptor is written, and that of a TLAST closing one slot later.
Without one, either drain starts in the cycle after the solver frees a half.
The copy is free again 49 cycles after its drain starts, so a closing finds
it taken until ceil(53 / SLOT_CYCLES) slots after a gap or cut closing that
took it (seven at 7 lanes), and one slot longer after a TLAST closing.

The solver reads word 0 of a covariance two cycles after the later of the
drain's last write and its own previous vector write. It frees the half 291
cycles after that first read and writes the vector 355 cycles after it. Each
drain write that delays one of its reads moves both one cycle later.

Solver
------

The solver takes covariances in the order they were drained. With ``R`` the
Hermitian matrix of the 32 words (``R[k][j] = conj(R[j][k])``):

.. code-block:: text

   m    = lowest channel with the largest diagonal entry
   w    = 16384 in channel m, 0 elsewhere             (complex, 16-bit parts)
   repeat 8 times:
     u_j  = sum over k of R[j][k] * w_k               exact, complex
     M    = max over j of max(|u_j.re|, |u_j.im|)
     if M == 0: the vector is zero; stop
     n    = bitlen(M) - 15
     w_j  = u_j >>> n   (or u_j << -n when n < 0)     each part, M's part lands in [2^14, 2^15)
   q     = isqrt(sum over j of w_j.re^2 + w_j.im^2)   floor
   r     = floor(2^32 / q)
   v_j   = sat16((w_j * r + 2^16) >>> 17)             each part, saturated to [-32768, 32767]

A covariance whose diagonal is all zero gives the zero vector. The result is
written as one 64-bit word into each of the four vector SRAMs at the
descriptor's vector slot: vector SRAM ``n`` holds channels ``2n`` (low 32 bits)
and ``2n + 1`` (high 32 bits), each with the real part in the low 16 bits. The
budget is 400 cycles a covariance, reading each covariance word once an
iteration (256 reads).

Read side
---------

The read side reads one position a slot at most, in position order. Position
``p`` may be read when either

* the write side has written ``p + 896``, or
* ``p``'s chirp has ended, with TLAST at position ``last`` written ``a`` slots
  ago, and ``a + (last - p) >= 896``.

At full rate both give the same slot, 896 slots after ``p`` was written. The
second rule keeps a slowly delivered chirp from being read before its
descriptors exist. A read also needs an egress credit, and, inside a segment of
mode own covariance or reuse, the vector of its slot. The head descriptor tells
whether ``p`` lies in a segment; descriptors come in position order and the
read side drops each after its last position.

The vector in use is held in the read sequencer's ``current_vector``, and the
projection register takes it at the end of the slot after the read. Only an
own segment loads a vector. A reuse segment follows its own or reuse segment
in the same chirp and keeps the vector in use, and an unrepaired segment needs
none. The load for the next own segment goes into the vector queue's load
register as soon as its descriptor is seen, the head no longer needs that
register, and its ready bit is set. A load takes 6 cycles from its start to
the data, and 8 when a solver write holds the port, which happens at most once
a load. The first read of an own segment can therefore take a vector whose
load started three cycles or more before the decision, since it lands before
the projection register loads at the end of the next slot in every slot of 6
cycles or more. No load starts in the last cycle of a slot or in the cycle of
a descriptor pop.

For example, back-to-back chirps of 513 positions that vote throughout close
``[0, 511]`` at the cut and ``[512, 512]`` at TLAST, a one-position reuse
segment. The next chirp's first segment follows it directly, and its vector is
loaded while the tail is read. After a pop the descriptor queue shows the next
descriptor 3 or 4 cycles later, so at a 6-cycle slot the load starts at the
latest in cycle 1 of the slot whose end makes the decision, four cycles ahead,
and every position is read in its release slot at any lane count.

The snapshot is read from the delay line and projected with vector ``v``:

.. code-block:: text

   s    = (sum over j of conj(v_j) * y_j + 2^14) >>> 15     complex, kept to 19 bits
   z_j  = sat16(y_j - ((v_j * s + 2^14) >>> 15))           each part

A unit vector keeps each part of ``s`` within 19 bits; a vector of larger norm
would wrap there, and the solver never gives one. ``v`` is zero outside segments, in unrepaired segments, for the zero vector and
under bypass, so ``z = y`` there. TUSER of the egress beat:

.. list-table::
   :header-rows: 1

   * - condition
     - bits 8:1
     - bit 9
   * - outside every segment
     - 0
     - 0
   * - in a segment with a nonzero vector, no bypass
     - all ones
     - 0
   * - in a segment that is unrepaired, has the zero vector, or is under bypass
     - 0
     - 1

A repaired snapshot carries ``z`` on all eight channels, so all eight repair
flags are set together.

Egress
------

The lanes never stall, so every read ends in the egress queue a fixed number of
cycles later. The queue has four entries, its head being the egress register,
and the read side issues reads only against its credits. The egress register
loads when it is empty or ``m_axis_tready`` is high.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - ingress
     - ``dim_ingress``, ``dim_chirp_queue``
     - input skid register, configuration shadows, chirp tracking, chirp queue
   * - detector
     - ``dim_detector``, ``dim_detector_channel``
     - envelope, slope, floor and hit per channel, vote, bursts and segments
   * - descriptors
     - ``dim_descriptor_queue``
     - modes, vector slots, descriptor SRAM
   * - delay line
     - ``dim_delay_line``, ``dim_delay_bank``
     - eight 512x64 SRAMs with their pin registers
   * - read sequencer
     - ``dim_read_sequencer``, ``dim_vector_queue``
     - release rules, credits, vector loading, four vector SRAMs
   * - MAC lanes
     - ``dim_lane_array``, ``dim_mac_lane``
     - operation schedule, accumulators and drain copies, projection
   * - covariance
     - ``dim_cov_store``
     - drain and shift, covariance SRAM, solver's read port
   * - solver
     - ``dim_solver``
     - power iteration, normalization, reciprocal square root
   * - egress
     - ``dim_egress``
     - egress queue, egress register, credits
   * - wrappers
     - ``dim_sram_512x64``, ``dim_sram_64x64``, ``dim_clock_gate``, ``dim_reset_sync``
     - kit macros and cells

MAC lane schedule
-----------------

The lanes do 54 operations a slot: 0 to 7 are the terms of ``s`` on the delayed
snapshot, 8 to 43 the covariance entries of the live snapshot when it votes,
44 to 51 the terms of ``z``, and 52 and 53 are idle. Operation ``k`` runs in
lane ``k mod NUM_LANES`` in cycle ``k div NUM_LANES`` of the slot. At 7 lanes
the last ``s`` operation issues in cycle 1 and the first ``z`` operation in
cycle 6, which leaves four cycles for the product, the sum across lanes, the
rounding and the distribution of ``s``. At 9 lanes the gap is cycles 1 to 3,
which the same pipeline fits, so ``z`` always runs in the same slot as ``s``.
Each lane keeps the accumulators of its own operations and their drain copy.

Memories
========

.. list-table::
   :header-rows: 1

   * - SRAM
     - count
     - use
     - accesses
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - delay line of one channel, two positions a word (position ``p`` at address ``p >> 1``, half ``p & 1``)
     - one half-word write and one word read a slot
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 4
     - vector queue, channels ``2n`` and ``2n + 1`` of each vector
     - one write and one read a segment
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - covariance, two halves of 32 words
     - 32 writes and 256 solver reads a covariance
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - descriptors, 64 entries
     - one write and one read a segment

Every SRAM sits behind a wrapper that ties the BIST pins off and ``A_DLY``
high. An SRAM is enabled only in a cycle in which it writes or reads, and
never in scan mode. Read data goes into a register at the macro's pins with no logic in
front of it, since clock to ``A_DOUT`` is 6.4 to 6.6 ns at the slow corner for
the 512x64.

Clocks, reset and scan
======================

There is one clock, on port ``clk``. ``rst_n`` is sampled by a two-flop
synchronizer, so the functional reset is asserted and released on clock edges.
The control registers use its output as an asynchronous clear, and data
registers have no reset. In
``scan_mode`` the synchronizer is bypassed and the SRAM enables are held off.

Clock gates
-----------

Most wide registers load once a slot, once a segment or less often, so they
run on gated clocks. Every gate is the kit's ``sg13g2_slgcp_1`` behind
``dim_clock_gate``, with its test enable on ``scan_en``. The enable of a gate
is the condition under which its registers load, so a gated register holds
exactly the value it would hold on the free-running clock. Where the enable is
exactly that condition the register has no hold multiplexer. Where one gate
serves registers that load at different cycles (the halves of a covariance
word, or the entries of the chirp queue), its enable is the union of their
conditions and each register keeps its own select.

A gate in front of registers with an asynchronous clear is also open while the
functional reset is asserted. The clear itself needs no clock, but a
simulation that starts with the clear already asserted sees no falling edge
of it, and those registers then take the clear only on a clock edge.

The read-data register at an SRAM's pins loads only in the cycle after a read
edge of its SRAM. The macro keeps ``A_DOUT`` from one read to the next,
through writes and idle cycles, so from the first read on the register holds
in every cycle the value that it would hold if it loaded every cycle. Before
the first read its value is undefined either way, since it has no reset. The
argument needs ``A_REN`` low in every write, because with both enables high
the macro passes the write data to ``A_DOUT``. The wrappers raise ``A_REN``
only for reads, and an assertion in each wrapper checks it. The vector queue, the
covariance store and the descriptor queue already have a register that marks
that cycle. Each delay bank gets one flop for it (``read_landing``, its read
command one cycle later).

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - flops
   * - ``u_lanes.g_lane[l].u_lane.u_acc_gate``, one a lane
     - ``acc_re``, ``acc_im``
     - an accumulation, move or clear, or reset
     - 3,024
   * - ``u_lanes.g_lane[l].u_lane.u_copy_gate``, one a lane
     - ``copy_re``, ``copy_im``
     - a move
     - 3,024
   * - ``u_lanes.g_z[c].u_z_gate``, one a channel
     - ``z_data`` of channel ``c``
     - the cycle that loads ``y``, or the cycle that writes channel ``c``'s ``z`` term
     - 256
   * - ``u_lanes.u_s_gate``
     - ``s_sum_re``, ``s_sum_im``
     - the cycles in which ``s`` terms arrive, three after the ``s`` operations issue
     - 68
   * - ``u_solver.u_clock_gate``
     - every solver register
     - solver busy or a covariance waiting, or reset
     - 2,100
   * - ``u_detector.u_floor_gate``
     - ``floor`` of every channel
     - cycle 5 of a slot with a live position, or reset
     - 192
   * - ``u_detector.u_magnitude_gate``
     - ``magnitude_i``, ``magnitude_q`` of every channel
     - cycle 0 of a slot with a live position
     - 256
   * - ``u_detector.u_envelope_gate``
     - ``envelope``, ``limit_env`` of every channel
     - cycle 1 of a slot with a live position
     - 288
   * - ``u_detector.u_slope_gate``
     - ``limit_slope``, ``hit_env``, ``slope``, ``envelope_prev``, ``diff`` of every channel
     - cycle 2 of a slot with a live position
     - 624
   * - ``u_detector.u_compare_gate``
     - ``step`` of every channel
     - cycle 3 of a slot with a live position
     - 200
   * - ``u_detector.u_decide_gate``
     - ``start_q``, ``end_q``, ``tail_q``
     - cycle 4 of a slot with a live position
     - 30
   * - ``u_detector.u_output_gate``
     - ``det_data`` and the ``pre_*`` and ``post_*`` descriptor fields
     - the slot's last cycle
     - 300
   * - ``u_ingress.u_held_gate``
     - ``held_data``, ``held_user``, ``held_last``
     - a beat accepted (``s_axis_tvalid`` and ``s_axis_tready``)
     - 259
   * - ``u_ingress.u_live_gate``
     - ``live_data``
     - a data beat handed over to the live bus
     - 256
   * - ``u_ingress.u_config_gate``
     - ``cfg_shadow``
     - a configuration beat taken, or reset
     - 37
   * - ``u_chirp_queue.u_entry_gate``
     - ``first_pos``, ``last_pos``, ``entry_bypass``
     - a push, a TLAST or a pop
     - 336
   * - ``u_chirp_queue.u_age_gate``
     - ``age``, ``has_last``, ``count``
     - the slot's last cycle (which holds every push and TLAST) or a pop, or reset
     - 181
   * - ``u_delay_line.u_y_gate``
     - ``y_data``
     - the slot's last cycle
     - 256
   * - ``u_delay_line.g_channel[c].u_bank.u_command_gate``, one a bank
     - ``pin_addr``, ``pin_half``
     - a write or read command
     - 80
   * - ``u_delay_line.g_channel[c].u_bank.u_sample_gate``, one a bank
     - ``pin_sample``
     - a write command
     - 256
   * - ``u_delay_line.g_channel[c].u_bank.u_rdata_gate``, one a bank
     - ``pin_rdata``
     - the cycle after a read edge
     - 512
   * - ``u_read_sequencer.u_vector_gate``
     - ``current_vector``
     - a read that takes its vector from the load register, or a load landing for a read that has taken it
     - 256
   * - ``u_read_sequencer.u_projection_gate``
     - ``proj_vector``
     - the slot's last cycle
     - 256
   * - ``u_vector_queue.u_write_gate``
     - ``write_high_held``, ``write_slot_held``
     - a solver write
     - 134
   * - ``u_vector_queue.u_load_low_gate``, ``u_load_high_gate``
     - ``load_data``, low and high half of each quarter
     - load stage 2 and load stage 3
     - 256
   * - ``u_vector_queue.u_ready_gate``
     - ``ready``
     - the high half of a write (set) or an allocation (clear), or reset
     - 64
   * - ``u_vector_queue.g_quarter[n].u_address_gate``, one a quarter
     - ``pin_addr``
     - a write or a load issued
     - 24
   * - ``u_vector_queue.g_quarter[n].u_low_gate``, ``u_high_gate``
     - ``pin_wdata``, low and high half
     - a solver write, and the cycle after it
     - 256
   * - ``u_vector_queue.g_quarter[n].u_rdata_gate``
     - ``pin_rdata``
     - load stage 1, the cycle after the read edge
     - 256
   * - ``u_cov_store.u_entry_gate``
     - ``entry_re``, ``entry_im``
     - drain in its scan or write state
     - 84
   * - ``u_cov_store.u_diagonal_gate``
     - ``max_diagonal``, ``shift``
     - drain claimed or in its shift state, or a diagonal entry in the scan, or reset
     - 46
   * - ``u_cov_store.u_word_gate``
     - ``write_data``
     - an entry of the write pass
     - 64
   * - ``u_cov_store.u_rdata_gate``
     - ``sol_rdata``
     - the cycle after a solver read
     - 64
   * - ``u_egress.g_buffer[n].u_buffer_gate``, one for each of the three entries behind the egress register
     - ``buffer_data``, ``buffer_flags`` of entry ``n``
     - ``z_valid`` with the write pointer at ``n``
     - 780
   * - ``u_descriptor.u_pin_gate``
     - ``pin_entry``
     - the cycle after a fetch
     - 27
   * - ``u_descriptor.u_head_gate``, ``u_next_gate``
     - head and next descriptor
     - a pop or a fetch landing, as each register loads
     - 54

Flop counts are those of the synthesized netlist, which drops constant bits,
and add up all instances of a row (all lanes, channels, banks or quarters).
Of its 17,806 flops, 15,156 sit behind the 93 gates.

The egress register stays on the free-running clock. It loads whenever it is
empty or ``m_axis_tready`` is high, which a sink that keeps up holds in nearly
every cycle, and that condition comes from the port with the shortest budget.
The lanes' operand and product registers change in nearly every cycle and
are not gated either.

Each gate is placed beside the registers it drives, the bank gates of the
delay and vector SRAMs with the pin registers under their SRAMs. Like the
lane, solver and floor gates, every gate hangs on the ungated tree as a sink
of the top tree, and the clock tree stage builds and balances the branch
below it like any other branch, so gated registers meet the same insertion
and skew targets as the rest. No SRAM clock pin sits behind a gate.

In scan shift ``scan_en`` opens every gate, so every scan flop shifts on every
pulse of ``scan_clk``. In capture ``scan_en`` is low and the functional enable
decides. A gated bank then captures only where its enable, computed from the
shifted-in state, is high, and keeps its shifted-in value otherwise.

Scan-enable tree
----------------

``scan_en`` drives the test enables of all 17,806 scan flops and 93 clock
gates, 17,899 pins. Its tree is built in a layout stage of its own right
after the clock tree, which places the clock gates beside their registers,
from the pin in the south gap. Later repairs and the B-step ECO leave it as
built, since both sign-off modes hold ``scan_en`` constant and repair would
split and resize it for timing that no mode has. Every buffer drives eight
loads at most, the kit's fanout limit.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placed
   * - port buffer
     - one ``sg13g2_buf_8``
     - at the pin on the south edge
   * - root
     - one ``sg13g2_buf_16``
     - 20 um into the centre band above the pin
   * - regions
     - a ``sg13g2_buf_16`` for each quarter of the band, and a ``sg13g2_buf_16`` head for each SRAM block in the middle of its gap, which feeds a ``sg13g2_buf_8`` for each channel side (six in the north, four in the south)
     - band quarters at the mean position of their pins, channel buffers likewise
   * - groups
     - below each region, groups of about equal size, cut by halving along the longer side of their extent, with eight groups under a buffer at most: ``sg13g2_buf_8`` three or more levels above the pins, ``sg13g2_buf_4`` two levels above, ``sg13g2_buf_2`` on the pins
     - at the mean position of the group's pins
   * - repeaters
     - ``sg13g2_buf_8`` every 500 um on a branch that runs further, first north or south from the parent and then along the channel or the band
     - along that route

A clock gate's test enable joins the group of the scan flops around it, so
the gates need no branch of their own. Once placed, each buffer of the tree
is sized up until its loads see 0.3 ns of transition or less at the slow
corner by the placement estimate.

On r27 the tree has 2,720 buffers, 30 of them repeaters, and a pin lies 7 to
11 stages from the ``scan_en`` pin. ``scan_en`` reaches the last pin 2.53 ns
after its own edge at the slow corner and the first 0.53 ns after it at the
fast corner (``make check-scan-enable``), well within the functional period
of 8 ns, so ``scan_en`` may change within one functional cycle. Placement's
repair had left it 54 stages and 16.3 ns on r26.


Sizes and margins
=================

Throughput
----------

At 7 lanes a slot is 8 cycles, so each channel runs at 125 MHz / 8 =
15.6 MS/s, the rate of the decimation chain. The sustained workload of the
testbench measures exactly 8.00 cycles a snapshot through back-to-back
bursts.

Delay and read-side margin
--------------------------

A position must not be read before its segment's vector is queued. The last
closing that can cover a position ``p`` comes at most 639 positions after the
segment's first position (511 positions of segment, then the 64-position
merge window and a ``D_PRE`` of 63 before a gap closing is certain). After
that the covariance needs one slot in the detector, up to 7 slots to load and
drain, and up to 400 cycles (50 slots) in the solver:

.. code-block:: text

   639 + 1 + 7 + 50 = 697 slots  <  896 slots of delay

so the vector is ready at least 199 slots before the read side reaches the
segment's first position. The delay line holds 1,024 positions, which leaves
128 positions for egress backpressure before the ingress stalls.

Read-to-egress latency
----------------------

From the delay SRAM's read edge to the egress register the budget is 24
cycles, because the sequencer schedules the range FFT from it. The pipeline
is fixed, since the lanes never stall. The delay SRAM is read in the slot
after the read decision, the lanes take the snapshot in the slot after that,
and ``z`` leaves the lanes 11 cycles into that slot at 7 lanes. The time
from ingress to egress at full rate depends on the cycle of the slot in which
a beat was taken, as the interface gives it (Dunkeld-IM interface, Egress
beats). The testbench's workload takes its beats in cycle 4 of their slots
and sees 7,200 cycles for every snapshot. At most two snapshots are on the path
from the read to the egress register at once. A credit is held longer, from
the cycle after the read decision to the egress transfer. That is 5 cycles
to the read, 14 to the egress register and 1 to the transfer, 20 cycles in
all at full rate and less than three slots, so three credits are in use at
most and four keep the read side at one read a slot with one to spare.

Solver
------

The solver reads each of the 32 words once an iteration, 256 reads, in 356
cycles from the start of a covariance to its vector. A drain that overlaps the
reads takes the SRAM port for 32 cycles, which gives 388 cycles against the
400-cycle budget.

Clock, hold and insertion budgets
---------------------------------

The block is one flat level, with no hardened partition, so it is timed flat
from end to end and no timing view of a lower level is needed.

The tree enters at the middle of the south edge, and the farthest sinks are
the pin registers under the north delay SRAMs, about 2.9 mm away along the
gaps. Insertion is budgeted at 3.0 ns, which the chip balances every block
to. Each SRAM's clock pin is scheduled 0.5 ns before its own pin registers on
the clock tree's estimates at the slow corner, because their hold on
``A_DIN`` and ``A_BM`` is up to 1.05 ns there and their clock-to-output of
6.6 ns leaves little of the cycle for the read register. Most pin registers
sit behind their banks' clock gates, so an SRAM's clock may also be taken
from a tree buffer that feeds clock gates. On the routed layout r26 every
SRAM leads its pin registers by 0.38 ns or more at the slow corner and by
0.16 ns or more at the fast one, the gated branches lie within 0.15 ns of
the mean register arrival at the slow corner, and the latest clock pin is
reached in 2.33 ns (run record r22 to r26). Hold repair covers the rest of
the hold. Hold buffers are
limited to 2% of the cell area, so a hold delay goes in front of a fan-out
to many SRAM pins, one for each driving register.

Floorplan
=========

The outline is a rectangle 1.4 times as tall as it is wide. Utilization is the
scan-inserted cell area plus the SRAM area over the core area, 62% at the
start. With 2.34 mm2 of cells after scan insertion and 1.50 mm2 of SRAMs the
core needs 6.20 mm2. Its width is rounded to the 0.48 um site and its height
to the 3.78 um row, which gives 2,104.8 by 2,948.4 um (6.21 mm2). Release
1.1 keeps that core, since the chip has placed the block's footprint, and
its gated netlist, 2.25 mm2 of cells after scan insertion, fills it to
60.55%.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north block
     - delay lines 0 and 1 at the north edge, then 2 and 3, vector SRAMs 0 and 1, then the descriptor (west) and covariance (east) SRAMs, all in R0 with their pins facing south
   * - south block
     - delay lines 4 and 5 at the south edge, then 6 and 7, then vector SRAMs 2 and 3, all mirrored (MX) with their pins facing north
   * - channels
     - under each SRAM row, holding that row's pin registers, the half selects and hold muxes in front of them, under a soft blockage
   * - middle gaps
     - between the two SRAMs of each row, for escape wires and, in the south, the pins ``clk``, ``rst_n`` and scan
   * - centre band
     - ingress and detector in the west, lanes around the middle, solver, egress queue and egress registers in the east

The channels are 80 um under the north delay rows, 100 um under the north
vector row and 60 um under the south rows. The plan's 60 and 40 um left the
channel under the north vector row 16 tracks a gcell short at global route,
since it carries the pin wires of both north vector SRAMs to the middle gap.
The die margins beside the SRAM rows are blocked on Metal1 to Metal4, so
that wires from the channels turn into the middle gaps and not past the
SRAMs' ends.
Cells are also kept out of a 150 um square at each corner of the north gap's
mouth and out of the centre band's top 25 um under the mouth, because the
wires that turn there cross the grid's via columns.

Every SRAM keeps its kit orientation or its mirror, so its Metal4 supply pins
run north-south and are crossed by the Metal5 straps of the grid. Ingress pins
sit on the west edge and egress pins on the east edge, both along the centre
band.

Spare cells
-----------

Spare cells let a logic fix be made in the metal and via layers alone, once
the base layers are taped out. They stand in clusters on a regular grid at
a pitch of 136 um, 16 columns by 12 rows over the centre band, continued
into the middle gaps where a column lies 95 um or more inside a gap's
edges, and in a line along the middle of each channel side, at most one
pitch apart, from the core's edge to 95 um short of the gap. Every wire of
a channel leaves it through that end, and with a cluster there the repair
routes of a trial overflowed 33 gcell edges at delay line 6's exit. A
cluster holds:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
   * - ``inv``
     - ``sg13g2_inv_2``
     - 2
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
   * - ``and2``
     - ``sg13g2_and2_1``
     - 1
   * - ``or2``
     - ``sg13g2_or2_1``
     - 1
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
   * - ``sdff``
     - ``sg13g2_sdfrbp_1``
     - 1 in every second cluster (column and row adding up to an even number)
   * - ``tielo``
     - ``sg13g2_tielo``
     - 2
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1

Each cell is named ``spare_<column>_<row>_<kind>_<n>``, with rows counted
from the south and columns from the west within their row, so an ECO
script finds the nearest spare of a kind from the names and places alone.
Every input is tied through one of the cluster's three tie nets
(``spare_<column>_<row>_lo_0``, ``_lo_1`` and ``_hi``, eight loads each at
most) and every output is left open. The clusters are placed right after
the timing-driven global placement, on legal sites within 40 um and eight
rows of their grid point, clear of the pin registers. They are fixed and
marked dont_touch, so repair, fill and the B-step ECO leave them in place.
The spare flop's clock is tied low, so it is no sink of the clock tree.
On r27 the 270 clusters hold 3,645 cells (540 each of ``inv``, ``nand2``,
``nor2`` and ``tielo``, 270 each of ``and2``, ``or2``, ``xor2``, ``mux2``
and ``tiehi``, and 135 flops) on 40,661 um2, 1.55% of the routed
standard-cell area, and the farthest of the 17,899 registers (scan flops
and clock gates) lies 97.8 um from its nearest cluster (``make
check-spares``).


Power grid
==========

Metal1 rails feed the rows, Metal5 straps run east-west and TopMetal1 straps
run north-south as the block's supply pins. Over each SRAM the Metal5 straps
cross its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4. Signals stay on
Metal1 to Metal5, and TopMetal2 is left to the chip.

The TopMetal1 pairs (VSS and VDD, 2.2 um wide, 4.2 um apart) repeat every
75.6 um, the first at 67.5 um from the core's west edge, which puts every
pair at least 34 um from the edges of the middle gaps. The rails reach
TopMetal1 through stacks of two cuts a level at each crossing. Each stack
takes a track on every layer at every rail, so in the channels and gaps,
where the wires between the SRAMs and the band run, stacks stand only on
every second pair, on none within 100 um of a gap's edge inside the gaps
and on none within 350 um of it in the channels. A rail there is fed from
both ends of a span of at most 605 um. That moves the worst static drop into
the channels: sign-off's IR check read 6.4 mV (0.54%) at the workload's
power in r20's whole sign-off run, against 1.4 mV on r16, within the limit
of 2%.

Cell count
==========

The plan estimated 96,000 cells. The first synthesis gave 146,000, 1.5 times
the estimate and within the sign-off size limit of 192,000:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - MAC lanes (7)
     - 64,474
     - 8,378
   * - solver
     - 43,743
     - 2,100
   * - detector
     - 17,894
     - 2,008
   * - egress
     - 4,199
     - 1,057
   * - vector queue
     - 3,343
     - 1,015
   * - delay line
     - 3,008
     - 1,141
   * - chirp queue
     - 2,724
     - 517
   * - read sequencer
     - 2,559
     - 561
   * - ingress
     - 1,977
     - 579
   * - covariance store
     - 1,540
     - 314
   * - descriptor queue
     - 516
     - 121

The solver is the largest departure from the plan (15,000 cells). Reading one
covariance word a cycle needs eight 32-by-16 products and sixteen 52-bit
accumulators to finish in 400 cycles. ``NUM_LANES`` stays at 7, the fewest
lanes that give 8 cycles a snapshot and the setting nearest the planned size.
