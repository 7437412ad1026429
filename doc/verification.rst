=======================
Dunkeld-IM verification
=======================

The top-level testbench (``tb/dunkeld_im_tb.sv``) drives the ingress with the
beats of a case from ``tests/cases`` and checks every egress beat twice: against
the reference model's expected beat in the case's output file, and against the
ingress beat it came from (chirp start, TLAST, unchanged data when not
repaired). The cases are written by ``model/gen_cases.py`` from the model,
which also checks that each case still does what it was built for. Every run
also checks the release rule (and, where the egress is always ready, one
release slack for each cycle of the slot), AXI stability at the egress, that no output changes between clock
edges in function, that ``s_axis_tready`` and ``m_axis_tvalid`` are low while
reset acts, the delay-line occupancy, and a watchdog. A run passes only when
every beat of its cases has been compared.

Runs
====

Runs are chosen by ``+test``. Sign-off allows twelve, and the bench uses all
of them. Sign-off's bench check runs each once from a
zero start, and its mutant runs start from all ones. ``tests/bench/run.sh``
runs each from a zero start and repeats ``scan`` from all ones and from a
random state.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``workload``
     - the sustained workload at full rate, which measures cycles a snapshot and the 7,200-cycle latency of every position and gives the activity for power
   * - ``edges``
     - bursts at both chirp ends, closings at P-6 and P, a cut at P-8 with its tail at P, a gap and a TLAST closing on one position, a 1,026-position chirp of interference, four back-to-back chirps of 513 positions that vote throughout
   * - ``zero``
     - an all-zero burst, a dead channel 0, alternating signs, a covariance with no shift, full-scale bursts, one channel alone, and a burst whose drain shift comes from channel 0 alone
   * - ``config``
     - bypass between chirps, packets inside a chirp, K of 0 and 9, dropped beats, merging at gaps of 63 and 64, dilation of 63 clipped at the chirp ends
   * - ``queues``
     - back-to-back 64-position chirps, 20 or more descriptors held, chains of short all-burst chirps that find the drain copy occupied
   * - ``noise``
     - start-up from the reset floor and a 14 dB noise step
   * - ``slow``
     - 500-position bursts delivered at one beat in 2 and in 4 slots
   * - ``backpressure``
     - the workload with single-cycle and long ``m_axis_tready`` drops, until the ingress stalls
   * - ``reset``
     - functional resets at power-up with beats waiting, alone, mid-traffic and under backpressure, each followed by an access in the first cycle after release
   * - ``scan``
     - scan-mode resets: a power-up pulse that ends before the first clock edge, and one under backpressure that must clear ``s_axis_tready`` and ``m_axis_tvalid`` before the next edge, then hands back to the synchronizer
   * - ``stress``
     - random configurations, chirp lengths, gaps and bursts, junk on the idle ingress and a random ``m_axis_tready``, at seeds 1 and 2

Mutants
=======

Sign-off's mutant check draws single changes of the RTL and needs the runs to
catch a share of them. The whole sign-off run on r16 listed five survivors.
Three are now caught. Each new test was seen to fail on a copy of the RTL with
the change made by hand and to pass on the RTL. The other two change nothing
that a port can show, for the reasons below, and stay listed. With the twelve
runs above, sign-off's function checks on the frozen RTL caught 28 of 30
mutants over all modules and 20 of 20 in control logic, with 99.56% of lines
and 99.24% of branches covered (r20, whole sign-off).

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - outcome
   * - 8, ``load_done`` of ``dim_vector_queue`` is never reset
     - In function the clock runs during reset, so the register is cleared one cycle after reset begins. After a scan-mode clear with no clock edge it keeps its start value, and a 1 makes the read side take the start value of the queue's load register as the first burst's vector.
     - caught by ``scan`` from an all-ones start: its first burst is projected with a wrong vector. From a zero start it passes.
   * - 9, ``post_continuation`` of ``dim_detector`` inverted
     - see below
     - equivalent
   * - 12, ``rst_n`` stuck at 1 in the scan-mode arm of ``dim_reset_sync``
     - The reset mux drives the clear of every register, so ``rst_n`` does nothing in scan mode. No run raised ``scan_mode`` before.
     - caught by ``scan``: ``m_axis_tvalid`` stays high after ``rst_n`` falls
   * - 21, ``slot_phase == 0`` stuck at 1 in the operand select of lane 3
     - see below
     - equivalent
   * - 105, the ``DRAIN_SCAN`` case match stuck at 1 for ``drain_index``
     - Every state but ``DRAIN_SHIFT`` and ``DRAIN_WRITE`` loads the next scan index, so the scan for the shift starts at entry 34 (entry 8 after reset) and never reads R[0][0].
     - caught by ``zero``: its last burst has channel 0 at four times the amplitude of the others, so the shift of 2 comes from R[0][0] alone and the mutant's shift of 0 wraps it

Mutant 9 inverts the output of the register, and the mutant check takes the
register's hold path from that inverted output. The register loads
``next_continues`` in the last cycle of a slot and toggles in every other cycle,
so its output is inverted in cycle 0 and right again in cycle 1. The descriptor
queue reads ``post_continuation`` only in cycle 1, where it writes a TLAST
closing (in cycle 0 it takes the pre closing's flag). Every descriptor mode is
therefore unchanged. An inversion that holds its value gives wrong modes in
cycle 1, and ``edges``, ``queues``, ``reset`` and ``scan`` fail on it.

Mutant 21 forces the comparison with cycle 0 in the loop that selects lane 3's
operands, for all four operands. Every later cycle of the loop overrides it,
so it only acts in cycle 7, where lane 3 has no operation (operation 52 is
idle) and now loads ``v`` and ``y`` of channel 3 in place of zeros. Their term
reaches the term register in cycle 2 of the next slot. Lane 3's term is read by
the ``s`` tree only in cycle 3, by the accumulator ring only in cycles 4 to 7
and 0, and by the ``z`` register only in cycle 1. In cycle 2 the ring ticks
only for a move or a clear, which empties it without adding the term. Only the operand, product and
term registers of lane 3 change. Every run passes on it.

Clock gates of release 1.1
==========================

The RTL of release 1.1 (clock gates, RTL as of a6d4204) passes every bench
run, built with assertions, and sign-off's function checks caught 28 of 30
mutants over all modules (one proved equivalent, two set aside) and 19 of
20 in control logic (one proved equivalent), with 99.56% of lines and 99.16%
of branches covered. Mutants in the gating logic:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - outcome
   * - 3, the reset term of the chirp queue's age gate stuck at 0
     - The gate no longer opens during reset. The registers behind it have an asynchronous clear, so it matters only in a simulation that starts in reset without a falling edge of the clear.
     - proved equivalent by sign-off
   * - 5, the test enable of ``u_detector.u_compare_gate`` stuck at 0
     - In scan shift the detector's ``step`` registers follow their functional enable and stop shifting. The top-level testbench holds ``scan_en`` low, so no run can see it, and sign-off sets scan-mode changes aside.
     - caught by the gate unit bench (``tests/gates``), which needs a pulse from every one of the 93 gates on every clock with ``scan_en`` high. A copy with this change, and one with the test enable of every delay bank's read gate cut, each fail it.
   * - 25, 29, 104, the enables of the solver, accumulator and covariance entry gates inverted or stuck
     - registers load in the wrong cycles
     - caught by ``slow``

Other survivors:

* 13, ``envelope_prev[11]`` of detector channel 2 stuck at 0, changes the
  slope of that channel only when bit 11 of the previous envelope is set,
  and the locked runs do not catch it. The detector unit bench
  catches the change made in every channel, in both seeds at the 8-cycle
  slot (20 vote mismatches each).
* 21, the lane 3 operand select, as for release 1.0 above.
* 90, the SRAM enable of delay bank 7 stuck at 1. The macro is then enabled
  with neither read nor write, which changes nothing at the ports but costs
  power. Sign-off's proof ran out of time on it. The data path unit bench
  now checks in every cycle that each delay bank's macro is enabled exactly
  when it writes or reads and never in scan mode. A copy of the RTL with
  ``pin_enable`` of every delay bank stuck at 1 (the mutant's change, made
  in all eight banks) fails all seven tests, and the RTL passes them.

The locked testbench does not compare ``m_axis_tdata`` while
``m_axis_tvalid`` is low. A gate whose enable is forced on can change the
egress data only there. The data path unit bench therefore checks that the
delay banks' pin registers and ``y_data`` keep their values between loads,
and a copy with the enable of the command, sample or ``y`` gate forced on
fails it. The read-data gates forced on pass it, since the macro holds its
output from one read to the next. The other gates with their enables
forced on are not covered by a unit check. A comparison of every output
port in every cycle, 1.0 against 1.1 RTL, in 16 runs of the locked
testbench (its 12 runs and four more seeds) found no difference; that
comparison is not part of the repository.

Read slots
==========

The read side reads at most one position a slot, so a read refused in its
release slot is never made up and the latency grows by a slot. Two unit
testbenches cover this at lane counts the top-level testbench does not run,
and the edges case covers it at 7 lanes.

``tests/readside`` runs the whole block at 3, 7 and 9 lanes (18-, 8- and
6-cycle slots) with every position voting and no dilation. ``tails`` sends
back-to-back chirps of 513 positions, so each ends in a one-position reuse
segment followed directly by the next chirp's own segment. ``gaps`` sends
chirps of 514 whose last position does not vote. ``chains`` sends single-beat
chirps that close unrepaired, or own when the drain copy is free, before a
chirp with its own covariance. The testbench fails on any read whose release
rule holds and that is refused with a credit free, unless its vector reached
the vector queue within three slots. It also fails when a beat leaves a
different number of cycles after its release than the first beat, or when the
ingress takes no beat for more than a slot.

The data path testbench's ``tails`` test puts the same shapes, random chirps
of short and long segments, some of them under bypass, and own segments with
late vectors through the read sequencer and vector queue. Its descriptor
stand-in shows the next descriptor 3 or 4 cycles after a pop, as the queue's
refill does, and an extra vector write follows each read at an offset that
steps through 0 to 7 cycles, so that solver writes meet the loads. It must see
at least five load requests held by a write. ``make test`` runs it at 6-, 8-
and 18-cycle slots.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of release 1.2
     - RTL with the load fix
   * - top-level ``edges``
     - 1,539 beats late, slack 32 cycles, then 40, 48 and 56
     - pass
   * - ``tests/readside`` ``tails``, 3, 7 and 9 lanes
     - 5, 5 and 10 reads refused
     - pass
   * - ``tests/readside`` ``gaps``, 3, 7 and 9 lanes
     - pass, pass, 5 reads refused
     - pass
   * - ``tests/readside`` ``chains``, 3, 7 and 9 lanes
     - 11, 8 and 16 reads refused
     - pass
   * - data path ``tails``, 6-, 8- and 18-cycle slots
     - 24, 24 and 10 errors
     - pass

With the load fix, sign-off's function checks in ``make test`` caught 28 of
30 mutants over all modules and 19 of 20 in control logic, with the same
survivors as before (13, 21 and 90), and covered 99.47% of lines and 98.97%
of branches. The top-level runs never take a vector whose load is still in
flight, never discard a load and never hold a load behind a solver write, so
those lines of the read sequencer and the vector queue's pending select are
reached only by the data path testbench. A copy of the read sequencer that
never discards a load fails its ``tails`` test at all three slot lengths.
A mutant that holds ``load_settled`` at 1 was not tried, and no test is
known to catch it: it lets a read take a load that started late, which
fails only when a solver write then meets that load, and neither testbench
produces that order.

Known miss: the data path unit bench fails ``fullrate`` at a 6-cycle slot
with its default 18-cycle lane stand-in (425 errors of the form "position 80
allowed in slot 997 but not read"), on every RTL so far, the load fix
included. From position 44 on, one read in five is refused for want of an
egress credit, because four credits do not cover the stand-in's longer loop
at a 6-cycle slot. The real lanes at 9 lanes hand ``z`` over in cycle 3 of the
slot after ``y``, 9 cycles after it, and with that figure
(``LANE_CYCLES=9``) every data path test passes at a 6-cycle slot.
``make test`` runs the bench that way, and at 8- and 18-cycle slots with the
default stand-in.
