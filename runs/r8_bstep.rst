r8 under the B-step targets
===========================

The routed r8 layout was timed once under the B-step's targets, 60 ps of hold
uncertainty and a 0.8 ns transition limit, with ``eco/bstep_timing.tcl`` in
OpenROAD on the sign-off's own extraction of r8 (maximum RC at the slow
corner, minimum at the fast) and the functional constraints:

.. code-block:: text

   bstep fast_1p32V_m40C: hold endpoints missing 0
   bstep fast_1p32V_m40C: pins over 0.8 ns 7
   bstep slow_1p08V_125C: hold endpoints missing 0
   bstep slow_1p08V_125C: pins over 0.8 ns 1150

The A-step's worst hold slack is +25 ps with 40 ps of uncertainty, so the
extra 20 ps leaves every hold end met. The transition limit is the B-step's
real work: 1,150 pins at the slow corner. Most lie on the reset net's chain
of small buffers, which already misses the A-step's 1.2 ns limit (194 pins).

The ECO may add or resize 3% of the instances and move 1%. Without fill
cells r8 has about 176,000 instances, so 3% is about 5,300 and 1% about
1,760. Even if every pin over the limit needed a cell of its own, the 1,150
pins fit within 3%. This is an estimate from pin counts: no ECO round was
run, and the number of instances it would change was not measured.

The run took about 9 minutes for both corners, at 4 threads each.
