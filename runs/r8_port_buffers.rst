r8: port buffers and a repair round on the routed layout
========================================================

r8 follows the r7 sign-off findings. Placement puts a buffer on every
switching port before its electrical repair, and the route stage's repair
round on extracted wires now extracts after the fillers are out, repairs slew
with 40% of the limit in hand and setup with 0.4 ns in hand, then hold. The
run started on the r7 netlist and was restarted from synthesis when the RTL
change that clears the lanes' output flags in reset landed, so its figures
are on the new netlist (146,336 cells after synthesis).

=========================  =========  =========
Figure                     r7         r8
=========================  =========  =========
WNS at placement           -0.31 ns   -0.06 ns
WNS after the tree         +0.27 ns   -0.04 ns
TNS after the tree         0.00       -0.11 ns
Hold after the tree        +0.03 ns   +0.05 ns
WNS at global route        +0.21 ns   +0.07 ns
Hold at global route       +0.04 ns   +0.06 ns
Overflow (gcell edges)     78         43
=========================  =========  =========

Global route again stopped the flow with overflow at the same place under the
north gap's west corner, and the stage was run once more by hand past that
stop to route the layout. In the repair round on extracted wires, slew repair
inserted 95 buffers, setup repair 1,849 and hold repair 3. Detailed routing
ended with no violation and no antenna violation, and on the flow's own
extraction setup met with +0.14 ns and hold with +0.03 ns. The layout has
176,138 cells (2.61 mm2 without fill), of which 2,174 hold cells take 1.13%
of the cell area.

The sign-off's slack and electrical checks on this layout were started after
this record was written; their result is in that run's own report.
