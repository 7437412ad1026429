r20: where the power goes in release 1.0
=========================================

Release 1.0 draws 121.8 mW at the testbench workload, typical corner, as
sign-off's power check measures it on the routed A-step layout r20. Half of
it is in the flip-flops and a fifth in the clock tree:

.. code-block:: text

   power_mw 121.83   sequential 60.99   combinational 32.12   clock 22.97   macro 5.76

The tables below break the flip-flops down by unit and by bank (a register
without its bit index, with the generate index of lanes, channels and
quarters folded, so a bank of the lanes holds all seven lanes' bits). They
come from ``flow/power_banks.py``, which reads a sign-off run's power for
each instance and the workload's activity at each pin. ``load`` is the share
of cycles in which a flop's output changes, the most a clock gate with an
exact enable would have to pass. ``gated`` counts the flops whose clock pin
toggles less often than the clock. Flip-flop power (``ff``) is the flops'
own internal, switching and leakage power. The clock-tree column shares the
22.6 mW of the tree's buffers out by the clock pulses at each bank's pins,
counting the 16 clock gates and 14 SRAMs as pulsed every cycle. It is an
estimate, because the trunk above a gate runs whatever the gate does.

Figures are from ``signoff run signoff/dunkeld_im.toml --only power,ir``
on the r20 A-step DEF (``0d81b5ab...``), the layout of releases 1.0 and
1.0.1, whose release runs gave the same 121.8 mW::

   python3 flow/power_banks.py build/so_ir_a --units
   python3 flow/power_banks.py build/so_ir_a --top 26

By unit
-------

========================  ======  ======  ======  =======  ========  =======  =======
unit                      flops   gated   load    ff mW    ff share  ct mW    ct share
========================  ======  ======  ======  =======  ========  =======  =======
u_lanes                   8378    6048    0.125   25.75    42.2%     6.35     28.1%
u_detector                2008    192     0.030   8.79     14.4%     4.04     17.9%
u_egress                  1057    0       0.031   5.37     8.8%      2.33     10.3%
u_delay_line              1141    0       0.047   5.37     8.8%      2.51     11.1%
u_vector_queue            1015    0       0.000   4.44     7.3%      2.23     9.9%
u_chirp_queue             517     0       0.001   2.73     4.5%      1.14     5.0%
u_ingress                 579     0       0.049   2.72     4.5%      1.27     5.6%
u_read_sequencer          561     0       0.001   2.54     4.2%      1.24     5.5%
u_cov_store               314     0       0.009   1.41     2.3%      0.69     3.1%
u_solver                  2100    2100    0.016   1.27     2.1%      0.43     1.9%
u_descriptor              121     0       0.000   0.54     0.9%      0.27     1.2%
u_slot_timer              5       0       0.350   0.04     0.1%      0.01     0.0%
u_reset_sync              2       0       0.000   0.01     0.0%      0.00     0.0%
========================  ======  ======  ======  =======  ========  =======  =======

Banks of highest flip-flop power
--------------------------------

==========================================  ======  ======  ======  =======  ========  =======  =======
bank                                        flops   gated   load    ff mW    ff share  ct mW    ct share
==========================================  ======  ======  ======  =======  ========  =======  =======
``u_egress.buffer_data``                    768     0       0.018   3.95     6.5%      1.69     7.5%
lane ``acc_re``                             1512    1512    0.083   2.81     4.6%      0.61     2.7%
lane ``acc_im``                             1512    1512    0.076   2.74     4.5%      0.61     2.7%
lane ``term_re``                            252     0       0.394   2.31     3.8%      0.55     2.5%
delay bank ``pin_rdata``                    512     0       0.027   2.28     3.7%      1.13     5.0%
lane ``term_im``                            252     0       0.368   2.21     3.6%      0.55     2.5%
lane ``ri``                                 245     0       0.418   2.05     3.4%      0.54     2.4%
lane ``ir``                                 245     0       0.415   2.02     3.3%      0.54     2.4%
lane ``ii``                                 245     0       0.388   2.01     3.3%      0.54     2.4%
lane ``rr``                                 245     0       0.384   2.00     3.3%      0.54     2.4%
``u_delay_line.y_data``                     256     0       0.053   1.31     2.1%      0.56     2.5%
``u_lanes.z_data``                          256     0       0.073   1.30     2.1%      0.56     2.5%
``u_egress.m_axis_tdata``                   256     0       0.073   1.25     2.1%      0.56     2.5%
``u_detector.det_data``                     256     0       0.053   1.22     2.0%      0.56     2.5%
``u_read_sequencer.proj_vector``            256     0       0.000   1.21     2.0%      0.56     2.5%
``u_ingress.live_data``                     256     0       0.053   1.21     2.0%      0.56     2.5%
lane ``b_im``                               133     0       0.459   1.19     2.0%      0.29     1.3%
lane ``b_re``                               133     0       0.454   1.19     1.9%      0.29     1.3%
``u_ingress.held_data``                     256     0       0.053   1.18     1.9%      0.56     2.5%
delay bank ``pin_sample``                   256     0       0.053   1.18     1.9%      0.56     2.5%
``u_vector_queue.load_data``                256     0       0.000   1.13     1.8%      0.56     2.5%
``u_read_sequencer.current_vector``         256     0       0.000   1.10     1.8%      0.56     2.5%
vector quarter ``pin_wdata``                256     0       0.000   1.09     1.8%      0.56     2.5%
vector quarter ``pin_rdata``                256     0       0.000   1.09     1.8%      0.56     2.5%
detector channel ``diff``                   200     0       0.043   0.91     1.5%      0.44     1.9%
detector channel ``step``                   200     0       0.033   0.89     1.5%      0.44     1.9%
==========================================  ======  ======  ======  =======  ========  =======  =======

What it shows
-------------

An ungated flop that never changes still costs about 4.4 uW, nearly all of
it in its clock pin (the vector queue's ``load_data``: 1.13 mW for 256
flops at a load share of 0.0001). A gated flop that rarely ticks costs
0.54 uW (the lanes' drain copies, 1,512 flops each at 0.82 and 0.75 mW),
and the accumulators, gated open in 18% of cycles, 1.8 uW.

The 8,340 flops behind the present 16 gates draw 8.6 mW. The ungated
flops that change in fewer than one cycle in ten are 7,415, with 35.2 mW
of flip-flop power and about 16 mW of the clock tree by the estimate above.
Most of them load once a slot (the ingress, delay-line, detector and egress
data registers, at load shares of 0.03 to 0.07) or once a segment (the
vector queue, the read sequencer's vectors, the chirp and descriptor
queues, at 0.001 or less), and hold through a multiplexer in between. The
other 2,043 ungated flops, with 17.2 mW, are the lanes' operand and term
registers, which change in 33% to 46% of cycles and gain little from a
gate.

Gating the first group at its existing load conditions would take up to
about 30 mW of flip-flop power and part of the clock tree's, against the
21.8 mW that the 100 mW goal of release 1.1 asks for.

Not measured
------------

The clock-tree column is a share by pulses, not an analysis of each branch.
Glitch power is not in the figures, since the activity is per pin from a
zero-delay simulation of the final netlist.
