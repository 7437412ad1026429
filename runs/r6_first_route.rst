r6 and r7: first detailed routes
================================

r6 is the global route of r5's clock tree database with 0.45 on Metal2 and
0.15 on Metal3, which still left 78 overflowing gcell edges. The flow stops
there, and the stage was run once more by hand past that stop, so that the
router could be tried on a layout at full size. Detailed routing then took
75 s and ended with no violation, after 10 antenna diodes::

  [INFO DRT-0199]   Number of violations = 0.
  detailed route: 75.41 s wall, 384.28 s CPU, 2,853 MB peak

So the router absorbs the overflow of global route at this level. On
extracted wires, setup met with +0.67 ns, but hold missed by 0.38 ns (TNS
-35.31 ns) at the slow corner into vector SRAM 2::

  u_vector_queue.g_quarter[2].u_sram.u_macro/A_DIN[9] (RM_IHPSG13_1P_64x64_c2_bm_bist)    2.13    1.74   -0.38 (VIOLATED)

Its clock pin is fed from a tap far from it, and that wire came out slower
than its estimate at global route, where hold met with +0.04 ns.

For r7 the route stage got a round of hold repair on extracted wires: fillers
out, an incremental global route around the repair and the legalizer, fillers
back, and a detailed route of the changed nets. The repair ran on placement
estimates, not on the extraction, because removing the fillers had dropped
the parasitics. It inserted 38 cells. On extracted wires hold then
met with +0.04 ns, but setup read -0.12 ns (TNS -0.58 ns) in MAC lane 5::

  u_lanes.g_lane[5].u_lane.ir[34]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.46    9.58   -0.12 (VIOLATED)

That path was not touched by the repair, and we have not found why it lost
0.79 ns between the two extractions.

=====================  =========  =========
Figure                 r6         r7
=====================  =========  =========
Router violations      0          0
WNS, extracted         +0.67 ns   -0.12 ns
TNS, extracted         0.00       -0.58 ns
Hold WNS, extracted    -0.38 ns   +0.04 ns
Hold cells                        4,449
Cells (no fill)                   180,299
Cell area                         2.64 mm2
=====================  =========  =========

Hold cells are 1.50% of the cell area in r7.
