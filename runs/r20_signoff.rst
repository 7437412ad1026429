r20: the A-step layout rebuilt from a clean checkout and signed off
===================================================================

r20 is the A-step layout of the flow described in the run record of r17 to
r21, on the frozen RTL of a714145. A clean checkout of commit 59e08ba built
it with ``make final views`` at 8 threads, and a second clean checkout of
5b4260d built it again: the routed database, the final DEF and the netlist
came out byte for byte equal to r20's first build (SHA-256 of the DEF
0d81b5ab0cc58935...). ``make signoff`` in the first checkout then ran the
whole sign-off and the project's own checks on it::

    signoff run signoff/dunkeld_im.toml -j 6 --record --out build/signoff_full/a_step

It ended with SIGNOFF PASS, 30 checks passed, the lock check and the
die-area goal among them, and N/A for frozen, levels, faults and record
(a whole run that writes ``runs/signoff.csv`` compares nothing). The run
took 68 minutes.

Timing
------

Worst path of each mode, corner and side, from the slack check:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.069686 ns, u_lanes.g_lane[2].u_lane.term_re[6]$_DFF_P_/Q to u_lanes.s_sum_re[33]$_DFFE_PP_/D
   hold/func/slow_1p08V_125C    0.24483 ns, u_vector_queue.g_quarter[2].pin_wdata[34]$_DFFE_PP_/Q to u_vector_queue.g_quarter[2].pin_rdata[35]$_DFF_P_/SCD
   setup/func/typ_1p20V_25C     1.1947 ns, m_axis_tready to u_egress.m_axis_tdata[166]$_DFFE_PP_/D
   hold/func/typ_1p20V_25C      0.14021 ns, u_vector_queue.load_data[14]$_DFFE_PP_/Q to u_read_sequencer.current_vector[43]$_DFFE_PP_/SCD
   setup/func/fast_1p32V_m40C   1.672 ns, m_axis_tready to u_egress.m_axis_tdata[166]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C    0.048826 ns, u_delay_line.g_channel[6].u_bank.pin_sample[1]$_DFFE_PP_/Q to u_delay_line.g_channel[6].u_bank.pin_rdata[20]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C  17.889 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/slow_1p08V_125C   0.24489 ns, u_vector_queue.g_quarter[2].pin_wdata[34]$_DFFE_PP_/Q to u_vector_queue.g_quarter[2].pin_rdata[35]$_DFF_P_/SCD
   setup/shift/typ_1p20V_25C    20.211 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/typ_1p20V_25C     0.14017 ns, u_vector_queue.load_data[14]$_DFFE_PP_/Q to u_read_sequencer.current_vector[43]$_DFFE_PP_/SCD
   setup/shift/fast_1p32V_m40C  21.468 ns, rst_n to u_lanes.g_lane[1].u_lane.u_acc_gate.u_cell/GATE
   hold/shift/fast_1p32V_m40C   0.048806 ns, u_delay_line.g_channel[6].u_bank.pin_sample[1]$_DFFE_PP_/Q to u_delay_line.g_channel[6].u_bank.pin_rdata[20]$_DFF_P_/SCD

Clock: mean register arrival 1.833 ns at the slow corner (1.175 ns typical,
0.802 ns fast), tree skew 0.478 ns, port-register skew 0.169 ns in function
(at most 0.5 ns with SRAMs) and 0.200 ns in shift, clock-pin slew 70 ps at
the typical corner (at most 150 ps).

Electrical, IR, DRC and LVS
---------------------------

.. code-block:: text

   slew/func/slow_1p08V_125C         0 pins over; worst remap55847/B 0.9361 ns (at most 1.2)
   capacitance/func/slow_1p08V_125C  0 pins over; worst u_vector_queue.g_quarter[0].u_sram.u_macro/A_DOUT[59] 13 fF (at most 64)
   fanout/func/slow_1p08V_125C       0 pins over; worst _129634_/Y 8 (at most 8)
   port_buffers                      0 ports meet logic with no buffer or pad between
   drop/VDD                          0.52517 % (at most 2), 6.3 mV at _142314_ (684.11, 484.171)
   drop/VSS                          0.53517 % (at most 2), 6.42 mV at hold60800 (1549.88, 464.727)
   drc deck                          ran 590 KLayout rules; 0 markers
   lvs top/dunkeld_im                compared 401292 instances, 184605 nets and 568 ports; 0 opens, 0 shorts
   routing                           0 of 184603 signal nets open, 0 violations, 0 shorts

DRC ran the kit's main rules. The kit's extra rules were left out, as every
run prints for a design of over 10,000 cells, and density was not checked.
LVS takes the two SRAMs as the kit's black boxes.

Other figures: power 121.8 mW on the workload at the typical corner (clock
23.0 mW, SRAMs 5.8 mW), 183,432 placed cells of 2.63 mm2, utilization
66.6% with the SRAMs, wire length 12.0 m, mutants 28 of 30 (93.3%) and 20
of 20 in control logic, lines 99.56% and branches 99.24% covered,
equivalence proved for every port, register, clock, reset and macro input.

Own checks
----------

``make signoff`` ran the project's own checks on the same layout:

.. code-block:: text

   scan: PASS 16 chains, 17798 flops, lengths 1112 to 1113, pattern of 3000 bits intact
   xprop: PASS control outputs known in all 9268 cycles from reset, 256 beats out
   insertion: PASS insertion delay 2.259 ns, limit 3.0 ns
   hold-area: PASS hold cells 0.46% of the cell area, limit 2.0%
   latency: PASS read to egress 14 cycles, limit 24

The insertion check now reads the timing stage's parasitics at sign-off's
maximum RC; on r16 it read 2.12 ns on the nominal extraction. The
floorplan and scan check (``make check``) passed 187 items on the same
placement.

Against r16
-----------

======================  ==========  ==========
Figure                  r16         r20
======================  ==========  ==========
setup slack             +0.074 ns   +0.070 ns
hold slack              +0.043 ns   +0.049 ns
overflow at GR          188         5
IR drop                 0.12%       0.54%
port-register skew      0.37 ns     0.17 ns
power                   122.1 mW    121.8 mW
cell area               2.64 mm2    2.63 mm2
hold cells              0.81%       0.46%
======================  ==========  ==========
