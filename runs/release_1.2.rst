Release 1.2: spare cells, a designed scan-enable tree and no global-route overflow, both steps signed off
=========================================================================================================

Release 1.2 is commit 9fbcf3c. Its RTL is release 1.1's, so the ports
behave as in 1.1 in every cycle. Its A-step layout is r27 (run record r27),
in release 1.0's footprint, with 270 clusters of spare cells, a ``scan_en``
tree built in a stage of its own, the ties of the SRAM pin registers fixed
beside them, and a delay cell in front of the reset synchronizer. Its
B-step is the unchanged ECO script on r27, with its goals taken from r27's
178,162 instances.

A clean clone of 9fbcf3c in the project's folder, with an empty build
folder, ran ``make signoff`` in one piece at 8 threads (sign-off at ``-j 6``)
from 03:21 to 05:05 UTC on 2026-12-25 (1 h 44 min, 6,255 s)::

    signoff run signoff/dunkeld_im.toml -j 6 --release --out build/signoff_full/a_step
    signoff run signoff/dunkeld_im_b.toml -j 6 --release --out build/signoff_full/b_step

Both steps ended with SIGNOFF PASS, each with the lock check and the power
goal, ``make equiv`` proved both steps' netlists equal to the RTL, and every
own check passed on both layouts, the spare and scan-enable checks among
them. Release 1.1 (commit 7ba8650) still builds from its own commit.

Layouts
-------

.. code-block:: text

   A-step final DEF   0fb8b86f981c7270f3dd9d614d94d71fcea7d6d18dd37f7441da7bcc277e828e
   A-step GDS         c2cfa508b86a4b60b0840f6b1d73a8fcf27a8e19fdbea8b33137f0da0cd321c1
   B-step final DEF   9945d66ea3058c0d5baaa2681f3cbec272dc67e7d570e0a2de4c824f3b80c06c
   B-step GDS         d76072098373a47af0510aad56fc10ed7141fda87b5778579880270e84c9e4af

The DEFs and GDS files are byte for byte those of the r27 record runs and
of the CI run of 9fbcf3c, and sign-off's rebuilt check found every committed
view of both steps equal to the one built in this run.

Power
-----

Sign-off's power check at the testbench workload, typical corner, by group:

=====================  =============  =============  =============
group (mW)             1.1 A-step     1.2 A-step     1.2 B-step
=====================  =============  =============  =============
total                  83.45          83.44          83.44
flip-flops             34.41          34.37          34.36
combinational          31.39          31.49          31.51
clock tree             11.89          11.82          11.82
SRAMs                  5.76           5.76           5.76
=====================  =============  =============  =============

The spare cells and the ``scan_en`` tree hold constant values at the
workload, so they add only leakage. The goal is 100 mW on both steps
(``goals power_mw`` 83.436 and 83.444).

A-step (r27)
------------

SIGNOFF PASS, 31 checks passed, among them the lock check, the three goals
and the record (22 figures); N/A for frozen, levels and faults.

.. code-block:: text

   setup/func/slow_1p08V_125C         0.068686 ns, u_solver.best_value[0]$_DFFE_PP_/Q to u_solver.u_re[7][45]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C          0.061666 ns, u_vector_queue.g_quarter[1].pin_read$_DFF_PP0_/Q to u_vector_queue.g_quarter[1].pin_addr[3]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C        15.782 ns
   hold/shift/fast_1p32V_m40C         0.061652 ns
   routing opens                      0 of 176487 signal nets open
   routing rules                      0 violations
   ir drop/VDD                        0.345 % (at most 2), 4.14 mV at clkbuf_leaf_24_clk (581.04, 2426.25)
   ir drop/VSS                        0.34183 % (at most 2), 4.1 mV at clkbuf_leaf_24_clk (581.04, 2423.37)
   power total                        83.44 mW on the run test=workload, mode func, corner typ_1p20V_25C
   lvs top/dunkeld_im                 compared 393030 instances, 179459 nets and 568 ports
   drc deck                           ran 590 KLayout rules
   slew/func/slow_1p08V_125C          0 pins over; worst _123620_/A 0.9451 ns (at most 1.2)
   fanout/func/slow_1p08V_125C        0 pins over; worst _119173_/Y 8 (at most 8)
   port_skew/func/slow_1p08V_125C     0.17442 ns (at most 0.5), mean 1.988; 0 of 570 port registers over
   clock slew/func/typ_1p20V_25C      83.749 ps (at most 150); 0 of 17806 pins over
   mutants                            28 of 30 (all) and 19 of 20 (control) caught; survivors 13, 21 and 90
   rtl random                         0 differences from the RTL in 64 random runs of 20000 cycles

DRC ran the kit's main rules and found no marker. The kit's extra rules are
left out, as sign-off does for a release of over 10,000 cells, and density
was not checked. The extra rules ran once on this same A-step GDS in a run
of their own, with no marker (``runs/extra_drc_1.2.rst``).

B-step (the ECO on r27)
-----------------------

SIGNOFF PASS, 32 checks passed, among them the lock and frozen checks, the
five goals and the record; N/A for levels and faults.

.. code-block:: text

   frozen clock_tree, ports, pins, pin_order, outline, logic   0 changes each
   goals cells_changed                117 (at most 5345)
   goals cells_moved                  7 (at most 1782)
   goals power_mw                     83.444 (at most 100)
   setup/func/slow_1p08V_125C         0.067858 ns
   hold/func/fast_1p32V_m40C          0.041528 ns
   hold/shift/fast_1p32V_m40C         0.041514 ns
   routing opens                      0 of 176581 signal nets open
   routing rules                      0 violations
   ir drop/VDD                        0.345 % (at most 2)
   ir drop/VSS                        0.34258 % (at most 2)
   lvs top/dunkeld_im                 compared 393072 instances, 179553 nets and 568 ports
   slew/func/slow_1p08V_125C          0 pins over; worst _139938_/A 0.7741 ns (at most 0.8)
   clock slew/func/typ_1p20V_25C      83.75 ps (at most 150)

DRC as on the A-step: no marker with the main rules. The extra rules have
not run to the end on the B-step's GDS.

Own checks and equivalence
--------------------------

.. code-block:: text

   equiv: PASS build/checks/a_step/equiv_layout.v equal to the RTL
   equiv: PASS build/checks/b_step/equiv_layout.v equal to the RTL
   scan: PASS 16 chains, 17806 flops, lengths 1112 to 1113, pattern of 3000 bits intact
   xprop: PASS control outputs known in all 9268 cycles from reset, 256 beats out
   insertion: PASS insertion delay 2.341 ns, limit 3.0 ns                  (B-step 2.333 ns)
   hold-area: PASS hold cells 0.52% of the cell area, limit 2.0%           (B-step the same)
   latency: PASS read to egress 14 cycles, limit 24
   footprint: PASS outline 2124.96 2971.08, 568 pins, 620 port shapes and the order of 566 signal pins (both steps)
   scan-enable: slow tree 7 to 11 stages from the pin, latest 2.527 ns, earliest 1.299 ns   (B-step 2.494 ns)
   scan-enable: fast tree 7 to 11 stages from the pin, latest 1.026 ns, earliest 0.526 ns   (B-step 0.522 ns)
   scan-enable: PASS slow and fast, 17806 scan flops and 93 clock gates meet setup and hold from scan_en
   spares: PASS 270 clusters, 3645 spare cells, 1.55% of the cell area, farthest of 17899 registers 97.8 um (both steps)
   sram-origin: PASS 14 SRAMs keep origin, orientation and status of build/bstep/astep.def

The spares by kind are 540 each of ``inv``, ``nand2``, ``nor2`` and
``tielo``, 270 each of ``and2``, ``or2``, ``xor2``, ``mux2`` and ``tiehi``,
and 135 scan flops, on 40,661 um2. Global route of r27 left no overflow in
its congestion table and no gcell edge over capacity after its repair.

Not run here
------------

The kit's extra DRC rules on the B-step's GDS and the rehearsal of a
metal-only change on the B-step database (section 2 of the release's
work) were not completed; both stay open.
