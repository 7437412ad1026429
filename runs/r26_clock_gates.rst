r22 to r26: the clock gates of release 1.1
==========================================

Release 1.1 puts 77 more clock gates in the RTL, where the power record of
release 1.0 (r20) showed ungated banks that change in fewer than one cycle
in ten. With the 16 gates of 1.0 there are 93, and 15,156 of the 17,806
flops sit behind them (8,340 of 17,798 before). Synthesis gives 135,901
cells against 146,336, since most hold multiplexers went with the gates.
The flow is 1.0's with the three changes below, and the footprint check
holds the abstract to 1.0's outline, pins and pin order.

r22 took the first three units' gates (detector, egress, delay line), r23
all of them, r24 the RTL as released, r25 the same RTL with the tree fix
below, and r26 the same in release 1.0's core. Each ran the whole flow from
synthesis (13 to 15 minutes at 8 threads), and sign-off's power check
judged r22, r23, r25 and r26.

Scan input hold at the fast corner
----------------------------------

The timing stage of r22 read -0.024 ns of hold at the fast corner from
``scan_in[12]`` into the first flop of a chain, a delay bank's read
register, whose gated branch came 0.15 ns after the mean arrival. The
route stage's repair had read +0.07 ns on the same layout. Port budgets
count from a register near the mean arrival, which the constraints pick
when they are read, and the route stage read them on the global route's
estimates. It now reads them again on the routed wires before hold repair.
From r23 the timing stage's worst hold was +0.06 ns or more.

SRAM clocks behind the gates' buffers
-------------------------------------

r24 missed setup by 0.058 ns at the slow corner, on a read of delay SRAM 6:

.. code-block:: text

   2.15    u_delay_line.g_channel[6].u_bank.u_sram.u_macro/A_CLK
   6.76    8.91 ^ .../A_DOUT[62]
   2.16   10.16   clock network delay (propagated), pin_rdata[62]
  -0.06   slack (VIOLATED)

The tree stage hangs each SRAM's clock on a tap, an ungated tree buffer
with room for a load and no register among its loads, chosen to lead the
pin registers by 0.5 ns. It counted clock gates as registers. With the pin
registers behind their banks' gates the buffers near the delay SRAMs feed
gates, so two SRAMs found no tap early enough and led by -0.04 and
0.16 ns. Gates are now counted as tree nodes. On r25 every SRAM leads by
0.39 ns or more on the tree's estimate, and by 0.43 ns (slow) and 0.17 ns
(fast) at the timing stage.

Release 1.0's core
------------------

The floorplan derived the core from 62% utilization of the netlist's cells
and SRAMs. The gated netlist has 2.25 mm2 of cells after scan insertion
against 2.34, so r22 to r25 came out at 2,101.0 by 2,937.1 um, smaller
than the footprint that the chip has placed. The footprint check would
have failed on their abstracts. The core is now fixed at 1.0's 4,385 sites
by 780 rows (2,104.8 by 2,948.4 um), which the gated netlist fills to
60.55%, and the floorplan check holds the core to that size in place of
the 62% rule. r26's die is 2,124.96 by 2,971.08 um, as 1.0's.

With the larger core the global route's overflow came back: 91 tracks on
81 gcell edges (r25: 2 tracks on one edge), on Metal1, Metal3 and Metal5,
tightest at 749 to 778 um by 461 to 490 um at the south gap's west edge.
The router leaves no violation. It stays in the pending list.

r26
---

=====================================  ==============  ==============
Figure                                 r20 (1.0)       r26 (1.1)
=====================================  ==============  ==============
Cells after synthesis                  146,322         135,887
Clock gates                            16              93
Die (um)                               2,124.96 x      2,124.96 x
                                       2,971.08        2,971.08
Utilization at the floorplan           61.97%          60.55%
Setup, timing stage, slow              +0.068 ns       +0.057 ns
Hold, timing stage, fast               +0.049 ns       +0.061 ns
Global-route overflow                  5 edges         81 edges
Router violations                      0               0
Insertion, own check (maximum RC)      2.259 ns        2.331 ns
Hold cells, own check                  0.46%           0.74%
Gated branches against the mean        -0.07..+0.06    -0.13..+0.15 ns
SRAM lead, slow / fast, least          0.42 / 0.16     0.38 / 0.16 ns
=====================================  ==============  ==============

Power
-----

Sign-off's power check at the workload, typical corner:

=====================  ===========  ===========  ===========
Group (mW)             r20 (1.0)    r26 (1.1)    r26 B-step
=====================  ===========  ===========  ===========
total                  121.83       83.45        83.44
flip-flops             60.99        34.41        34.40
combinational          32.12        31.39        31.39
clock tree             22.97        11.89        11.89
SRAMs                  5.76         5.76         5.76
leakage                0.04         0.04         0.04
=====================  ===========  ===========  ===========

r22 (three units gated) gave 102.2 mW, r23 83.2 mW and r25 82.8 mW. The
goal of release 1.1 is 100 mW at most on both steps.

By unit, flip-flop power and the clock tree's share (``flow/power_banks.py``
on the two runs, as in the power record of r20):

==================  =======  =======  =========  =========  =========  =========
unit                flops    gated    ff 1.0     ff 1.1     ct 1.0     ct 1.1
==================  =======  =======  =========  =========  =========  =========
u_lanes             8378     6372     25.75      25.09      6.35       7.33
u_detector          2008     1890     8.79       2.44       4.04       0.91
u_egress            1057     780      5.37       1.98       2.33       0.85
u_delay_line        1149     1104     5.37       1.54       2.51       0.49
u_vector_queue      1015     990      4.44       0.19       2.23       0.07
u_chirp_queue       517      517      2.73       0.12       1.14       0.06
u_ingress           579      552      2.72       0.72       1.27       0.23
u_read_sequencer    561      512      2.54       0.46       1.24       0.23
u_cov_store         314      258      1.41       0.35       0.69       0.17
u_solver            2100     2100     1.27       1.28       0.43       0.55
u_descriptor        121      81       0.54       0.19       0.27       0.11
u_slot_timer        5        0        0.04       0.04       0.01       0.01
u_reset_sync        2        0        0.01       0.01       0.00       0.01
==================  =======  =======  =========  =========  =========  =========

The clock-tree columns share each run's tree power (22.6 and 11.3 mW of
tree buffers) by the clock pulses at each unit's pins, an estimate.

The lanes keep most of what is left. Their operand and term registers
change in a third to half of all cycles, and each lane's accumulator gate
opens for a whole bank of 420 to 504 flops in most cycles of a voting slot.
Gates for each accumulator entry were not tried, since the goal was met.

B-step
------

The ECO script ran unchanged on r26's routed database. Its goals follow
r26's 173,481 instances without fill (3% is 5,204, 1% is 1,734):

.. code-block:: text

   bstep counts: 82 added, 101 resized, 183 together (0.11% of the A-step, limit 3%)
   bstep counts: 24 moved, 24 of them resized (0.01% of the A-step, limit 1%), 0 removed
   bstep before func slow: setup +0.011 ns, hold +0.173 ns, transition 0.919 ns against 0.80 ns at _149218_/A2, 187 pins over their limit
   bstep after func slow: setup +0.027 ns, hold +0.173 ns, transition 0.735 ns against 0.80 ns at _128811_/A, 0 pins over their limit
   bstep after func fast: setup +1.605 ns, hold +0.037 ns, transition 0.550 ns against 0.80 ns at u_delay_line.g_channel[1].u_bank.pin_rdata[63]$_DFF_P_/RESET_B, 0 pins over their limit

Sign-off record runs
--------------------

The release bars compare a run's figures with ``runs/signoff.csv``, so the
figures that the gates moved were recorded from r26 and its ECO first::

   signoff run signoff/dunkeld_im.toml --only bench,size,placement,routing,power,ir,slack,electrical,sdc,constrained,exceptions,goals,record --record
   signoff run signoff/dunkeld_im_b.toml --only ...,frozen,goals,record --record

Every check of both passed, the goals among them (power 83.45 and 83.44 mW
against 100, die area, and the ECO's 183 changed and 24 moved cells). Setup
+0.0575 ns and hold +0.0608 ns on the A-step, +0.0402 and +0.0408 ns on the
B-step (hold at 60 ps). Static drop 0.34% on VDD and 0.39% on VSS on both.
The views of both steps were then built, and their ``ir.txt`` quotes these
runs (``flow/views.py signoff-ir``, which takes ``--def`` to name the judged
DEF when a run with the frozen check also read the start DEF).

Whole sign-off of the candidate
-------------------------------

A clean clone of ce602a4 ran ``make signoff`` with an empty build folder.
It rebuilt r26 and its ECO byte for byte (final DEFs ``f918ed0f...`` and
``c3676264...``, A-step GDS ``a8767d5e...``), and the A-step's whole
sign-off with the release bars ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS dunkeld_im: 30 passed; not applicable: lock, frozen, levels, faults
   setup/func/slow_1p08V_125C    0.057513 ns, u_lanes.g_lane[4].u_lane.term_im[0]$_DFF_P_/Q to u_lanes.g_lane[4].u_lane.acc_im[0][41]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C     0.060795 ns, s_axis_tdata[19] to u_ingress.held_data[19]$_DFF_P_/D
   port_skew/func/slow           0.11101 ns (at most 0.5), mean 2.024; 0 of 570 port registers over
   power total                   83.45 mW on the run test=workload, mode func, corner typ_1p20V_25C
   goals power_mw                83.447 (at most 100)
   ir drop/VDD, VSS              0.33683 %, 0.386 % (at most 2)
   lvs top/dunkeld_im            compared 395879 instances, 174636 nets and 568 ports
   drc deck                      ran 590 KLayout rules (no marker)
   rtl                           269 of 269 outputs and 16029 of 17806 register next states proved; 0 differences in 64 random runs of 20000 cycles
   mutants                       28 of 30 caught (1 equivalent, 2 set aside); control 19 of 20 (1 equivalent)

The clone lay in /var/cache, outside the project's folder, so the lock
check found nothing to compare (N/A). ``signoff lock`` on the same files in
the project's folder passed. The B-step's whole sign-off was still running
when the session stopped, and the own checks of ``make signoff`` did not
run in that clone; they passed on the same layouts in the working build
(scan, four-state, insertion 2.331 and 2.328 ns, hold cells 0.74%, latency
14 cycles, footprint, SRAM origin).

The project's own equivalence proof (``make equiv``) ended undecided on the
gated RTL: no relation was found between the registers, with 67 registers
of the reference without a partner, after 498 s, and with the reset named
the search used up its share at 2,633 s. It is listed in the pending list,
and sign-off's rtl check above stands in.

Not run here
------------

r22 to r25 were not judged by sign-off beyond power, and r24's only by the
timing stage. The B-step's whole sign-off and the release run of 1.1 are
still to run.
