Release 1.3: every read in its release slot, a timed reset edge at the handshake ports, and routed gates in CI
==============================================================================================================

Release 1.3 is commit 3ec2761. It mends three faults of release 1.2 in one
new layout, r28 (run record r28):

* The read sequencer loads an own segment's vector while a short segment
  before it is read. A one-position segment no longer costs the next
  segment its first read slot, at any lane count from 3 to 9.
* The synchronizer's last stage gates ``s_axis_tready`` and
  ``m_axis_tvalid``. The reset edge then reaches both ports on a timed path
  within their output budgets.
* The route stage, the flow's timing and the B-step fail on negative slack,
  router violations, unrouted nets and an untimed or late reset edge,
  unless ``signoff/pending`` lists the miss. CI runs those targets.

The B-step is the unchanged ECO script on r28. Its goals come from r28's
175,496 instances. The ports behave as in 1.2 in every cycle, except where
1.2 lost a read slot.

A clean clone of 3ec2761 in the project's folder, with an empty build
folder, ran ``make signoff`` in one piece at 8 threads (sign-off at ``-j 6``)
on 2026-12-25::

    signoff run signoff/dunkeld_im.toml -j 6 --release --out build/signoff_full/a_step
    signoff run signoff/dunkeld_im_b.toml -j 6 --release --out build/signoff_full/b_step

It ran from 12:48 to 14:14 UTC (1 h 26 min). Both steps ended with SIGNOFF
PASS, each with the lock check and the power goal. ``make equiv`` proved
both steps' netlists equal to the RTL, and every own check passed on both
layouts. The flow's gates passed in the same run: routed slack and the
reset edge at both ports after the A-step's timing, and all four after the
B-step. The A-step's router and unrouted gates run in ``make route``, which
``make signoff`` does not call. They passed on the same layout in the main
work area.

Layouts
-------

.. code-block:: text

   A-step final DEF   2f5eb659a644a53c126ed9e95fedff4db65519db897feb6f5ff57d72fd22abba
   A-step GDS         4561e3cb79a196bb44c62cd6e6bd3f6459b6798f9e00a88ce9a947a3645197ec
   B-step final DEF   fddd4cd5b4dd755345541110357ea95d87e2dd39d571447853316abce3a11675
   B-step GDS         b492b0aec26a686fec8fe66ec213718438e0a5fb775c76114b3d84cff1b50b4f

The DEFs are byte for byte those of the r28 record runs, and sign-off's
rebuilt check found every committed view of both steps equal to the one
built in this run.

Power
-----

Sign-off's power check at the testbench workload, typical corner, by group:

=====================  =============  =============  =============
group (mW)             1.2 A-step     1.3 A-step     1.3 B-step
=====================  =============  =============  =============
total                  83.44          82.79          82.79
flip-flops             34.37          34.25          34.24
combinational          31.49          31.42          31.43
clock tree             11.82          11.36          11.36
SRAMs                  5.76           5.76           5.76
=====================  =============  =============  =============

A-step (r28)
------------

SIGNOFF PASS, 31 checks passed, among them the lock check, the three goals
and the record (22 figures); N/A for frozen, levels and faults.

.. code-block:: text

   setup/func/slow_1p08V_125C         0.35717 ns, u_solver.best_value[1]$_DFFE_PP_/Q to u_solver.u_re[1][32]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C          0.047593 ns, scan_in[8] to u_delay_line.y_data[169]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C        16.646 ns
   hold/shift/fast_1p32V_m40C         0.047593 ns
   routing opens                      0 of 173823 signal nets open
   routing rules                      0 violations
   ir drop/VDD                        0.35733 % (at most 2), 4.29 mV at clkbuf_6_0__f_clk (508.08, 484.347)
   ir drop/VSS                        0.40758 % (at most 2), 4.89 mV at clkbuf_leaf_17_clk (684.24, 488.009)
   power total                        82.79 mW on the run test=workload, mode func, corner typ_1p20V_25C
   lvs top/dunkeld_im                 compared 391136 instances, 176795 nets and 568 ports
   drc deck                           ran 590 KLayout rules
   slew/func/slow_1p08V_125C          0 pins over; worst u_delay_line.g_channel[3].u_bank.u_sram.u_macro/A_DIN[45] 0.3157 ns (at most 0.5952)
   fanout/func/slow_1p08V_125C        0 pins over; worst _118437_/Y 8 (at most 8)
   port_skew/func/slow_1p08V_125C     0.11395 ns (at most 0.5), mean 2.01; 0 of 571 port registers over
   clock slew/func/typ_1p20V_25C      68.203 ps (at most 150); 0 of 17811 pins over
   mutants                            28 of 30 (all) and 19 of 20 (control) caught
   coverage                           99.47% of lines, 98.97% of branches
   rtl random                         0 differences from the RTL in 64 random runs of 20000 cycles

The reset edge in sign-off's own timing of the functional mode
(``timing/func/CORNER/sta.tsv``). At every corner it is the worst setup
path to both ports. Hold at the ports is set by their registers' own paths.

.. code-block:: text

   corner               port            setup from u_reset_sync.sync_second   worst hold
   slow_1p08V_125C      m_axis_tvalid   +0.626 ns                              +1.097 ns
   slow_1p08V_125C      s_axis_tready   +1.490 ns                              +1.458 ns
   typ_1p20V_25C        m_axis_tvalid   +1.376 ns                              +0.631 ns
   typ_1p20V_25C        s_axis_tready   +2.588 ns                              +0.808 ns
   fast_1p32V_m40C      m_axis_tvalid   +1.805 ns                              +0.366 ns
   fast_1p32V_m40C      s_axis_tready   +3.187 ns                              +0.455 ns

DRC ran the kit's main rules and found no marker. The kit's extra rules are
left out, as sign-off does for a release of over 10,000 cells, and they were
not run on r28.

B-step (the ECO on r28)
-----------------------

SIGNOFF PASS, 32 checks passed, among them the lock and frozen checks, the
five goals and the record; N/A for levels and faults.

.. code-block:: text

   frozen clock_tree, ports, pins, pin_order, outline, logic   0 changes each
   goals cells_changed                111 (at most 5264)
   goals cells_moved                  12 (at most 1754)
   goals power_mw                     82.791 (at most 100)
   setup/func/slow_1p08V_125C         0.35507 ns
   hold/func/fast_1p32V_m40C          0.027606 ns, scan_in[8] to u_delay_line.y_data[169]$_DFF_P_/SCD
   hold/shift/fast_1p32V_m40C         0.027606 ns
   routing opens                      0 of 173905 signal nets open
   routing rules                      0 violations
   ir drop/VDD                        0.363 % (at most 2)
   ir drop/VSS                        0.41075 % (at most 2)
   lvs top/dunkeld_im                 compared 391193 instances, 176877 nets and 568 ports
   slew/func/slow_1p08V_125C          0 pins over; worst u_lanes.g_lane[0].u_lane.b_re[4]$_DFF_P_/D 0.7615 ns (at most 0.8)
   clock slew/func/typ_1p20V_25C      68.203 ps (at most 150)

The reset edge in the B-step's sign-off timing is within 1 ps of the
A-step's at every corner (``m_axis_tvalid`` +0.627, +1.376 and +1.805 ns;
``s_axis_tready`` +1.490, +2.588 and +3.187 ns, slow, typical and fast).
DRC as on the A-step: no marker with the main rules.

Own checks and equivalence
--------------------------

.. code-block:: text

   equiv: PASS build/checks/a_step/equiv_layout.v equal to the RTL
   equiv: PASS build/checks/b_step/equiv_layout.v equal to the RTL
   scan: PASS 16 chains, 17811 flops, lengths 1113 to 1114, pattern of 3000 bits intact
   xprop: PASS control outputs known in all 9268 cycles from reset, 256 beats out
   insertion: PASS insertion delay 2.286 ns, limit 3.0 ns                  (B-step 2.282 ns)
   hold-area: PASS hold cells 0.59% of the cell area, limit 2.0%           (B-step the same)
   latency: PASS read to egress 14 cycles, limit 24
   footprint: PASS outline 2124.96 2971.08, 568 pins, 620 port shapes and the order of 566 signal pins (both steps)
   scan-enable: PASS slow and fast, 17811 scan flops and 93 clock gates meet setup and hold from scan_en
   spares: PASS 270 clusters, 3645 spare cells, 1.56% of the cell area, farthest of 17904 registers 97.8 um (both steps)
   sram-origin: PASS 14 SRAMs keep origin, orientation and status of build/bstep/astep.def
   routed-slack: PASS a_step worst setup 0.3553 ns (func slow), worst hold 0.0476 ns (func fast)
   reset-edge: PASS a_step 0 of 8 paths untimed or negative, worst +0.477 ns (slow m_axis_tvalid max)
   routed-slack: PASS b_step worst setup +0.293 ns (func slow), worst hold +0.031 ns (func fast)
   router-drc: PASS b_step 0 violations in build/bstep/eco1_drc.rpt
   unrouted: PASS b_step 0 of 173869 signal nets with two or more terms unrouted
   reset-edge: PASS b_step 0 of 8 paths untimed or negative, worst +0.478 ns (slow m_axis_tvalid max)

The gates read the flow's own timing, on OpenROAD's extraction of the final
DEF, so their figures differ from sign-off's, most on the B-step's setup
(+0.293 ns in the flow, +0.355 ns in sign-off).

Not run here
------------

The kit's extra DRC rules did not run on r28 or on its B-step. The
metal-only rehearsal and the one-site move of release 1.2's route stage are
not part of this layout (``eco/metal_only.tcl`` and ``eco/move_cells.tcl``
stay in the tree).
