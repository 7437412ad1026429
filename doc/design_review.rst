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

Review of the clock gates
=========================

The clock gates of release 1.1 were reviewed from the specification and the
requirements alone, before the layout, by working cases through the
specification's clock-gate section: a gated bank in scan shift and capture,
enables during and after reset, enables decided in a slot's last cycle, the
gates' setup at the slow corner, hold across gated branches at the fast
corner, and the port registers' skew. The fixes went into the specification
and the RTL before the layout r26 was built. Layout figures below are from
r26 (run record r22 to r26).

.. list-table::
   :header-rows: 1
   :widths: 5 20 30 7 23 15

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - hold between two gated banks
     - ``acc`` to ``copy`` (3,024 paths), ``held_data`` to ``live_data`` and the vector queue's read and load registers launch and capture on different gated branches with no common clock below the top tree.
     - serious
     - none to the plan. The clock tree stage balances every branch, and hold repair at the fast corner covers what is left, within the 2% hold-cell limit.
     - sign-off hold of both steps (60 ps at the B-step); own hold-area check
   * - G2
     - chirp queue ``count`` and ``has_last`` behind a gate that opens only at the slot's end or a pop
     - A push or TLAST mark in another cycle would not be counted.
     - note
     - none to the RTL. Pushes and TLAST marks are decoded with the slot's last cycle, so the age gate is open for them. The specification now says so.
     - every bench run (``queues``, ``slow``, ``edges`` fill and drain the chirp queue)
   * - G3
     - the solver gate closes on the edge after ``busy`` falls
     - A one-cycle strobe set on the last busy edge would stick.
     - note
     - none. The solver's gate is 1.0's. Its only strobes (``vec_write``, ``cov_release``) are set and cleared while the solver is busy, since the write state is left on a busy edge.
     - solver unit test; ``queues`` and ``stress`` (back-to-back covariances)
   * - G4
     - the change of ``scan_en`` at the gates' test enable between capture and unload is timed in no mode
     - After a capture pulse with a gate's enable low, a late ``scan_en`` would drop the first unload pulse of that bank.
     - minor
     - Both sign-off modes still hold ``scan_en`` constant (``func`` at 0, ``shift`` at 1), as for release 1.0's 16 gates. The change is timed by an own check instead: the shift SDC with ``scan_en``'s case analysis taken off, so that ``scan_en`` keeps the 16 ns and 0 ns budgets of the other test inputs on the 40 ns scan clock, at the test enables of all scan flops and clock gates. On r26 ``scan_en`` reached them through what repair had left, up to 54 stages and 16.3 ns at the slow corner. From r27 a tree stage of its own builds and sizes its tree (specification, Scan-enable tree): 7 to 11 stages and 2.53 ns at the slow corner, within one functional period, which the check now bounds at 8 ns.
     - ``make check-scan-enable`` on both steps of r27 (setup 20.422 ns, hold 0.365 ns at the worst pins, tree 2.527 ns at most), and its test with a 38 ns budget and a 1 ns bound on the tree, both of which fail
   * - G5
     - the reset rule and the table disagreed
     - The specification said every register has an asynchronous clear, but only seven gates open during reset.
     - minor
     - The specification now says that control registers have the clear and data registers no reset. All seven gates in front of registers with a clear open during reset, and the others drive data registers only, as in 1.0.
     - own four-state check (control outputs known from one cycle after reset acts)
   * - G6
     - the read-data argument needs ``A_REN`` low in writes
     - With both enables high the macro passes the write data to ``A_DOUT``, and a reader after the cycle following the read would see it.
     - minor
     - The wrappers raise ``A_REN`` only for reads. Each wrapper asserts it, and the top-level testbench is built with assertions.
     - all 14 bench runs; a copy that raises ``A_REN`` on writes fails all of them
   * - G7
     - the power target was not derived
     - The section named no estimate, and each lane's accumulator gate clocks the whole bank in most cycles of a voting slot.
     - serious
     - The power record of 1.0 (r20) gives the saving by bank. The accumulator gates stay as they are, since the goal was met without gates per entry.
     - sign-off power on r26 at the workload
   * - G8
     - at 9 lanes the ``s`` pipeline looked one cycle short
     - With the last ``s`` load in cycle 3 and ``z`` issuing in cycle 4 no cycle was left for the rounding.
     - note
     - none. Outside the change, and the 9-lane pipeline is checked.
     - lane unit test at 3, 7 and 9 lanes
   * - G9
     - table and text disagreed in places
     - The ``s`` gate's enable, the egress buffer gates and the flop totals were misstated.
     - minor
     - reworded in the specification
     - none needed
   * - G10
     - very large and very small branches
     - One gate drives 2,100 solver flops, and gates of 6 and 10 flops sit in the SRAM channels.
     - note
     - none. Branch delays are reported by the timing stage.
     - timing stage's branch table on r26
   * - G11
     - clock figures came from the ungated layout
     - Insertion and SRAM leads were those of r20.
     - minor
     - The figures of r26 replace them in the specification.
     - own insertion check; timing stage on r26; sign-off electrical at the B-step's 0.8 ns transition limit

Cases worked without a fault: scan shift (``scan_en`` opens every gate, and
the SRAMs are held off), capture (a bank captures where its enable, decoded
from the shifted-in state, is high), reset release (the slot counter is 0 in
reset, so no slot-cycle enable fires early), enables decided in a slot's last
cycle (the latch passes the decode of that cycle to the wrapping edge), the
enables' setup (decodes of flops, and ``s_axis_tvalid`` as the only port
among them), hold at the gates' enable pins, and the port registers (the
egress register stays ungated).
