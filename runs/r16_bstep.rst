r16 B-step: the reliability ECO tried on the A-step layout
==========================================================

We ran the B-step ECO (``make bstep``) on a copy of r16's routed database
(flow of commit ee37272), with 4 threads, to see whether its script closes the B-step's 60 ps
hold margin and 0.8 ns transition limit inside the 3% and 1% that the ECO may
change. It does, and the sign-off checks that judge the ECO passed on its
result.

The script times the A-step layout as sign-off does. It extracts the routed
wires once with the kit's rules and the via resistances of the technology
LEF, then reads that extraction with its capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one. Under the B-step constraints r16 had
264 pins over 0.8 ns at the slow corner and none at the fast, and no hold
end missed 60 ps:

.. code-block:: text

   bstep before func slow: setup +0.011 ns, hold +0.241 ns, transition 1.027 ns against 0.80 ns at rebuffer22886/A, 264 pins over their limit
   bstep before func fast: setup +1.721 ns, hold +0.026 ns, transition 0.580 ns against 0.80 ns at u_delay_line.g_channel[1].u_bank.pin_addr[8]$_DFFE_PP_/RESET_B, 0 pins over their limit

The pins hang from 103 drivers. 39 of them are scan flops, most of them pin
registers of the SRAMs, and the rest are small buffers, inverters and gates. Resizing in place mended 33 drivers. 26 more have no larger size
in the kit (``a22oi_1``, ``nand3_1``, ``nand4_1``, ``o21ai_1`` and the like),
and 44 have no room for a larger size in their row, most of them pin
registers packed beside their SRAM. Those nets were buffered instead, with 111
buffers (58 ``buf_1``, 48 ``buf_2``, 5 ``buf_4``), and electrical repair
resized 53 further cells on the way. One buffer took the far loads off the Q
net of ``u_delay_line.g_channel[2].u_bank.pin_rdata[7]``, so its scan hop to
the next register missed hold at the fast corner by 5 ps, and a delay cell
went in front of that register's scan input.

A first trial resized without looking for room. The legalizer then moved six
resized pin registers of vector SRAM 3 up to 95 um away from their SRAM, and
after routing a mux in front of one of them drove 4.0 ns of slew and setup
was 0.133 ns short. The script now resizes a cell only where its row segment
has room for the larger size, so that no unchanged cell has to move, and the
largest move of a resized cell became 11 um. Cells that a repair had shifted
for a size that it took back again are set back to their place before
legalization.

The ECO runs in three rounds, each on the extraction of the one before. The
first mends r16 under the functional constraints. The second mends what the
new routes left over a limit, and the third hold paths that only scan shift
has, from ``rst_n`` through the reset synchronizer's bypass, which the
functional constraints do not time. On r16 the second and third rounds
found nothing left and copied their input. The counts come from the A-step
DEF and the B-step DEF, so they count as sign-off does, from each cell's
placed corner.

The ECO report of the run, ``build/bstep/eco_report.txt``:

.. code-block:: text

   bstep counts: A-step 184164 instances without fill
   bstep counts: 112 added, 86 resized, 198 together (0.11% of the A-step, limit 3%)
   bstep counts: 30 moved, 30 of them resized (0.02% of the A-step, limit 1%), 0 removed
   bstep counts: 758 of 185427 nets new or with other wires
   bstep round 1: 112 added, 86 resized, 30 moved (30 of them resized), 0 removed
   bstep round 2: nothing to mend
   bstep round 3: nothing to mend
   bstep after func slow: setup +0.018 ns, hold +0.241 ns, transition 0.792 ns against 0.80 ns at _252531_/B2, 0 pins over their limit
   bstep after func fast: setup +1.721 ns, hold +0.027 ns, transition 0.142 ns against 0.38 ns at u_delay_line.g_channel[2].u_bank.u_sram.u_macro/A_DIN[17], 0 pins over their limit
   bstep after shift slow: setup +17.164 ns, hold +0.246 ns, transition 0.792 ns against 0.80 ns at _252531_/B2, 0 pins over their limit
   bstep after shift fast: setup +21.193 ns, hold +0.027 ns, transition 0.142 ns against 0.38 ns at u_delay_line.g_channel[2].u_bank.u_sram.u_macro/A_DIN[17], 0 pins over their limit

The router left no violation, it cured 10 antenna violations with jumpers,
check_antennas then found none, and every net was wired. The first round took
under a minute, and ``make bstep`` with its extractions, timing and GDS
about 4 minutes.

Sign-off on the ECO's layout
----------------------------

``signoff run signoff/dunkeld_im_b.toml --only
slack,electrical,frozen,sdc,placement,bench,goals`` on a frozen copy of the
result passed all seven checks. That copy came from the script before it had
its second and third rounds, and the final script writes a DEF equal to it
byte for byte. The frozen check found no change to the clock
tree, ports, pins, pin order, outline or logic:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 366 s
   PASS  electrical   19 of 19 items passed, 601 s
   PASS  slack        42 of 42 items passed, 603 s
   PASS  sdc          22 of 22 items passed, 1100 s
   PASS  goals        4 of 4 items passed, 0 s
   slew/func/slow_1p08V_125C: 0 pins over; worst _252531_/B2 0.7717 ns (at most 0.8)
   hold/func/fast_1p32V_m40C: 0.023874 ns (at least 0), u_lanes.g_lane[5].u_lane.ri[13]$_DFF_P_/Q to u_lanes.g_lane[0].u_lane.term_re[30]$_DFF_P_/SCD

===========================  ==============  ==============  ==============
Figure                       before, ECO     after, ECO      after, sign-off
===========================  ==============  ==============  ==============
Setup, func slow             +0.011 ns       +0.018 ns       +0.080 ns
Hold, func fast, 60 ps       +0.026 ns       +0.027 ns       +0.024 ns
Hold, shift fast, 60 ps      +0.026 ns       +0.027 ns       +0.024 ns
Worst slew, slow             1.027 ns        0.792 ns        0.772 ns
Pins over 0.8 ns, slow       264             0               0
Cells added                                  112             112
Cells resized                                86              86
Cells moved                                  30              30
Nets rerouted                                758             756
===========================  ==============  ==============  ==============

The whole sign-off run on r16 read its setup slack as +0.074 ns. The ECO's
timer reads the worst setup path about 62 ps slower than sign-off and the
slew 20 ps higher, because the router's extraction gives 2% more wire
capacitance than sign-off's on the same rules (2,130 against 2,089 pF before
scaling). That errs to the safe side. Hold at the fast corner reads 3 ps
better than sign-off's, which the ECO's 10 ps hold margin covers. The
script's counts of cells are sign-off's. It finds two more nets with other
wires than sign-off does.

A second run, ``--only routing,antenna`` on the same copy, passed both
checks: the router's checker found no violation, no net was open or shorted,
and no net broke an antenna rule (routing 6 of 6 items, 2,008 s, antenna 1
of 1). Not run on this layout: DRC, LVS, equivalence, gate-level simulation,
IR drop and the other checks of a whole sign-off run.

The same script on r8
---------------------

To see that the script reruns unchanged on another A-step layout, we ran it
on a copy of r8's routed database, which had setup 0.156 ns short and 333
pins over 0.8 ns at the slow corner under the ECO's own timing. All three
rounds did work there:

.. code-block:: text

   bstep counts: 113 added, 204 resized, 317 together (0.18% of the A-step, limit 3%)
   bstep counts: 27 moved, 27 of them resized (0.02% of the A-step, limit 1%), 0 removed
   bstep round 1: 109 added, 204 resized, 27 moved (27 of them resized), 0 removed
   bstep round 2: 3 added, 4 resized, 0 moved (0 of them resized), 0 removed
   bstep round 3: 1 added, 0 resized, 0 moved (0 of them resized), 0 removed
   bstep after func slow: setup +0.028 ns, hold +0.082 ns, transition 0.783 ns against 0.80 ns at sram_clock_buffer_1/A, 0 pins over their limit
   bstep after shift fast: setup +21.005 ns, hold +0.031 ns, transition 0.122 ns against 0.38 ns at u_delay_line.g_channel[2].u_bank.u_sram.u_macro/A_DIN[24], 0 pins over their limit

After the first round, one long net rerouted from a resized inverter read
0.894 ns at its far load, and the second round buffered it. The third put a
delay cell in front of ``u_reset_sync.sync_first``, whose hold from
``rst_n`` in scan shift was 5 ps at the fast corner. Sign-off was not run on
the r8 result, which is not a release candidate.
