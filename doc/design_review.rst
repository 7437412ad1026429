=========================
Dunkeld-IM design review
=========================

The plan was reviewed before design work by working concrete cases through
it. A second reading of the plan against the requirements added the cases
S1 to S5. Each finding below is fixed in the specification, and the last
column names the test or run that covers it. Bench runs are named by their
``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 20 30 7 23 15

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``z`` issued before ``s`` was complete
     - At 7 lanes ``s`` ran in cycles 5 and 6 and ``z`` in 6 and 7 of one slot.
     - serious
     - ``s`` is operations 0 to 7, ``z`` 44 to 51, and ``z`` stays in the same slot at every lane count.
     - lane unit test at 3, 7 and 9 lanes; every bench run compares projected data
   * - R2
     - a burst open at TLAST
     - Closed at TLAST, two closings came 6 slots apart and the second drain overwrote the covariance being solved.
     - serious
     - TLAST closes bursts; two covariance halves; a closing that finds the drain copy occupied is unrepaired (first segment) or reuses the previous vector (continuation).
     - ``edges`` (closings at P-6 and P, cut at P-8 with tail at P), ``queues`` (short all-burst chirps)
   * - R3
     - odd positions missed the 24-cycle budget
     - With one read every two slots the second position of a word took 30 cycles.
     - serious
     - one word read and one half-word write each slot.
     - ``workload`` asserts one constant latency on every position
   * - R4
     - one skid register for three beats in flight
     - A drop of ``m_axis_tready`` lost two beats unless the lanes froze.
     - serious
     - four-entry egress queue, reads issued against its credits.
     - ``backpressure``
   * - R5
     - noise floor held down for good
     - A floor of 0 after reset or a 14 dB noise step made every position hit for ever.
     - serious
     - floor starts at full scale and tracks 16 times more slowly inside bursts.
     - ``noise``
   * - R6
     - zero-norm covariance hung the read side
     - No vector was written and the ingress stalled until reset.
     - serious
     - the solver always writes a vector, zero for a zero covariance, flagged with TUSER bit 9.
     - ``zero``; solver unit test
   * - R7
     - asynchronous reset assertion disturbed the neighbours
     - ``m_axis_tvalid`` fell inside the range FFT's setup window.
     - serious
     - reset asserted and released through the synchronizer, 16-cycle minimum.
     - ``reset``
   * - R8
     - centre band over-utilized
     - 62% over the core less the SRAMs put 75% in the band.
     - serious
     - utilization is cells plus SRAMs over the core.
     - floorplan check script; placement and global-route runs
   * - R9
     - north middle gap over capacity
     - About 685 to 1,218 wires through a 190 um gap.
     - serious
     - one 32-bit sample each way per delay SRAM, a 32-bit path for the north vector SRAMs, wider gap.
     - global-route congestion map of the first placement
   * - R10
     - clock insertion over 3.0 ns
     - At 0.975 ns/mm the trunk alone took 3.04 ns.
     - serious
     - trunk budget of 0.6 ns/mm on wide upper-metal wires; trial tree on the first floorplan.
     - trial clock tree run; insertion-delay script on every tree
   * - R11
     - SRAM input hold understated, hold cells over 2%
     - 1.05 ns hold on ``A_DIN`` and ``A_BM`` needed a delay cell on each of 1,792 pins.
     - serious
     - SRAM clocks 0.5 ns early; one hold delay for each driving register.
     - hold-cell area script on every routed run
   * - R12
     - B-step targets not in the locked limits
     - The locked limits set 1.2 ns transition, which an included file cannot tighten.
     - serious
     - the B-step configuration tightens hold uncertainty by named clock entries and its SDC sets 0.8 ns.
     - B-step sign-off run and its target script
   * - R13
     - solver normalization too slow
     - A serial reciprocal square root in every iteration took 501 cycles.
     - minor
     - power-of-two normalization between iterations, one reciprocal square root at the end, 400-cycle budget.
     - solver unit test prints its cycle count
   * - R14
     - tail segment with no voting position
     - A cut at 511 left 14 dilation-only positions with a zero covariance.
     - minor
     - such a segment reuses the previous segment's vector.
     - ``workload`` (520-position burst with ``D_POST`` of 20)
   * - R15
     - chirp queue of 8 too shallow
     - Back-to-back 100-position chirps cut throughput to 10 cycles a snapshot.
     - minor
     - 16 entries; full rate needs chirps of 64 positions or more.
     - ``queues`` (back-to-back 64-position chirps)
   * - R16
     - accumulator overflow
     - 512 products of (-32768, -32768) reach 2^40.
     - minor
     - 42-bit accumulators.
     - lane unit test at full scale; ``zero`` (full-scale 512-position burst)
   * - R17
     - bypass switched under earlier chirps
     - Bypass changed while the previous chirp was still being read.
     - minor
     - bypass travels with each chirp in the chirp queue.
     - ``config``
   * - R18
     - cells limit too loose
     - A 288,000-cell netlist passed the size check.
     - minor
     - cells = 128,000 in the locked limits.
     - sign-off size check

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 20 30 7 23 15

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - a slow chirp is read before its descriptor exists
     - A 500-position chirp at half rate is released 896 slots after position 0 was written, before TLAST closes its burst, so its first snapshots leave unrepaired.
     - serious
     - after TLAST, position ``p`` is released 896 slots after TLAST less ``last - p``; before TLAST only the write pointer releases it.
     - ``slow``; read-sequencer unit test
   * - S2
     - running ``z`` one slot later breaks the 24-cycle latency
     - The plan's fallback took the path to 25 cycles.
     - serious
     - no fallback: ``z`` runs in the same slot as ``s`` at every lane count, and the lane pipeline is sized for 9 lanes.
     - lane unit test at 9 lanes; ``workload`` latency assertion
   * - S3
     - a short last segment goes out unrepaired
     - The 2-position tail of a 1,026-position burst closed while the drain copy was busy.
     - serious
     - a continuation that finds the drain copy occupied reuses the previous segment's vector.
     - ``edges`` (1,026-position interference chirp)
   * - S4
     - the power iteration had no start vector
     - From channel 0 a dead channel 0 gave a zero vector; from all ones an alternating-sign burst did.
     - serious
     - start from the unit vector of the channel with the largest diagonal entry, lowest on a tie.
     - ``zero`` (dead channel 0, alternating signs); solver unit test
   * - S5
     - repair of channels outside the descriptor's channel set was open
     - With K = 4 and only channels 0 to 3 hitting, three readings of the flags were possible.
     - minor
     - a repaired snapshot carries ``z`` on all eight channels with all eight flags; the descriptor has no channel set.
     - ``config`` (K = 4 bursts on four channels)
