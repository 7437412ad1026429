Release 1.1: clock gating in the footprint of 1.0, both steps signed off
========================================================================

Release 1.1 is commit 7ba8650. Its RTL (a6d4204) adds 77 clock gates to the
16 of release 1.0, so 15,156 of the 17,806 flops now sit behind a gate. Its
A-step layout is r26, built on release 1.0's floorplan and core, and its
B-step is the unchanged ECO script on r26 (run record r22 to r26).

A clean clone of 7ba8650 in the project's folder, with an empty build
folder, ran ``make signoff`` in one piece at 8 threads (sign-off at ``-j 6``)
from 09:41 to 12:30 UTC on 2026-12-24 (2 h 49 min)::

    signoff run signoff/dunkeld_im.toml -j 6 --release --out build/signoff_full/a_step
    signoff run signoff/dunkeld_im_b.toml -j 6 --release --out build/signoff_full/b_step

Both steps ended with SIGNOFF PASS, each with the lock check and the power
goal, and every own check in ``make signoff`` passed on both layouts.
Release 1.0.1 (commit 16fa686) and release 1.0 (commit 89b56dc) still build
from their own commits.

Layouts
-------

.. code-block:: text

   A-step final DEF   f918ed0f9ee8a55eb8f4c321e33b666de15d228091cc550af4197dbc0a55b161
   A-step GDS         a8767d5eb2f6862914f0dadbe5e05d344d158274351c2666020831677de3dc64
   B-step final DEF   c36762645d162318b44858c6ec99dfd15401320b285e051f1e857c65af90b927
   B-step GDS         fbf726b4db3f181d139e1d827531c27ee59a32b1ea1a173053a2318ffb480172

The DEFs are byte for byte those of the r26 record runs and of the candidate
run of ce602a4. Sign-off's rebuilt check found every committed view of both
steps equal to the one built in this run.

Power
-----

Sign-off's power check at the testbench workload, typical corner, by group:

=====================  =============  =============  =============
group (mW)             1.0 (r20)      1.1 A-step     1.1 B-step
=====================  =============  =============  =============
total                  121.83         83.45          83.44
flip-flops             60.99          34.41          34.40
combinational          32.12          31.39          31.39
clock tree             22.97          11.89          11.89
SRAMs                  5.76           5.76           5.76
=====================  =============  =============  =============

The goal is 100 mW on both steps (``goals power_mw`` 83.447 and 83.438).
The lanes still draw 25.1 mW of the 34.4 mW of flip-flop power, since their
operand, product and term registers change in nearly every cycle.

A-step (r26)
------------

SIGNOFF PASS, 31 checks passed, among them the lock check, the three goals
(throughput, die area, power) and the record (22 figures); N/A for frozen,
levels and faults.

.. code-block:: text

   setup/func/slow_1p08V_125C         0.057513 ns, u_lanes.g_lane[4].u_lane.term_im[0]$_DFF_P_/Q to u_lanes.g_lane[4].u_lane.acc_im[0][41]$_DFF_PP0_/D
   hold/func/slow_1p08V_125C          0.19127 ns
   setup/func/typ_1p20V_25C           1.0485 ns
   hold/func/typ_1p20V_25C            0.11975 ns
   setup/func/fast_1p32V_m40C         1.6004 ns
   hold/func/fast_1p32V_m40C          0.060795 ns, s_axis_tdata[19] to u_ingress.held_data[19]$_DFF_P_/D
   setup/shift/slow_1p08V_125C        17.618 ns
   hold/shift/fast_1p32V_m40C         0.060795 ns
   routing opens                      0 of 174634 signal nets open
   routing rules                      0 violations
   ir drop/VDD                        0.33683 % (at most 2), 4.04 mV at clkbuf_leaf_24_clk (578.837, 256.587)
   ir drop/VSS                        0.386 % (at most 2), 4.63 mV at clkbuf_leaf_24_clk (578.837, 253.562)
   power total                        83.45 mW on the run test=workload, mode func, corner typ_1p20V_25C
   lvs top/dunkeld_im                 compared 395879 instances, 174636 nets and 568 ports
   drc deck                           ran 590 KLayout rules
   slew/func/slow_1p08V_125C          0 pins over; worst u_delay_line.g_channel[5].u_bank.u_sram.u_macro/A_WEN 0.3172 ns (at most 0.5952)
   fanout/func/slow_1p08V_125C        0 pins over; worst _119258_/Y 8 (at most 8)
   port_skew/func/slow_1p08V_125C     0.11101 ns (at most 0.5), mean 2.024; 0 of 570 port registers over
   clock slew/func/typ_1p20V_25C      91.494 ps (at most 150); 0 of 17806 pins over
   mutants                            survivors 13, 21 (all) and 90 (control)
   rtl                                1777 of 57627 compare points rest on 20000 random cycles

DRC ran the kit's main rules and found no marker. The kit's extra rules were
left out, as sign-off does for a release of over 10,000 cells, and density
was not checked.

B-step (the ECO on r26)
-----------------------

SIGNOFF PASS, 32 checks passed, among them the lock and frozen checks, the
five goals and the record; N/A for levels and faults.

.. code-block:: text

   frozen clock_tree, ports, pins, pin_order, outline, logic   0 changes each
   goals cells_changed                183 (at most 5204)
   goals cells_moved                  24 (at most 1734)
   goals power_mw                     83.438 (at most 100)
   setup/func/slow_1p08V_125C         0.040158 ns, u_solver.term_b_re[28]$_DFF_P_/Q to u_solver.u_re[5][51]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C          0.040835 ns, s_axis_tdata[19] to u_ingress.held_data[19]$_DFF_P_/D
   hold/shift/fast_1p32V_m40C         0.040835 ns
   routing opens                      0 of 174716 signal nets open
   routing rules                      0 violations
   ir drop/VDD                        0.33683 % (at most 2)
   ir drop/VSS                        0.38583 % (at most 2)
   lvs top/dunkeld_im                 compared 395920 instances, 174718 nets and 568 ports
   slew/func/slow_1p08V_125C          0 pins over; worst _162464_/A 0.7713 ns (at most 0.8)
   clock slew/func/typ_1p20V_25C      91.538 ps (at most 150)

DRC as on the A-step: no marker.

Own checks
----------

``make signoff`` ran ``own-checks`` and ``own-checks-b`` after both
sign-offs:

.. code-block:: text

   scan: PASS 16 chains, 17806 flops, lengths 1112 to 1113, pattern of 3000 bits intact
   xprop: PASS control outputs known in all 9268 cycles from reset, 256 beats out
   insertion: PASS insertion delay 2.331 ns, limit 3.0 ns
   hold-area: PASS hold cells 0.74% of the cell area, limit 2.0%
   latency: PASS read to egress 14 cycles, limit 24
   footprint: PASS build/views/a_step/dunkeld_im.lef: outline 2124.96 2971.08, 568 pins, 620 port shapes and the order of 566 signal pins equal to tests/cases/footprint_1.0.txt
   scan: PASS 16 chains, 17806 flops, lengths 1112 to 1113, pattern of 3000 bits intact        (B-step)
   insertion: PASS insertion delay 2.328 ns, limit 3.0 ns                                    (B-step)
   hold-area: PASS hold cells 0.74% of the cell area, limit 2.0%                             (B-step)
   footprint: PASS build/views/b_step/dunkeld_im.lef: ...                                     (B-step)
   sram-origin: PASS 14 SRAMs keep origin, orientation and status of build/bstep/astep.def

After the release
-----------------

Three changes followed on the same layouts, so they did not enter this run:

* ``make check-scan-enable`` times ``scan_en``'s own change at all 17,806
  scan flops and 93 clock gates (design review, finding G4). On r26 and its
  ECO, built in the main work area with the same final DEFs, setup holds
  4.811 and 5.425 ns and hold 0.295 and 0.282 ns at the worst pins.
* ``make equiv`` now proves the layout netlist in two jobs, the RTL against
  the synthesized netlist and that netlist against the layout. It passed on
  r26's A-step in 82 s, where the single job had ended undecided.
* The data path unit bench checks each delay bank's SRAM enable against
  its write and read, which catches mutant 90.

Not run here: the B-step's equivalence proof, and the kit's extra DRC rules
and density, as above.
