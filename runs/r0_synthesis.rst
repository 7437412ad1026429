r0 synthesis: cell count per unit
=================================

The first synthesis of the full design at 7 lanes, at 8.0 ns against the slow
corner, gave 146,495 cells and 17,798 registers (3.59 mm2 with the SRAMs).
The count per unit comes from a second pass that keeps the units apart
(146,089 cells, one RTL revision earlier, before the lanes' term stage):

==================  =======  =========  ========================
Unit                Cells    Registers  Plan (cells)
==================  =======  =========  ========================
MAC lanes (7)       64,474   8,378      56,000
Solver              43,743   2,100      15,000
Detector            17,894   2,008      12,000 with descriptors
Egress              4,199    1,057      4,000
Vector queue        3,343    1,015
Delay line          3,008    1,141      3,500
Chirp queue         2,724    517
Read sequencer      2,559    561        2,000 with vector load
Ingress             1,977    579        2,500 with chirp queue
Covariance store    1,540    314
Descriptor queue    516      121
==================  =======  =========  ========================

The total is 1.5 times the plan's 96,000. The solver accounts for most of
the difference: reading one covariance word a cycle to finish in 400 cycles
takes eight 32-by-16 products and sixteen 52-bit accumulators. NUM_LANES
stays at 7, the fewest lanes that give 8 cycles a snapshot; 8 or 9 lanes
would move further from the planned size. The size check of the sign-off
allows 192,000 cells and passed.

An earlier synthesis, before the lanes' term stage, had 155,174 cells and an
estimated worst slack of -1.18 ns on the three-input 42-bit add into the
accumulators; the term stage and the drain copy's own clock gate took the
lanes from about 68,400 to 64,400 cells.
