============================
Dunkeld-IM integration notes
============================

Dunkeld-IM is the interference burst localizer and repair block of the radar
front end. It sits between the decimation chain on its west edge and the
range FFT on its east edge, and takes its clock, reset and scan on the south
edge. It is one flat level in IHP SG13G2 with 14 SRAMs and one clock, and the
chip places it as a hard block from its abstract, its timing models and its
constraints. What happens at the ports cycle by cycle is specified in the
interface document (Dunkeld-IM interface).

The figures here are of the final A-step layout r20 of release 1.0, which was
rebuilt from a clean checkout and whose whole sign-off run passed. Each figure names the
run it came from: the whole sign-off run (r20, whole sign-off), the
project's own checks of the targets that sign-off does not measure (r20, own
check), or the hand-off views in the repository (r20, hand-off views). The
outline, the pins and the budgets are the same in the B-step.

Release 1.1
===========

Release 1.1 adds 77 clock gates to the RTL, 93 in all, and its A-step
layout is r26, in the footprint of release 1.0: the abstract's outline, pin
shapes, layers and pin order are 1.0's (the footprint check against
release 1.0's views). The ports behave as in 1.0 in every cycle. The figures
that changed are these, and every other figure in this document is still
r20's. ``views/`` now holds 1.2's views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r20)
     - release 1.1 (r26)
     - run
   * - power, workload (typical corner)
     - 121.8 mW
     - 83.4 mW
     - r26, sign-off record run
   * - static drop, VDD and VSS, workload
     - 0.53% and 0.54%
     - 0.34% and 0.39%
     - r26, sign-off record run
   * - static drop at the timer's default activity
     - 1.32% and 1.44% at 486 mW
     - 1.25% and 1.18% at 412 mW
     - r26, hand-off views
   * - power and drop in scan shift (25 MHz)
     - 62.4 mW, 0.41% and 0.46%
     - 62.0 mW, 0.38% and 0.39%
     - r26, hand-off views
   * - utilization of the core
     - 61.97%
     - 60.55%
     - r26 floorplan
   * - mean register arrival, slow corner
     - 1.925 ns
     - 2.126 ns
     - timing stage of each layout
   * - insertion at the latest register (slow, maximum RC)
     - 2.259 ns
     - 2.331 ns
     - own check
   * - hold cells
     - 0.46% of the cell area
     - 0.74%
     - own check

The mean arrival is later by 0.2 ns, since most registers now sit one gate
further down the tree, so the chip's tree has that much less to spend in
front of ``clk``. The scan-shift figures open every gate, as ``scan_en``
does.

Release 1.2
===========

Release 1.2 (commit 9fbcf3c, signed off on both steps) and its layout r27 keep 1.1's RTL, ports, outline and pins (the
footprint check on both steps' abstracts). For the chip it changes three
things. ``scan_en`` now has a planned tree, which reaches every scan flop
and clock gate within 2.53 ns at the slow corner and 0.53 ns at the
earliest at the fast corner, so it may change within one functional cycle,
and its setup holds 20.4 ns on the 40 ns scan clock. 270 clusters of spare
cells let a fix be made in the metal and via layers alone. A delay cell
stands between ``rst_n``'s pin and the reset synchronizer. The power and
drop stay as in 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r26)
     - r27
     - run
   * - power, workload (typical corner)
     - 83.4 mW
     - 83.4 mW
     - sign-off runs
   * - static drop, VDD and VSS, workload
     - 0.34% and 0.39%
     - 0.35% and 0.34%
     - sign-off runs
   * - static drop at the timer's default activity
     - 1.25% and 1.18% at 412 mW
     - 1.17% and 1.19% at 417 mW
     - hand-off views
   * - power and drop in scan shift (25 MHz)
     - 62.0 mW, 0.38% and 0.39%
     - 61.8 mW, 0.29% and 0.32%
     - hand-off views
   * - ``scan_en`` tree, latest at the slow corner
     - 16.3 ns, 54 stages
     - 2.53 ns, 7 to 11 stages
     - own check
   * - insertion at the latest register (slow, maximum RC)
     - 2.331 ns
     - 2.341 ns
     - own check
   * - port-register skew, clock slew (func)
     - 0.11 ns, 91 ps
     - 0.17 ns, 84 ps
     - sign-off clocks check

Release 1.3
===========

Release 1.3 (commit 3ec2761, signed off on both steps) and its layout r28
keep 1.2's ports, outline, pins, spares and ``scan_en`` tree. For the chip
it changes two things. The read side no longer loses a slot after a
one-position segment, so the latency from ingress to egress stays constant
at full rate (Dunkeld-IM interface, Egress beats), where 1.2 added a slot at
each such chirp boundary. ``s_axis_tready`` and ``m_axis_tvalid`` are gated
with the synchronized reset, so both fall in the cycle in which reset acts
on a timed path (see Reset).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r27)
     - r28
     - run
   * - power, workload (typical corner)
     - 83.4 mW
     - 82.8 mW
     - sign-off runs
   * - static drop, VDD and VSS, workload
     - 0.35% and 0.34%
     - 0.36% and 0.41%
     - sign-off runs
   * - static drop at the timer's default activity
     - 1.17% and 1.19% at 417 mW
     - 1.43% and 1.50% at 415 mW
     - hand-off views
   * - power and drop in scan shift (25 MHz)
     - 61.8 mW, 0.29% and 0.32%
     - 61.6 mW, 0.32% and 0.34%
     - hand-off views
   * - reset edge at ``m_axis_tvalid`` and ``s_axis_tready``, setup (slow)
     - untimed
     - +0.626 ns and +1.490 ns
     - sign-off runs
   * - insertion at the latest register (slow, maximum RC)
     - 2.341 ns
     - 2.286 ns
     - own check
   * - port-register skew, clock slew (func)
     - 0.17 ns, 84 ps
     - 0.16 ns, 68 ps
     - sign-off clocks check

Outline and pins
================

The block is a rectangle of 2,124.96 by 2,971.08 um (r20 abstract), with the
core 10.08 um inside the west and east edges and 11.34 um inside the south
and north edges. The outline is held by a
sign-off goal from the RTL freeze, so it does not change with later layouts.
Every signal pin is 0.2 by 0.72 um at the die edge. The AXI buses sit on
Metal3 along the centre band at a pitch of 1.68 um, and the south pins sit on
Metal2 in the south middle gap at a pitch of 4.8 um. Pins are placed by the
flow's pin script in bus order, so the same positions come back in every
layout and in the B-step.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - layer
     - order
     - position (um)
   * - west
     - ``s_axis_tdata``
     - in
     - 256
     - Metal3
     - 1 to 256
     - 1,165.08 to 1,593.48
   * - west
     - ``s_axis_tuser``
     - in
     - 2
     - Metal3
     - 257, 258
     - 1,595.16, 1,596.84
   * - west
     - ``s_axis_tlast``
     - in
     - 1
     - Metal3
     - 259
     - 1,598.52
   * - west
     - ``s_axis_tvalid``
     - in
     - 1
     - Metal3
     - 260
     - 1,600.20
   * - west
     - ``s_axis_tready``
     - out
     - 1
     - Metal3
     - 261
     - 1,601.88
   * - east
     - ``m_axis_tdata``
     - out
     - 256
     - Metal3
     - 1 to 256
     - 1,158.36 to 1,586.76
   * - east
     - ``m_axis_tuser``
     - out
     - 10
     - Metal3
     - 257 to 266
     - 1,588.44 to 1,603.56
   * - east
     - ``m_axis_tlast``
     - out
     - 1
     - Metal3
     - 267
     - 1,605.24
   * - east
     - ``m_axis_tvalid``
     - out
     - 1
     - Metal3
     - 268
     - 1,606.92
   * - east
     - ``m_axis_tready``
     - in
     - 1
     - Metal3
     - 269
     - 1,608.60
   * - south
     - ``scan_in``
     - in
     - 16
     - Metal2
     - 1 to 16
     - 971.52 to 1,043.52
   * - south
     - ``scan_mode``
     - in
     - 1
     - Metal2
     - 17
     - 1,048.32
   * - south
     - ``scan_en``
     - in
     - 1
     - Metal2
     - 18
     - 1,053.12
   * - south
     - ``rst_n``
     - in
     - 1
     - Metal2
     - 19
     - 1,057.92
   * - south
     - ``clk``
     - in
     - 1
     - Metal2
     - 20
     - 1,062.72
   * - south
     - ``scan_out``
     - out
     - 16
     - Metal2
     - 21 to 36
     - 1,067.52 to 1,139.52

Positions are pin centres, along y on the west and east edges and along x on
the south edge, measured from the die's south-west corner. Order counts each
edge from its south or west end, and a bus runs from bit 0 upwards. The pin
order view lists every one of the 566 signal pins as pin, edge, layer,
position and order, and the abstract carries the antenna figures of each pin
for the chip's router. No pin lies on the north edge.

The abstract obstructs Metal1 to Metal5 over the whole block. TopMetal1
holds only the supply straps, and TopMetal2 holds nothing.

Clock
=====

``clk`` enters at the middle of the south edge and drives the root buffer of
the clock tree inside the block. The same port carries ``core_clk`` (8.0 ns)
in the functional mode and ``scan_clk`` (40 ns) in scan shift, and the block
has no other clock and no generated clock. Clock gates sit inside the tree,
with their test enable on ``scan_en``, so they are held open during shift.

.. list-table::
   :header-rows: 1

   * - clock arrival at the registers (ns)
     - slow
     - typical
     - fast
     - run
   * - mean
     - 1.83
     - 1.17
     - 0.80
     - r20, whole sign-off
   * - earliest to latest
     - 1.67 to 2.15
     - 1.08 to 1.43
     - 0.73 to 1.02
     - r20, whole sign-off
   * - skew across the tree
     - 0.48
     - 0.35
     - 0.28
     - r20, whole sign-off
   * - port registers, furthest from the mean
     - 0.17
     - 0.17
     - 0.17
     - r20, whole sign-off
   * - AXI port registers, furthest from the mean
     - 0.14
     - 0.08
     - 0.05
     - r20, whole sign-off
   * - clock tree path in the timing model, rise, at zero input slew
     - 1.11 to 2.10
     - 0.73 to 1.40
     - 0.52 to 1.00
     - r20, hand-off views

In the functional mode sign-off's 570 port registers include the first and
last flops of the scan chains. The furthest of them at every corner is the
last flop of chain 13, a pin register of delay line 5, so the 538 registers
that the AXI ports start or end at are listed on their own as well.

The specification's limit is 3.0 ns of insertion at the slow corner, and the
chip balances the clock of every block to that point. We take the mean
arrival at the block's registers as the point that the chip balances, so on
r20 the chip's tree has about 1.17 ns to spend in front of ``clk`` at the
slow corner. The timing models carry the block's tree as minimum and maximum
clock tree paths, which the chip's tree builder can read in place of a
figure typed in by hand.

Our own insertion check reads 2.259 ns on r20 at the latest register
(``u_cov_store.sol_rdata[24]``), on the maximum RC of the slow corner and
with the 5% late derate of the constraints (r20, own check). Sign-off's clock
check reads 2.15 ns at the same register, about 5% less, so the check's
figure is the one to hold against the 3.0 ns. The clock slew at the registers is 70 ps at most at
the typical corner (r20, whole sign-off), within sign-off's 150 ps.

Port budgets
============

Every budget counts from the clock at the block's registers, which the chip
balances to the same point in every block. A west input may therefore arrive
up to 3.2 ns after the clock edge at the registers, and the block leaves the
rest of the period to its own logic. The SDC of each mode expresses this
with a reference pin on every input and output delay, namely the clock pin
of the register whose arrival is nearest the mean at the slow corner.
Sign-off chose ``u_lanes.g_lane[5].u_lane.acc_re[2][25]`` at 1.833 ns (r20,
whole sign-off). The hand-off SDCs, which the views' own timer writes, name
``u_lanes.g_lane[1].u_lane.acc_im[1][23]``, whose arrival in the same
sign-off run is within 0.1 ps of it. The minimum delays are 0 ns, so the
block's hold checks assume that an input does not change before the clock
edge at its registers, and that a receiver needs its data no longer than
that edge.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block (ns)
     - left inside at 8.0 ns (ns)
     - worst setup slack, slow (ns)
     - worst hold slack, fast (ns)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - 3.2
     - 4.8
     - +1.04
     - +0.15
   * - ``s_axis_tready``
     - 3.6
     - 4.4
     - +3.13
     - +0.27
   * - ``m_axis_tready``
     - 5.2
     - 2.8
     - +0.32
     - +0.29
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - 5.2
     - 2.8
     - +0.97
     - +0.14
   * - ``rst_n``
     - 3.2
     - 4.8
     - +2.07
     - not checked
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - 3.2
     - 4.8
     - +2.73
     - +0.06
   * - ``scan_out``
     - 3.2
     - 4.8
     - +2.36
     - +0.22

The slacks are those of the functional mode (r20, whole sign-off). For an
input group the figure is the worst endpoint whose worst path starts at that
group. ``scan_mode`` and ``scan_en`` are held low in this mode, so that
row's figures are those of ``scan_in``. The setup uncertainty of 0.25 ns and
the 5% OCV derate come out of the share left inside. In scan shift every port gets 40% of the 40 ns
period each way (16 ns), and the worst port slack there is +17.85 ns for
setup at the slow corner (the recovery of the clear from ``rst_n``) and
+0.06 ns for hold at the fast one (r20, whole sign-off).

The east edge is the tight one, since the range FFT sits across the die.
``m_axis_tdata`` leaves the egress register with no logic after it.
``m_axis_tready`` stops that register in the cycle it arrives. It is the
worst path of 277 endpoints and keeps +0.32 ns of its 2.8 ns.
``s_axis_tready`` and ``m_axis_tvalid`` are driven from registers through an
AND gate with the synchronized reset, so that the reset edge reaches them on
a timed path (see Reset).

Every input, ``clk`` included, is timed as driven by ``sg13g2_buf_4``. The
outputs are loaded with 10 fF, and the east outputs with 20 fF. Every port
meets a buffer inside the block before any logic (r20, whole sign-off).

Reset
=====

``rst_n`` is active low and may be asynchronous at the pin. In the
functional mode a two-flop synchronizer samples it, so reset is asserted and
released on clock edges and no output changes between them. The interface
gives the edges at which it acts and releases (Dunkeld-IM interface, Reset).
``rst_n`` must stay low for at least 16 cycles with ``clk`` running, which is
the specification's minimum. While reset acts, ``s_axis_tready`` and
``m_axis_tvalid`` are low, so no transfer is accepted at either port. After
release no chirp is open, so the ingress drops data beats until a chirp
start. Configuration beats are taken as usual.

The synchronizer's last stage gates both handshake ports, so they fall in the
cycle in which reset acts, within their output budgets. Their registers'
clears arrive later in that cycle and change nothing at the ports. The timer
leaves a clear's path to the register output untimed, so a port driven by a
cleared register alone would fall at an untimed moment. On release 1.2 that
was about 5 ns after the clock edge, past the east edge's 2.8 ns. The flow's
timing reports and the B-step's report give the reset edge at both ports for
setup and hold at each corner, and fail where no timed path reaches a port.

The path from the pin to the synchronizer's first stage is bounded at one
period with clock latency ignored, and it has no hold check, because the
synchronizer resolves an edge at any time. r20 meets that bound with
+2.07 ns at the slow corner. From the second stage the synchronized reset
reaches every register as an asynchronous clear, which sign-off times as
recovery (+2.10 ns, slow) and removal (+0.32 ns, fast) on r20.

Reset acts asynchronously only in scan mode. With ``scan_mode`` high the
synchronizer is bypassed, ``rst_n`` clears every register at once and the
SRAM enables are held off. Sign-off times that clear against ``scan_clk``
(recovery +17.85 ns at the slow corner, removal +0.35 ns at the fast one,
r20, whole sign-off). In the functional mode the reset is the only crossing
that sign-off's crossing check found. The check does not search the shift
mode.

Scan
====

The block has full scan with 16 chains. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``, and each ``scan_out`` is driven by a
buffer of its own after the chain's last flop. The chains are stitched by
location after the first placement, so the order of the flops in each chain
is the one in the layout netlist. The first stage of the reset synchronizer
heads chain 0.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - run
   * - 0 to 5
     - 1,113
     - r20, own check
   * - 6 to 15
     - 1,112
     - r20, own check

That is 17,798 flops in all. Our scan check shifted 3,000 bits through
every chain of the netlist written from r20's final layout, at a 40 ns clock
(a flush of zeros, a leading one, a 0011 pattern and a pseudo-random
sequence), and every bit came out intact. No test patterns were generated.

Shift runs at 25 MHz, with ``scan_mode`` and ``scan_en`` both high.
``scan_mode`` is static during test, and both pins are low in function.
Because the chains are stitched, ``scan_out`` follows the last flop of each
chain in function too, so the chip should leave it unused outside test. The
SRAMs are not in any chain, and their wrappers tie the BIST pins off, so no
memory test can be reached from the ports.

Capture is not timed as a mode of its own, because the requirements name
only the functional mode and scan shift. A capture cycle, with ``scan_en``
low, runs the functional paths, and the functional mode times those at 8 ns
with ``scan_mode`` low. The paths that ``scan_mode`` changes, which are the
synchronizer's bypass and the held SRAM enables, have no capture timing. A
tester that captures at the functional period relies on that reasoning, not
on a timing run.

Power
=====

VDD and VSS are the block's only supplies. Their pins are the TopMetal1
straps of the block's grid, which run north-south over the whole height of
the core (y from 11.12 to 2,959.96 um). The chip's grid reaches them on
TopMetal2, which belongs to the chip.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - placement
   * - TopMetal1, VSS and VDD
     - north-south
     - 2.2
     - 75.6 for each pair
     - VSS centre 67.5 um from the core's west edge, VDD 4.2 um east of it (2.0 um apart)
   * - Metal5 core straps
     - east-west
     - 1.6
     - 37.8
     - over the rows
   * - Metal5 SRAM straps
     - east-west
     - 1.8
     - 10.0
     - over each SRAM, crossing its Metal4 supply pins
   * - Metal1 rails
     - east-west
     - 0.44
     - row pitch
     - every row

That gives 27 pairs, with the first VSS strap at x = 77.58 um and the last
VDD strap at x = 2,047.38 um, as the r20 abstract shows. The SRAMs'
``VDD!`` and ``VDDARRAY!`` pins join VDD and their ``VSS!`` pins join VSS
inside the block.

The rails reach TopMetal1 through via stacks at the strap pairs. In the
channels and middle gaps, where the wires between the SRAMs and the centre
band run, stacks stand only on every second pair and on none near a gap's
edge, so a rail there is fed from both ends of a span of up to 605 um. The
worst drop therefore lies in the channels.

Sign-off measured the static drop at the power of the testbench's sustained
workload, in the functional mode at the typical corner (1.20 V). It takes
every TopMetal1 strap as an ideal supply, so the chip should connect
TopMetal2 to every strap.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, workload (typical corner)
     - 121.8 mW
     - r20, whole sign-off
   * - of which clock tree
     - 23.0 mW
     - r20, whole sign-off
   * - of which SRAMs
     - 5.8 mW
     - r20, whole sign-off
   * - leakage
     - 0.04 mW
     - r20, whole sign-off
   * - static drop, VDD
     - 6.30 mV (0.53%), in the channel of delay line 6
     - r20, whole sign-off
   * - static drop, VSS
     - 6.42 mV (0.54%), in the channel of delay line 7
     - r20, whole sign-off
   * - static drop at the timer's default activity (486 mW)
     - 15.8 mV (1.32%) VDD, 17.3 mV (1.44%) VSS
     - r20, hand-off views
   * - power in scan shift (25 MHz, typical corner)
     - 62.4 mW, of which flip-flops 26.9 mW and clock tree 8.7 mW
     - r20, hand-off views
   * - static drop in scan shift
     - 4.96 mV (0.41%) VDD, 5.50 mV (0.46%) VSS
     - r20, hand-off views

The specification's limit is 2% per rail, which is 24 mV at 1.20 V. The
chip's drop down to the straps adds to the block's own, because drops add
across levels, so the chip's share has to be counted on top of these
figures. The power comes from a simulation without cell delays, so glitch
power is not included.

``views/a_step/ir.txt`` and ``views/b_step/ir.txt`` give all of these for
each step, with the layer resistances of the analysis. The figure at the
default activity assumes 0.1 transitions a clock at every input, which
gives four times the workload's power, and it is still within the limit.
The scan-shift figures come from the last 300 cycles of the scan flush on
the final netlist, with every flop shifting random data and every clock gate
open. That is about the worst a test pattern can do, so the tester's supply
can be planned for 62.4 mW (52 mA at 1.20 V) in shift. Capture cycles run at
the functional logic's activity and were not analysed.

The analyses take the technology LEF's sheet and cut resistances. The
layout databases hold other values for the metals, which the platform's RC
script writes for its estimates, so a grid analysis of the block must not
take its resistances from them. A DEF read with the technology LEF is
correct.

Fill and density
================

The standard-cell rows are filled with the kit's fill cells only. The kit's
decap cells are not used, because they break rule M1.b next to the rails,
so the block has no decoupling capacitance of its own. No metal fill is
drawn on any layer. Sign-off ran the kit's main DRC rules (590 rules) on
r20 with no marker, but it did not check density and did not run the kit's
extra rules.
Metal fill, the density checks and the extra rules are therefore left to
the chip, over the block as over the rest of the die. The SRAMs were black
boxes to DRC and LVS.

The range FFT's schedule
========================

The chip's sequencer schedules the range FFT from the latency between a
delay-line read and the egress register. The specification allows 24 cycles
for it without backpressure. The path has a fixed length, because the lanes
never stall and the projection runs for every snapshot, bypassed or not, so
the latency does not depend on the data.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - delay-line read to egress register
     - 14 cycles for all 5,760 snapshots
     - r20, own check (workload run on the frozen RTL)
   * - ingress transfer to egress transfer, at full rate with ``m_axis_tready`` high
     - 7,200 cycles for every snapshot of the workload
     - r20, whole sign-off (bench check on the RTL)

The workload run asserts the same latency on every position, and it passed
on r20's final netlist in sign-off's gate-level simulation too. A beat taken
in cycle ``k`` of its slot leaves 7,204 − ``k`` cycles after it was accepted
at 7 lanes (Dunkeld-IM interface, Egress beats). The workload's beats are
taken in cycle 4, and a snapshot leaves about 57.6 us after it was accepted.
Backpressure from
``m_axis_tready`` comes on top of these figures, as the interface document
describes (Dunkeld-IM interface, Egress beats). A chirp delivered below full
rate is released from its TLAST instead, by the rule in the specification
(Dunkeld-IM specification, Read side).

The B-step
==========

The B-step is the reliability ECO for AEC-Q100 Grade 1. It tightens hold
uncertainty to 60 ps and the transition limit to 0.8 ns, by a script that
works on the routed A-step database. The script only resizes cells and adds
buffers and hold delays. It may add or resize up to 3% of the instances and
move up to 1%, and it keeps setup slack at zero or better.

Everything the chip plans around stays as it is in the A-step. The clock
tree, the SRAMs and their placement, the ports, the pins and their order,
the outline and the logic function are frozen, so the block is placed the
same way and its scan chains keep their flops and their order. What changes
is the netlist, the GDS and the parasitics, and with them the timing models,
the power and the reports. The antenna figures of a pin can change where its
port buffer is resized, which on r20 is the case for ``scan_in[1]`` alone
(hand-off views of both steps).

The B-step's SDCs are the A-step's with 0.06 ns of hold uncertainty on
``core_clk`` and ``scan_clk`` and a transition limit of 0.8 ns, and nothing
else differs. The chip should take the B-step's own models and SDCs for the
B-step, and drive the block's inputs within 0.8 ns. The ECO has been run on
r20, and the B-step's views are in the repository beside the A-step's
(Hand-off views, The B-step).

The ECO mends transition to 0.75 ns, 50 ps inside the limit, since its own
extraction and sign-off's do not rank the pins alike. Its figures on r20,
from the release run of both steps (run record of release 1.0):

.. list-table::
   :header-rows: 1

   * - figure
     - A-step
     - B-step
   * - cells added, resized, moved
     - none (the ECO's starting layout)
     - 132, 127, 50 (0.14% and 0.03% of 183,446)
   * - setup slack (func, slow)
     - +0.070 ns
     - +0.070 ns
   * - hold slack (fast)
     - +0.049 ns at 40 ps
     - +0.030 ns at 60 ps
   * - worst transition (slow)
     - 0.936 ns (limit 1.2 ns)
     - 0.770 ns (limit 0.8 ns)
   * - static drop, VDD and VSS
     - 0.53% and 0.54%
     - 0.53% and 0.58%
   * - power on the workload
     - 121.8 mW
     - 121.8 mW
   * - port-register skew (func, slow)
     - 0.169 ns
     - 0.170 ns
   * - insertion at the latest register (slow)
     - 2.259 ns
     - 2.267 ns

The B-step's mean register arrival is the A-step's (1.833 ns at the slow
corner), so the port budgets and the chip's tree balance are the same.

Hand-off views
==============

Each step is handed over as GDS, LEF abstract, Liberty timing models at the
slow, typical and fast corners in the functional mode, netlists with and
without supply pins, SPEF at each corner, SDC for each mode, the pin order,
and timing and IR reports (Hand-off views). Two points matter for the chip.
The timing models contain the block's clock tree and its 5% OCV derate, so
the chip should not derate the block's arcs again. The SRAMs' Liberty gives
``A_DOUT`` a capacitance limit that a timer reading it in pF takes as zero.
A chip that times the block flat will see 859 such pins as misses, which
carry 13.0 fF at most against the intended 64 fF (r20, hand-off views).

Open items
==========

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - global-route overflow
     - Global route on r27 and r28 leaves no overflow, before or after its repair (91 tracks on 81 gcell edges on r26, whose cause was the ties of the SRAM pin registers; run record r27). On r28 Metal2 keeps 0.35 of its tracks at global route, for the corner gcells of the gap mouths (run record r28).
   * - ``scan_en`` at the clock gates between capture and unload
     - Neither sign-off mode times the change of ``scan_en``, since both hold it constant. The own check ``make check-scan-enable`` times it at the test enables of all 17,811 scan flops and 93 clock gates, with the shift mode's budget for test inputs (16 ns late and 0 ns early on the 40 ns scan clock, from the registers' mean clock arrival): on r28 setup holds 20.14 ns and hold 0.42 ns at the worst pins, and 20.15 and 0.40 ns on its ECO (design review, finding G4). The tree's own delay is 2.58 ns at the slow corner at most, within the 8 ns functional period.
   * - capture timing
     - Not timed, as described under Scan.
   * - density and the kit's extra DRC rules
     - The kit's extra rules ran once on release 1.2's A-step GDS, with no marker; they have not run on release 1.2's B-step GDS to the end, nor on release 1.3's GDS. Density is not checked in the block and is left to the chip.
   * - views in a chip-level flow
     - The abstract and the models have not been read by a chip-level flow, and no flat timing at a top has been compared with the models.
   * - static drop above the workload's activity
     - Signed off at the workload's power only. At the timer's default activity the hand-off views give 1.44% on r20, 1.25% on r26 and 1.50% on r28, and no activity between the two was tried.
