r15 and r16: whole sign-off runs
================================

The first whole run on r15 (flow of commit 2b41590) passed every check but
DRC, both modes at every corner:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M1.e: 3 ... at (778.84, 2352.60), (1333.40, 2352.60), (1676.88, 2352.60)
   SIGNOFF FAIL dunkeld_im (not signed off): 28 passed; failed: drc

The three markers lie under the bottom edge of the north vector SRAMs. The
router had laid Metal1 wires on the track 0.2 um below the SRAMs, which their
obstruction allows, but the SRAMs' own Metal1 is wide at the edge and needs
0.22 um. r16 rings each SRAM with a 1 um band of Metal1 blockage and has no
wire on that track. The kit's extra DRC rules were left out, as a release of
this size does. Density was not checked.

The whole run on r16 (commit ee37272) passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS dunkeld_im: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are recorded in ``runs/signoff.csv``. The DRC notes say that the
SRAMs are black boxes, the extra rules were not run and density was not
checked. Global-route overflow is the project's own target and is not a
sign-off check, so it stays open although the run passed.

==================================  =========  =========
Figure                              r15        r16
==================================  =========  =========
Setup, func slow                    +0.073 ns  +0.074 ns
Hold, func fast                     +0.052 ns  +0.043 ns
Clock latency, slow (mean)          1.86 ns    1.92 ns
Clock skew                          0.45 ns    0.47 ns
Static IR drop                      0.15%      0.12%
Power, workload                     122 mW     122 mW   
DRC markers                         3          0
Router violations                   0          0
Overflow at global route            170        188
Insertion delay (own check)         2.04 ns    2.12 ns
Hold cells (own check)              0.45%      0.81%
Cells without fill                  183,358    184,150  
==================================  =========  =========

B-step targets
--------------

r15 was timed once under the B-step's targets with ``eco/bstep_timing.tcl``
in OpenROAD, on the whole run's own extraction (maximum RC at the slow
corner, minimum at the fast):

.. code-block:: text

   bstep slow_1p08V_125C: hold endpoints missing 0
   bstep slow_1p08V_125C: pins over 0.8 ns 267
   bstep fast_1p32V_m40C: hold endpoints missing 0
   bstep fast_1p32V_m40C: pins over 0.8 ns 0

r8 had 1,150 pins over 0.8 ns, most of them on the tie cell's buffer chain.
r15 has 183,358 cells without fill, so the ECO's 3% is about 5,500 changed
instances and its 1% about 1,830 moved ones. The 267 pins fit within that
even at one cell each. This is an estimate from pin counts, since no ECO
round was run.
