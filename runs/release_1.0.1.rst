Release 1.0.1: the layout of 1.0 with a corrected IR report and own checks of both steps
========================================================================================

Release 1.0.1 is commit 16fa686. It keeps the layouts of release 1.0 and
changes what is built around them: the hand-off IR report on the kit's
resistances with the scan-shift figures (run record of the r20 IR views),
the own checks of both steps inside ``make signoff``, timing reports and
extractions that follow content, and a layout picture that shows the
floorplan.

A clean clone of 16fa686, with an empty build folder, ran ``make signoff``
in one piece at 8 threads (sign-off at ``-j 6``), starting at 22:08 UTC on
2026-12-23::

    signoff run signoff/dunkeld_im.toml -j 6 --release --out build/signoff_full/a_step
    signoff run signoff/dunkeld_im_b.toml -j 6 --release --out build/signoff_full/b_step

Both ended with SIGNOFF PASS and every own check passed on both layouts.
The whole ``make signoff`` took 2 h 46 min. It shared the machine for its
first 40 minutes with a CI dry run on another clean clone of the same
commit (``.ci/run`` with an empty home folder, which passed), so it took
longer than a run alone.

Layouts
-------

The final DEFs of both steps are byte for byte those of release 1.0, and so
are the GDS files and every view that the repository does not hold:

.. code-block:: text

   A-step final DEF   0d81b5ab0cc589359be5489cfc70893f1f0ad7ae0c44151294e2bc1559fac8f1
   B-step final DEF   a31250dd9e1cbfff1100b80968cd4fd817989fc54bfb57ee182a61bdf501c942
   A-step GDS         a39c7872cf170ab57634a7750eb87844c413e83eabb16779439e001e1ca0f92c
   B-step GDS         5e316dbed12dd56d1eca4504550287bad7c745f511a0e64d881c7fa482f0cabc

The sizes and sums of the netlists and SPEF files (``make views-sums``) are
those listed in the record of release 1.0. Of the committed views only
``ir.txt`` changed, in both steps, and sign-off's rebuilt check found every
committed view equal to the one built in this run.

A-step (r20)
------------

SIGNOFF PASS, 31 checks passed, the lock check, the die-area goal and the
record (22 figures within 2% of ``runs/signoff.csv``) among them; N/A for
frozen, levels and faults. Worst setup and hold of each mode and corner:

.. code-block:: text

   setup/func/slow_1p08V_125C         0.069686 ns, u_lanes.g_lane[2].u_lane.term_re[6]$_DFF_P_/Q to u_lanes.s_sum_re[33]$_DFFE_PP_/D
   hold/func/slow_1p08V_125C          0.24483 ns
   setup/func/typ_1p20V_25C           1.1947 ns
   hold/func/typ_1p20V_25C            0.14021 ns
   setup/func/fast_1p32V_m40C         1.672 ns
   hold/func/fast_1p32V_m40C          0.048826 ns, u_delay_line.g_channel[6].u_bank.pin_sample[1]$_DFFE_PP_/Q to u_delay_line.g_channel[6].u_bank.pin_rdata[20]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C        17.889 ns
   hold/shift/fast_1p32V_m40C         0.048806 ns

Electrical, clocks, IR, power, LVS and routing:

.. code-block:: text

   routing opens                      0 of 184603 signal nets open
   routing rules                      0 violations
   routing shorts                     0 shorts
   ir drop/VDD                        0.52517 % (at most 2), 6.3 mV at _142314_ (684.11, 484.171)
   ir drop/VSS                        0.53517 % (at most 2), 6.42 mV at hold60800 (1549.88, 464.727)
   power total                        121.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
   lvs top/dunkeld_im                 compared 401292 instances, 184605 nets and 568 ports
   drc deck                           ran 590 KLayout rules
   slew/func/slow_1p08V_125C          0 pins over; worst remap55847/B 0.9361 ns (at most 1.2)
   capacitance/func/slow_1p08V_125C   0 pins over; worst u_vector_queue.g_quarter[0].u_sram.u_macro/A_DOUT[59] 13 fF (at most 64)
   fanout/func/slow_1p08V_125C        0 pins over; worst _129634_/Y 8 (at most 8)
   port_skew/func/slow_1p08V_125C     0.16908 ns (at most 0.5), mean arrival 1.833 ns; 0 of 570 port registers over
   clock slew/func/typ_1p20V_25C      70.167 ps (at most 150)
   rebuilt views/a_step/ir.txt        equals build/views/a_step/ir.txt

DRC ran the kit's main rules and found nothing; the kit's extra rules were
left out, as every run prints for a design of over 10,000 cells, and density
was not checked.

B-step (the ECO on r20)
-----------------------

SIGNOFF PASS, 32 checks passed, the lock and frozen checks, the four goals
and the record (23 figures) among them; N/A for levels and faults.

.. code-block:: text

   frozen clock_tree, ports, pins, pin_order, outline, logic   0 changes each
   goals cells_changed                259 (at most 5503)
   goals cells_moved                  50 (at most 1834)
   goals die_area_um2                 6.3134e+06 (at most 6.33e+06)
   setup/func/slow_1p08V_125C         0.069632 ns, u_lanes.g_lane[2].u_lane.term_re[6]$_DFF_P_/Q to u_lanes.s_sum_re[33]$_DFFE_PP_/D
   hold/func/slow_1p08V_125C          0.22465 ns
   hold/func/fast_1p32V_m40C          0.029989 ns, u_delay_line.g_channel[6].u_bank.pin_sample[1]$_DFFE_PP_/Q to u_delay_line.g_channel[6].u_bank.pin_rdata[20]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C        17.887 ns
   hold/shift/fast_1p32V_m40C         0.029968 ns
   routing opens                      0 of 184735 signal nets open
   routing rules                      0 violations
   routing shorts                     0 shorts
   ir drop/VDD                        0.52558 % (at most 2), 6.31 mV at _142314_ (684.11, 484.171)
   ir drop/VSS                        0.57767 % (at most 2), 6.93 mV at clkbuf_leaf_120_clk (1595.88, 464.563)
   power total                        121.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
   lvs top/dunkeld_im                 compared 401386 instances, 184737 nets and 568 ports
   slew/func/slow_1p08V_125C          0 pins over; worst _245664_/A 0.7698 ns (at most 0.8)
   capacitance/func/slow_1p08V_125C   0 pins over; worst u_vector_queue.g_quarter[0].u_sram.u_macro/A_DOUT[59] 12.54 fF (at most 64)
   port_skew/func/slow_1p08V_125C     0.17045 ns (at most 0.5), mean arrival 1.833 ns; 0 of 570 port registers over
   rebuilt views/b_step/ir.txt        equals build/views/b_step/ir.txt

DRC as on the A-step: no marker.

Hand-off IR
-----------

The views built in this run give, on the kit's resistances (``ir.txt``):

=======  ====================  ==================  ====================
step     workload (sign-off)   default, 486 mW     scan shift, 62.4 mW
=======  ====================  ==================  ====================
A-step   0.53% / 0.54%         1.32% / 1.44%       0.41% / 0.46%
B-step   0.53% / 0.58%         1.32% / 1.42%       0.41% / 0.44%
=======  ====================  ==================  ====================

(VDD / VSS; release 1.0's ``ir.txt`` gave 7.99% / 8.44% at the default
activity on the A-step.) The workload figures are quoted from the
``--only power,ir`` runs of 2026-12-23 on the same DEFs, and this release's
runs measured the same drops.

Own checks
----------

``make signoff`` ran ``own-checks`` on the A-step and ``own-checks-b`` on the
B-step after both sign-offs. Each layout check names the layout it read:

.. code-block:: text

   scan: a_step layout build/flow/final/dunkeld_im.def
   scan: PASS 16 chains, 17798 flops, lengths 1112 to 1113, pattern of 3000 bits intact
   xprop: PASS control outputs known in all 9268 cycles from reset, 256 beats out
   insertion: a_step layout build/flow/route.odb
   insertion: PASS insertion delay 2.259 ns, limit 3.0 ns
   hold-area: a_step layout build/flow/route.odb
   hold-area: PASS hold cells 0.46% of the cell area, limit 2.0%
   latency: PASS read to egress 14 cycles, limit 24
   scan: b_step layout build/bstep/final/dunkeld_im.def
   scan: PASS 16 chains, 17798 flops, lengths 1112 to 1113, pattern of 3000 bits intact
   insertion: b_step layout build/bstep/eco3.odb
   insertion: 17812 sinks, latency 1.218 to 2.267 ns, latest at u_cov_store.sol_rdata[24]$_DFF_P_/CLK (build/bstep/eco3.odb, build/bstep/eco3_slow.spef)
   insertion: PASS insertion delay 2.267 ns, limit 3.0 ns
   hold-area: b_step layout build/bstep/eco3.odb
   hold-area: PASS hold cells 0.46% of the cell area, limit 2.0%
   sram-origin: PASS 14 SRAMs keep origin, orientation and status of build/bstep/astep.def

The four-state and latency checks read the RTL, which the B-step keeps
(sign-off's frozen check), so they ran once.

Not checked
-----------

As in release 1.0: the kit's extra DRC rules and density, capture timing in
scan, and the global-route overflow of 5 gcell edges that stays listed in
``signoff/pending``.
