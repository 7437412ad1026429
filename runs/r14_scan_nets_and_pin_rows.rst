r13 to r15: scan nets, pin rows and the last slew misses
========================================================

The functional constraints hold ``scan_en`` and ``scan_mode`` at 0, so the
flow timed neither net and saw no slew on them. Sign-off, which reports slew
on held nets too, found 17 scan-enable pins of r10 and five pins behind the
``scan_mode`` inverter of r12 over 1.2 ns. The flow's constraints now free
both ports and declare their paths false, together with those of ``rst_n``,
since a free ``scan_mode`` opens the synchronizer's bypass to every register.
The sign-off constraints are unchanged. Freeing ``scan_en`` alone with its
paths timed at the core clock (r11) made setup repair string it into a chain
of 80 buffers, 4.5 ns late.

The north pin registers did not stay where placement put them. The
legalizer after the clock tree moved half of the pin registers of vector
SRAM 0 and delay SRAM 0 into the north gap and the band below it, and about
7,000 other cells with them (total displacement 1.93 m on r8, 592 um once
the pin cells are fixed). The half selects and hold muxes in front of the pin
registers, 1,260 gates, are now placed in the pin rows too, and all pin cells
stay fixed after placement. Soft blockages of 150 um keep cells out of both
corners of the north gap's mouth, where the turning wires meet the grid's via
columns. On the r8 netlist and flow, these steps took global-route overflow
from 59 to 4 edges in trials. With the per-load tie cells and the new tree
of the same session the overflow came back, at the south channel mouth under
delay line 6 and at the north mouth (170 on r14: 95 south-west, 66
north-west, 32 east).

r13 hung the SRAM clocks 0.5 ns ahead of the mean of all registers, and delay
SRAM 0 came 0.07 ns after its own read registers, on an early branch; its read
path then had +0.12 ns in the flow. r14 aims each SRAM 0.5 ns ahead of its own
pin registers. The two north delay SRAMs still come only 0.12 and 0.15 ns
ahead, because no tap within reach is earlier.

r14 had four pins at 1.21 to 1.22 ns at sign-off that were under 1.2 ns in
the flow, where repair starts only at a broken limit. r15 repairs the routed
layout to 1.0 ns.

==================================  =========  =========  =========
Figure                              r12        r14        r15
==================================  =========  =========  =========
Setup, flow's routed report         +0.35 ns   +0.23 ns   +0.23 ns
Setup, sign-off, func slow          +0.10 ns   +0.08 ns   see below
Hold, sign-off, fast corner         +0.006 ns  +0.05 ns   see below
Pins over 1.2 ns, slow corner       5          4          see below
Loads over the fanout limit         1          0          see below
Overflow at global route            177        170        170
Router violations                   0          0          0
Insertion delay (own check)         2.12 ns    2.04 ns    2.04 ns
Hold cells (own check)              0.36%      0.45%      0.45%
==================================  =========  =========  =========

r15's sign-off figures are in the whole sign-off record.
