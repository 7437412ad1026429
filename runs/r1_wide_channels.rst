r1: wider channels and repair after the tree
============================================

The vector channel went from 40 to 100 um and the delay channels from 60 to
80 um. The fast corner was loaded beside the slow one, and the clock tree
stage read the port budgets again with the tree built and then repaired
electrical limits, setup at the slow corner and hold at both corners. Hold
into the SRAMs was repaired with 0.1 ns more uncertainty on their clock pins
than the registers get, since their hold (up to 1.05 ns on A_DIN and A_BM) is
the largest in the design and the least certain before routing. Global route
ran with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5, to shorten detailed routing.

After the tree, repair took setup from -1.06 ns to +0.24 ns in 74 s. It took
out 5,071 of placement's buffers, inserted 3,562 and resized 16,432 cells.
Hold repair inserted 2,331 cells (1.1% of the cell area) and left the worst
hold end at +0.05 ns at the fast corner.

Global route still overflowed, by 1,777 tracks on 1,064 gcell edges. The
channel under the vector row was clear. About 40% of the overflow lay in the
10 um die margins beside the SRAM rows, where vertical wires from the
channels squeezed past the SRAMs' ends::

  tightest area (0.0, 2217.6) to (28.8, 2246.4) um, 138% of the routable tracks

and most of the rest in the band under the west corner of the north gap,
mainly on horizontal edges (Metal3 had 531 overflowing edges). Setup after
global route read -0.22 ns and hold -0.21 ns at the slow corner, on the
ingress registers, whose clock arrives later once the clock wires are
routed::

  u_ingress.held_data[177]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    2.73    2.51   -0.21 (VIOLATED)

Fix
---

For r2 Metal1 to Metal4 were blocked in the die margins beside every SRAM, so
that the channels escape through the middle gaps, and Metal3 went back to the
placer's adjustment of 0.3. Global route got a repair of setup and hold on its
own parasitics, followed by an incremental route. Global route now stops the
flow when its last congestion table shows overflow.

=============================  =========  =========
Figure                         r1         r2
=============================  =========  =========
WNS at global route            -0.22 ns   +0.23 ns
Hold WNS at global route       -0.21 ns   +0.05 ns
Overflow (congestion table)    1,752      570
=============================  =========  =========
