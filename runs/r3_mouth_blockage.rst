r3 and r4: partial blockage under the north gap (stopped)
=========================================================

r2 left 570 overflowing gcell edges in the centre band under the west corner
of the north gap. The band holds about 2.58 mm2 of cells in 3.3 mm2 once the
channels are widened, about 78% full, against the 61% of the plan. For r3 the
south delay channels went back to 60 um (they never overflowed), the band
under the gap's mouth (300 um tall, from 150 um west of the gap to 50 um east
of it) got a placement blockage of 50% density, and the second global
placement was made routability-driven.

The placer spread the solver over the band. Its nets came out at 0.06 to
0.16 pF, and a path of 17 stages took 15.9 ns::

  u_solver.u_re[1][19]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)    7.22   15.91   -8.69 (VIOLATED)

After the tree setup read -20.30 ns (TNS -6,199 ns) before repair, and the run
was stopped during repair.

r4 took routability-driven placement out again and gave exactly the same
placement figures, so the partial blockage alone had caused the spread. r4
was stopped after placement, and r5 runs without the blockage.

=======================  =========  =========  =========  =========
Figure                   r2         r3         r4         r5
=======================  =========  =========  =========  =========
WNS at placement         -2.71 ns   -8.69 ns   -8.69 ns   -0.31 ns
TNS at placement         -4.42 ns   -2,215 ns  -2,215 ns  -0.80 ns
=======================  =========  =========  =========  =========

We did not find out why the blockage pulls the solver apart. The solver sits
in the band under the covariance SRAM, east of the gap, and the blockage
reached 50 um into that part of the band.
