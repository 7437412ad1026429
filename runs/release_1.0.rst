Release 1.0: both steps built and signed off from one clean checkout
====================================================================

Release 1.0 is commit 89b56dc. A clean clone of that commit, with an empty
build folder, ran ``make signoff`` in one piece at 8 threads (sign-off at
``-j 6``): synthesis and the A-step flow to GDS, the A-step's views, the
B-step ECO on the routed A-step database, the B-step's views, the whole
sign-off of each step with the release bars, and the project's own checks::

    signoff run signoff/dunkeld_im.toml -j 6 --release --out build/signoff_full/a_step
    signoff run signoff/dunkeld_im_b.toml -j 6 --release --out build/signoff_full/b_step

Both ended with SIGNOFF PASS. A first attempt with ``--release --record``
stopped before its first check, since a release compares its figures with
``runs/signoff.csv`` and cannot write it; the B-step's moved figures were
recorded beforehand (run record of the B-step on r20, the ECO with a
transition aim of 0.75 ns).

The A-step came out byte for byte equal to r20 (SHA-256 of the final DEF
0d81b5ab0cc58935...), and the B-step's final DEF equal to the one of the
trial ECO at 692c877 (a31250dd9e1cbfff...). From 65241a3 the GDS carries no
dates, so that the GDS sums below can be checked by a rebuild: two merges of
the B-step's DEF in two checkouts gave the same bytes.

The whole ``make signoff`` took 171 minutes. The last check of the A-step's
sign-off ended 4,468 s into its run, the B-step's 4,547 s into its own.

A-step (r20)
------------

SIGNOFF PASS, 31 checks passed, the lock check, the die-area goal and the
record among them (22 figures within 2% of ``runs/signoff.csv``); N/A for
frozen, levels and faults. Worst path of each mode, corner and side:

.. code-block:: text

   setup/func/slow_1p08V_125C        0.069686 ns, u_lanes.g_lane[2].u_lane.term_re[6]$_DFF_P_/Q to u_lanes.s_sum_re[33]$_DFFE_PP_/D
   hold/func/slow_1p08V_125C         0.24483 ns, u_vector_queue.g_quarter[2].pin_wdata[34]$_DFFE_PP_/Q to u_vector_queue.g_quarter[2].pin_rdata[35]$_DFF_P_/SCD
   setup/func/typ_1p20V_25C          1.1947 ns, m_axis_tready to u_egress.m_axis_tdata[166]$_DFFE_PP_/D
   hold/func/typ_1p20V_25C           0.14021 ns, u_vector_queue.load_data[14]$_DFFE_PP_/Q to u_read_sequencer.current_vector[43]$_DFFE_PP_/SCD
   setup/func/fast_1p32V_m40C        1.672 ns, m_axis_tready to u_egress.m_axis_tdata[166]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C         0.048826 ns, u_delay_line.g_channel[6].u_bank.pin_sample[1]$_DFFE_PP_/Q to u_delay_line.g_channel[6].u_bank.pin_rdata[20]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C       17.889 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/slow_1p08V_125C        0.24489 ns, u_vector_queue.g_quarter[2].pin_wdata[34]$_DFFE_PP_/Q to u_vector_queue.g_quarter[2].pin_rdata[35]$_DFF_P_/SCD
   setup/shift/typ_1p20V_25C         20.211 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/typ_1p20V_25C          0.14017 ns, u_vector_queue.load_data[14]$_DFFE_PP_/Q to u_read_sequencer.current_vector[43]$_DFFE_PP_/SCD
   setup/shift/fast_1p32V_m40C       21.468 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/fast_1p32V_m40C        0.048806 ns, u_delay_line.g_channel[6].u_bank.pin_sample[1]$_DFFE_PP_/Q to u_delay_line.g_channel[6].u_bank.pin_rdata[20]$_DFF_P_/SCD

Electrical, IR, LVS and routing:

.. code-block:: text

   routing opens                     0 of 184603 signal nets open
   routing rules                     0 violations
   routing shorts                    0 shorts
   drop/VDD                          0.52517 % (at most 2), 6.3 mV at _142314_ (684.11, 484.171)
   drop/VSS                          0.53517 % (at most 2), 6.42 mV at hold60800 (1549.88, 464.727)
   lvs top/dunkeld_im                compared 401292 instances, 184605 nets and 568 ports
   slew/func/slow_1p08V_125C         0 pins over; worst remap55847/B 0.9361 ns (at most 1.2)
   capacitance/func/slow_1p08V_125C  0 pins over; worst u_vector_queue.g_quarter[0].u_sram.u_macro/A_DOUT[59] 13 fF (at most 64)
   fanout/func/slow_1p08V_125C       0 pins over; worst _129634_/Y 8 (at most 8)
   port_buffers                      0 ports meet logic with no buffer or pad between

DRC ran the kit's main rules (590 KLayout rules) and its marker databases
hold no item; the kit's extra rules were left out, as every run prints for
a design of over 10,000 cells, and density was not checked. LVS takes the
two SRAMs as the kit's black boxes. Clock: mean register arrival 1.833 ns at
the slow corner, tree skew 0.478 ns, port-register skew 0.169 ns in function
and 0.200 ns in shift, clock-pin slew 70 ps at the typical corner. Power
121.8 mW on the workload at the typical corner, 183,432 placed cells of
2.63 mm2 (66.6% with the SRAMs), mutants 28 of 30 and 20 of 20 in control,
lines 99.56% and branches 99.24%.

B-step (the ECO on r20)
-----------------------

The ECO (``make bstep``, transition aim 0.75 ns) gave the ECO report:

.. code-block:: text

   bstep counts: A-step 183446 instances without fill
   bstep counts: 132 added, 127 resized, 259 together (0.14% of the A-step, limit 3%)
   bstep counts: 50 moved, 50 of them resized (0.03% of the A-step, limit 1%), 0 removed
   bstep counts: 1003 of 184735 nets new or with other wires
   bstep round 1: 132 added, 127 resized, 50 moved (50 of them resized), 0 removed
   bstep round 2: nothing to mend
   bstep round 3: nothing to mend
   bstep after func slow: setup +0.025 ns, hold +0.229 ns, transition 0.735 ns against 0.80 ns at _257270_/A1, 0 pins over their limit
   bstep after func fast: setup +1.671 ns, hold +0.033 ns, transition 0.124 ns against 0.38 ns at u_delay_line.g_channel[1].u_bank.u_sram.u_macro/A_DIN[48], 0 pins over their limit
   bstep after shift slow: setup +17.811 ns, hold +0.229 ns, transition 0.735 ns against 0.80 ns at _257270_/A1, 0 pins over their limit
   bstep after shift fast: setup +21.422 ns, hold +0.033 ns, transition 0.124 ns against 0.38 ns at u_delay_line.g_channel[1].u_bank.u_sram.u_macro/A_DIN[48], 0 pins over their limit

SIGNOFF PASS, 32 checks passed, the frozen check, the four goals and the
record (23 figures) among them; N/A for levels and faults. The frozen check
and the goals:

.. code-block:: text

   frozen clock_tree, ports, pins, pin_order, outline, logic   0 changes each
   goals cells_changed  259 (at most 5503)
   goals cells_moved    50 (at most 1834)
   goals die_area_um2   6.3134e+06 (at most 6.33e+06)

Worst path of each mode, corner and side, at 60 ps of hold uncertainty:

.. code-block:: text

   setup/func/slow_1p08V_125C        0.069632 ns, u_lanes.g_lane[2].u_lane.term_re[6]$_DFF_P_/Q to u_lanes.s_sum_re[33]$_DFFE_PP_/D
   hold/func/slow_1p08V_125C         0.22465 ns, u_vector_queue.g_quarter[2].pin_wdata[34]$_DFFE_PP_/Q to u_vector_queue.g_quarter[2].pin_rdata[35]$_DFF_P_/SCD
   setup/func/typ_1p20V_25C          1.1944 ns, m_axis_tready to u_egress.m_axis_tdata[166]$_DFFE_PP_/D
   hold/func/typ_1p20V_25C           0.12019 ns, u_vector_queue.load_data[14]$_DFFE_PP_/Q to u_read_sequencer.current_vector[43]$_DFFE_PP_/SCD
   setup/func/fast_1p32V_m40C        1.6718 ns, m_axis_tready to u_egress.m_axis_tdata[166]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C         0.029989 ns, u_delay_line.g_channel[6].u_bank.pin_sample[1]$_DFFE_PP_/Q to u_delay_line.g_channel[6].u_bank.pin_rdata[20]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C       17.887 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/slow_1p08V_125C        0.2247 ns, u_vector_queue.g_quarter[2].pin_wdata[34]$_DFFE_PP_/Q to u_vector_queue.g_quarter[2].pin_rdata[35]$_DFF_P_/SCD
   setup/shift/typ_1p20V_25C         20.21 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/typ_1p20V_25C          0.12015 ns, u_vector_queue.load_data[14]$_DFFE_PP_/Q to u_read_sequencer.current_vector[43]$_DFFE_PP_/SCD
   setup/shift/fast_1p32V_m40C       21.468 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/fast_1p32V_m40C        0.029968 ns, u_delay_line.g_channel[6].u_bank.pin_sample[1]$_DFFE_PP_/Q to u_delay_line.g_channel[6].u_bank.pin_rdata[20]$_DFF_P_/SCD

Electrical, IR, LVS and routing:

.. code-block:: text

   routing opens                     0 of 184735 signal nets open
   routing rules                     0 violations
   routing shorts                    0 shorts
   drop/VDD                          0.52558 % (at most 2), 6.31 mV at _142314_ (684.11, 484.171)
   drop/VSS                          0.57767 % (at most 2), 6.93 mV at clkbuf_leaf_120_clk (1595.88, 464.563)
   lvs top/dunkeld_im                compared 401386 instances, 184737 nets and 568 ports
   slew/func/slow_1p08V_125C         0 pins over; worst _245664_/A 0.7698 ns (at most 0.8)
   capacitance/func/slow_1p08V_125C  0 pins over; worst u_vector_queue.g_quarter[0].u_sram.u_macro/A_DOUT[59] 12.54 fF (at most 64)
   fanout/func/slow_1p08V_125C       0 pins over; worst _129634_/Y 8 (at most 8)
   port_buffers                      0 ports meet logic with no buffer or pad between

DRC as on the A-step: no marker. Clock: tree frozen, mean arrival 1.833 ns,
port-register skew 0.170 ns in function, clock-pin slew 70 ps. Power 121.8
mW, 183,564 placed cells of 2.63 mm2. The worst transition is 30 ps under the
0.8 ns limit (8 ps with the ECO at 09d7be6). The VSS drop rose from 0.535% to
0.578%, its worst point now a clock leaf buffer beside the ECO's cells.

Own checks
----------

``make signoff`` ran the own checks after both sign-offs:

.. code-block:: text

   scan: chain 0 length 1113, 1888 bits compared
   scan: chain 1 length 1113, 1888 bits compared
   scan: chain 2 length 1113, 1888 bits compared
   scan: chain 3 length 1113, 1888 bits compared
   scan: chain 4 length 1113, 1888 bits compared
   scan: chain 5 length 1113, 1888 bits compared
   scan: chain 6 length 1112, 1889 bits compared
   scan: chain 7 length 1112, 1889 bits compared
   scan: chain 8 length 1112, 1889 bits compared
   scan: chain 9 length 1112, 1889 bits compared
   scan: chain 10 length 1112, 1889 bits compared
   scan: chain 11 length 1112, 1889 bits compared
   scan: chain 12 length 1112, 1889 bits compared
   scan: chain 13 length 1112, 1889 bits compared
   scan: chain 14 length 1112, 1889 bits compared
   scan: chain 15 length 1112, 1889 bits compared
   scan: PASS 16 chains, 17798 flops, lengths 1112 to 1113, pattern of 3000 bits intact
   xprop: reset acts in cycle 6, checked from cycle 7, released in cycle 22
   xprop: PASS control outputs known in all 9268 cycles from reset, 256 beats out
   insertion: 17812 sinks, latency 1.223 to 2.259 ns, latest at u_cov_store.sol_rdata[24]$_DFF_P_/CLK (build/flow/route.odb, build/flow/timing/slow.spef)
   insertion: PASS insertion delay 2.259 ns, limit 3.0 ns
   hold-area: 183432 cells of 2630419 um2, hold cells 12149 um2 (929 named hold*, 605 delay cells) in build/flow/route.odb
   hold-area: PASS hold cells 0.46% of the cell area, limit 2.0%
   latency: 5760 snapshots, 3600 compared with their reads, latency 14 to 14 cycles (beat 0), 2 in flight at most, 0 stalled cycles
   latency: PASS read to egress 14 cycles, limit 24
   sram-origin: PASS 14 SRAMs keep origin, orientation and status of build/bstep/astep.def

The scan, insertion and hold-area checks read the A-step layout, the
four-state and latency checks the RTL, and the SRAM origin check the B-step
layout against the A-step DEF that the ECO read.

The scan, insertion and hold-area checks were then run by hand on the
B-step's last database in the same checkout (``HOLD_LAYOUT``,
``INSERTION_LAYOUT`` and ``SCAN_LAYOUT`` set to ``build/bstep/eco3.odb``,
insertion on the ECO's extraction at maximum RC, ``eco3_slow.spef``):

.. code-block:: text

   hold-area: PASS hold cells 0.46% of the cell area, limit 2.0% (932 named hold*, 608 delay cells)
   insertion: PASS insertion delay 2.267 ns, limit 3.0 ns
   scan: PASS 16 chains, 17798 flops, lengths 1112 to 1113, pattern of 3000 bits intact

Views not committed
-------------------

Sizes and SHA-256 sums of the views that ``make views`` builds and the
repository does not hold (``make views-sums``), A-step first:

.. code-block:: text

   file                                      bytes  sha256
   dunkeld_im.gds                        211544764  a39c7872cf170ab57634a7750eb87844c413e83eabb16779439e001e1ca0f92c
   dunkeld_im.v                           30261954  6cd4456f14ff4f8853c690714699202c3cb683c6828b10c30cc13a216b2e4337
   dunkeld_im_pg.v                        40994086  67ab2301af6c26e0e32ed2de2acfd5e3d2f0c95b5428e05309dd4b71b0cf1f54
   dunkeld_im_slow_1p08V_125C.spef       197010657  da5b65f0449037cd13d57a74781dff84a37fa196f850ad26c18b7a5d3b7aa7ac
   dunkeld_im_typ_1p20V_25C.spef         197010654  f40570d233dcb7abcf61357525f06a055aa25044ed2a619c2f5a17195d845d9d
   dunkeld_im_fast_1p32V_m40C.spef       197010657  1c1ff556ae97fb3be1f5e92667b7f98aef6c766f1594a178dc93e437e2f6cb64
   file                                      bytes  sha256
   dunkeld_im.gds                        211897686  5e316dbed12dd56d1eca4504550287bad7c745f511a0e64d881c7fa482f0cabc
   dunkeld_im.v                           30270407  a4233b790003905c46ed63d593ce51161c7f68cc5b03e8b4cc9026671ecaf2f4
   dunkeld_im_pg.v                        41005587  00c9a8750b5a1ba16016fbab902a8cffb125a7d44c3a4fdd33ae3b94a5632625
   dunkeld_im_slow_1p08V_125C.spef       197414976  9db872d02d0346eefbadb678c98696e26250eaf15b18b29976630a43d6825ad0
   dunkeld_im_typ_1p20V_25C.spef         197414973  b4f8287301efbc8730e7d424447bb12804b7144d4bb30277a41b2036a3deda9c
   dunkeld_im_fast_1p32V_m40C.spef       197414976  aeeac1438f30f0b4e2627d31f8d065bace7a5ac92315e2adbd26a784a8b16bf7

The committed views of both steps equal the ones built here (the rebuilt
check of each run, 9 items each). The SPEF files' date line is written
empty, and the GDS has no dates, so the sums can be checked by a rebuild.
