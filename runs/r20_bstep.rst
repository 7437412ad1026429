r20 B-step: the reliability ECO on the signed-off A-step layout
===============================================================

The B-step ECO (``make bstep``, method in the B-step record of r16) ran
unchanged on r20's routed database in a clean checkout of 5b4260d, at 8
threads, after the A-step had been rebuilt there byte for byte. It took
about four minutes.

Under the B-step constraints (60 ps of hold uncertainty, 0.8 ns transition)
r20 had 258 pins over 0.8 ns at the slow corner, hanging from 87 drivers,
none at the fast corner, and no hold end below 60 ps. Resizing in place
mended 35 drivers. 20 have no larger size in the kit and 32 no room in their
row, so their nets got 87 buffers; repair resized further cells on the way
(78 resized in all). One buffer made a scan hop 24 ps too fast at the fast
corner, and one delay cell in front of the register's scan input mended it.
Rounds 2 and 3 found nothing left to mend. The ECO report,
``build/bstep/eco_report.txt``:

.. code-block:: text

   bstep counts: A-step 183446 instances without fill
   bstep counts: 88 added, 78 resized, 166 together (0.09% of the A-step, limit 3%)
   bstep counts: 32 moved, 32 of them resized (0.02% of the A-step, limit 1%), 0 removed
   bstep counts: 624 of 184691 nets new or with other wires
   bstep before func slow: setup +0.025 ns, hold +0.229 ns, transition 0.913 ns against 0.80 ns at _194459_/D, 253 pins over their limit
   bstep before func fast: setup +1.672 ns, hold +0.032 ns, transition 0.588 ns, 0 pins over their limit
   bstep after func slow: setup +0.025 ns, hold +0.229 ns, transition 0.760 ns against 0.80 ns at rebuffer26379/A, 0 pins over their limit
   bstep after func fast: setup +1.672 ns, hold +0.032 ns, transition 0.588 ns, 0 pins over their limit
   bstep after shift slow: setup +17.811 ns, hold +0.229 ns, transition 0.760 ns, 0 pins over their limit
   bstep after shift fast: setup +21.422 ns, hold +0.032 ns, transition 0.588 ns, 0 pins over their limit

The report counts 253 pins before the ECO where its first round counted 258:
the report times both modes on the A-step layout as it stands, the round
its own working copy. The ECO's timing is the router's extraction at the
sign-off corners' RC, which reads setup about 60 ps slower than sign-off.
The hand-off views of the B-step, timed on OpenROAD's extraction as sign-off
extracts, read +0.0682 ns of setup (func, slow) and +0.0283 ns of hold
(fast, 60 ps of uncertainty).

The SRAM origin check passed on the B-step layout (14 SRAMs keep status,
origin and orientation).

Whole sign-off of the B-step
----------------------------

In the same clean checkout, at commit 09d7be6::

    signoff run signoff/dunkeld_im_b.toml -j 6 --record --out build/signoff_full/b_step

It ended with SIGNOFF PASS, 31 checks passed (N/A: levels, faults, record),
in 81 minutes, and wrote the ``dunkeld_im_b`` rows of ``runs/signoff.csv``.
The frozen check and the goals:

.. code-block:: text

   frozen clock_tree  0 changes
   frozen ports       0 changes
   frozen pins        0 changes
   frozen pin_order   0 changes
   frozen outline     0 changes
   frozen logic       0 changes
   goals cells_changed  166 (at most 5503)
   goals cells_moved    32 (at most 1834)
   goals die_area_um2   6.3134e+06 (at most 6.33e+06)

Worst path of each mode, corner and side (60 ps of hold uncertainty):

.. code-block:: text

   setup/func/slow_1p08V_125C   0.070048 ns, u_lanes.g_lane[2].u_lane.term_re[6]$_DFF_P_/Q to u_lanes.s_sum_re[33]$_DFFE_PP_/D
   hold/func/slow_1p08V_125C    0.22531 ns, u_vector_queue.g_quarter[2].pin_wdata[34]$_DFFE_PP_/Q to u_vector_queue.g_quarter[2].pin_rdata[35]$_DFF_P_/SCD
   setup/func/typ_1p20V_25C     1.1945 ns, m_axis_tready to u_egress.m_axis_tdata[166]$_DFFE_PP_/D
   hold/func/typ_1p20V_25C      0.12022 ns, u_vector_queue.load_data[14]$_DFFE_PP_/Q to u_read_sequencer.current_vector[43]$_DFFE_PP_/SCD
   setup/func/fast_1p32V_m40C   1.6719 ns, m_axis_tready to u_egress.m_axis_tdata[166]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C    0.028197 ns, u_delay_line.g_channel[6].u_bank.pin_sample[1]$_DFFE_PP_/Q to u_delay_line.g_channel[6].u_bank.pin_rdata[20]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C  17.888 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/slow_1p08V_125C   0.22537 ns, u_vector_queue.g_quarter[2].pin_wdata[34]$_DFFE_PP_/Q to u_vector_queue.g_quarter[2].pin_rdata[35]$_DFF_P_/SCD
   setup/shift/typ_1p20V_25C    20.21 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/typ_1p20V_25C     0.12019 ns, u_vector_queue.load_data[14]$_DFFE_PP_/Q to u_read_sequencer.current_vector[43]$_DFFE_PP_/SCD
   setup/shift/fast_1p32V_m40C  21.468 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/fast_1p32V_m40C   0.028177 ns, u_delay_line.g_channel[6].u_bank.pin_sample[1]$_DFFE_PP_/Q to u_delay_line.g_channel[6].u_bank.pin_rdata[20]$_DFF_P_/SCD

Electrical, IR, DRC and LVS:

.. code-block:: text

   slew/func/slow_1p08V_125C         0 pins over; worst remap55825/B 0.7917 ns (at most 0.8)
   capacitance/func/slow_1p08V_125C  0 pins over; worst u_vector_queue.g_quarter[0].u_sram.u_macro/A_DOUT[59] 12.55 fF (at most 64)
   fanout/func/slow_1p08V_125C       0 pins over; worst _129634_/Y 8 (at most 8)
   port_buffers                      0 ports meet logic with no buffer or pad between
   drop/VDD                          0.52583 % (at most 2), 6.31 mV at _142314_ (684.11, 484.171)
   drop/VSS                          0.53358 % (at most 2), 6.4 mV at hold60800 (1549.88, 464.727)
   drc deck                          ran 590 KLayout rules; 0 markers
   lvs top/dunkeld_im                compared 401359 instances, 184693 nets and 568 ports; 0 opens, 0 shorts

Clock: mean register arrival 1.833 ns at the slow corner, tree skew 0.481 ns,
port-register skew 0.169 ns in function, clock slew 70 ps. Power 121.8 mW on
the workload, 183,520 placed cells of 2.63 mm2, mutants 28 of 30 and 20 of
20, lines 99.56% and branches 99.24%. DRC ran the kit's main rules; the
extra rules were left out and density was not checked, as on the A-step.

Sign-off's worst slew, 0.7917 ns at ``remap55825/B``, is higher than the
ECO's own worst (0.760 ns at ``rebuffer26379/A``). On r16 the ECO's
extraction read slew about 20 ps higher than sign-off, but not at every pin,
so the ECO does not see sign-off's worst pin as its worst. The margin to the
0.8 ns limit is 8 ps at sign-off. A next round of the ECO should aim at a
transition margin (0.75 ns, say) so that the router's extraction and
sign-off's need not agree pin by pin.

Own checks on the B-step layout
-------------------------------

.. code-block:: text

   sram-origin: PASS 14 SRAMs keep origin, orientation and status of build/bstep/astep.def
   hold-area: PASS hold cells 0.46% of the cell area, limit 2.0% (930 named hold*, 606 delay cells)
   scan: PASS 16 chains, 17798 flops, lengths 1112 to 1113, pattern of 3000 bits intact
   insertion: PASS insertion delay 2.260 ns, limit 3.0 ns (the ECO's slow extraction)

The four-state and latency checks run on the RTL, which the B-step does not
change.

The ECO with a transition aim of 0.75 ns
----------------------------------------

The figures above are of the ECO as it stood at 09d7be6, which mended
transition to 0.76 ns and left sign-off's worst pin 8 ps under the 0.8 ns
limit. From commit 692c877 the ECO sets a transition limit of 0.75 ns of its
own on top of the B-step constraints (resize aim 0.735 ns, buffering at 2%
margin); the constraints' limit stays 0.8 ns. On r20 (``make bstep`` on
r20's routed database, 8 threads, under four minutes), the ECO report read:

.. code-block:: text

   bstep counts: 132 added, 127 resized, 259 together (0.14% of the A-step, limit 3%)
   bstep counts: 50 moved, 50 of them resized (0.03% of the A-step, limit 1%), 0 removed
   bstep counts: 1003 of 184735 nets new or with other wires
   bstep after func slow: setup +0.025 ns, hold +0.229 ns, transition 0.735 ns against 0.80 ns at _257270_/A1, 0 pins over their limit
   bstep after func fast: setup +1.671 ns, hold +0.033 ns, transition 0.124 ns against 0.38 ns at u_delay_line.g_channel[1].u_bank.u_sram.u_macro/A_DIN[48], 0 pins over their limit

Against 0.75 ns, 537 pins were over at the slow corner, from 190 drivers:
69 were resized in place, 38 have no larger size and 83 no room in their
row, and those nets were buffered. Three delay cells mended the hold that
the new buffers took at the fast corner; rounds 2 and 3 found nothing left.

Sign-off's slack, electrical and frozen checks on that layout (``--only``,
not a sign-off) passed: worst slew 0.7698 ns at ``_245664_/A`` (30 ps under
the limit, against 8 ps before), setup +0.0696 ns, hold +0.0300 ns, frozen 0
changes with 132 added, 127 resized and 50 moved. Sign-off still reads the
worst pin 35 ps slower than the ECO's extraction does. A run of the frozen,
goals, slack and electrical checks with ``--record`` on the ECO of a clean
checkout of 623a478 wrote the moved figures (changed cells, setup, hold) to
``runs/signoff.csv``. The whole sign-off of this version is in the release
record.
