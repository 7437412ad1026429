r27: the overflow at its cause, spare cells and the scan-enable tree
====================================================================

r26 left 91 tracks of overflow on 81 gcell edges at its first global route,
tightest at (748.8, 460.8) to (777.6, 489.6) um. That spot lies inside the
60 um channel between delay line 6 (pins facing north, top edge at
454.02 um) and vector SRAM 2 (bottom edge at 514.02 um), 10 to 45 um west
of the point where the channel opens into the south gap at x 794.56 um.
The channel has no other exit: vector SRAM 2 and delay line 6 block Metal1
to Metal4 above and below it, Metal5 runs east-west, and the floorplan
blocks Metal1 to Metal4 in the die margin at its west end. Every net
between delay line 6's pin cells and the rest of the block crosses the
column of gcells at x 777.6 to 784.8 um, eight gcells high.

The cause
---------

The grid is not the limit there. The grid script has already taken every
rail stack out of this channel (none within 350 um of the gap edge), no core
Metal5 strap runs inside it, and the only supply shapes on the horizontal
layers are the Metal1 rails. The cells at the spot are delay line 6's pin
registers, fixed in four to six packed rows along the SRAM's pin edge,
with no clock gate or clock buffer among them. The demand is the through
traffic. The router's guides in the exit column (x 778 to 784 um, y 456
to 512 um) on r26, by the kind of net:

================================================  =====  ==============
Nets through the exit column                      r26    r25's core
================================================  =====  ==============
tie nets of pin registers, tie outside            106    74
nets driven by repair and hold buffers            112    109
other signal nets leaving the channel             36     23
scan nets leaving the channel                     20     13
clock nets leaving the channel                    5      7
nets inside the channel                           29     21
all                                               308    247
================================================  =====  ==============

Every register without a reset has RESET_B tied high through a tie cell of
its own (r8). Placement made those ties after the first global placement,
next to each load, and the timing-driven placement then moved them out of
the soft-blocked channel to the nearest free rows. For delay line 6 those
are the band's rows just above vector SRAM 2, about 130 um from the
registers as the placer measures, but up to 1,600 um as a wire must run
(east along the channel, north up the gap and back west along the band).
A few lines of the congestion report's nets show it:

.. code-block:: text

   net1334 tie at (35, 598)   pin_rdata[62] RESET_B at (17, 486)
   net1296 tie at (679, 621)  pin_rdata[28] RESET_B at (684, 467)
   net1353 tie at (832, 591)  pin_sample[21] RESET_B at (765, 471)

On r26, 863 of the 1,531 ties of pin registers stood more than 100 um from
their register, and 177 of the 179 ties of delay line 6's registers sat
outside the channel. At the exit column the horizontal layers carried 15 to
20 routes per gcell on Metal3 and 15 to 17 on Metal5, where the adjusted
capacity is about 14 and 15, and Metal1 was full above the register rows.

Why 1.0's core raised it
------------------------

The core at the spot is the same in every variant: the south block, the
west SRAM column, the rails, the straps and the blockages keep their
positions, because the south rows start at the core's south-west corner.
A larger core changes only how full the band is, and with it where the
placement puts what it moves out of the channels. We rebuilt r26's netlist
to global route in two smaller cores:

* The core that the 62% rule of the floorplan before r26 gives for this
  netlist, 2,080.8 by 2,914.4 um (61.97%). Its global route left 2 tracks
  on 2 Metal2 edges, and 5 edges after the repair, all at the north gap's
  edges under the descriptor and covariance SRAMs, as on r25 and r20, and
  nothing at delay line 6. This is most likely the core that r25 had. Run
  record r22 to r26 gives r25's core as 2,101.0 by 2,937.1 um, which the
  62% rule does not give for a netlist of 2.25 mm2 of cells.
* That stated core, 2,101.0 by 2,937.1 um (60.90%). It left 43 tracks on
  43 edges at the same spot as r26, tightest at (720.0, 460.8) to (748.8,
  489.6) um.

In r25's core 48 of delay line 6's ties stayed in the channel and 135 went
to the band. In 1.0's core the band had 1.4 points more room, 177 went, and
with them more of the scan and signal nets of the channel's cells. The exit
column's demand rose from 247 to 308 nets against a capacity of about 280
tracks. So 1.0's core did not create the overflow. It tipped a channel
exit that the tie nets had already filled to about 90% of its capacity.

The fix
-------

Placement now fixes each pin register's tie where the tie repair puts it,
beside the register, and legalizes it with the pin registers. This is a
separate block of about 20 lines in flow/place.tcl, right after the tie
repair.
A floorplan, grid or global-route setting could not reach the cause. The
grid is already out of the channel, a region adjustment can only take
capacity away, a global one would have hidden the excess by shrinking the
reserve for pin access everywhere, and the partial blockage of r3 spread
the solver. A taller channel would have moved the band and with it the
west and east pins.

After the change all 1,531 ties stand within 41 um of their register
(median 11 um), and none of delay line 6's is outside its channel. The exit
column carries 193 nets, 3 of them tie nets that leave the channel, with
9 to 12 routes per gcell on Metal3 and 8 to 12 on Metal5.

Overflow by layer at the first global route (the router's final congestion
table), the edges over after repair and the incremental route, and the
slack of global route after its repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Tracks on edges
     - After repair
     - Setup
     - Hold
   * - r20 (1.0)
     - 2,104.8 x 2,948.4
     - 0
     - 5
     - 0
     - 0
     - 0
     - 5 edges
     -
     - +0.27 ns
     - +0.08 ns
   * - r26
     - 2,104.8 x 2,948.4
     - 41
     - 1
     - 35
     - 0
     - 14
     - 91 on 81
     - 112 on 89
     - +0.262 ns
     - +0.088 ns
   * - r26 netlist, r25's core
     - 2,080.8 x 2,914.4
     - 0
     - 2
     - 0
     - 0
     - 0
     - 2 on 2
     - 5 on 5
     - +0.27 ns
     - +0.05 ns
   * - r26 netlist, stated core
     - 2,101.0 x 2,937.1
     - 16
     - 0
     - 17
     - 1
     - 9
     - 43 on 43
     - 65 on 61
     - +0.37 ns
     - +0.09 ns
   * - r26 with the ties fixed
     - 2,104.8 x 2,948.4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1 on 1
     - +0.296 ns
     - +0.085 ns

r20's row is from the run table. The r26 slacks and those with the ties fixed were read again
on the global-route databases to three places; the others are the two
places of the stage's log. The total global-route wire length fell from
14.74 to 13.67 m, and the tightest area of the die is now (1843.2, 1814.4)
to (1872.0, 1843.2) um at 114%. The one edge left after the repair is on
Metal2 at (792.0, 2181.6) um, 14 routes on 13 tracks, at the north gap's
west edge where r20's five edges were. The flow's global-route check reads
the first table and gives 0.

The ties fixed on r26's flow, routed
------------------------------------

That layout was routed and timed by the flow's timing stage, but not judged
by sign-off. The router left 0 violations, as on r26, and the route stage
read setup +0.08 ns and hold +0.02 ns (r26: +0.01 and +0.06 ns). The timing
stage reads:

======  ======  =====  ==========  ==============
Mode    Corner  Check  r26         ties fixed
======  ======  =====  ==========  ==============
func    slow    setup  +0.0573 ns  +0.1188 ns
func    fast    hold   +0.0609 ns  +0.0243 ns
shift   slow    hold   +0.1908 ns  +0.1233 ns
shift   fast    hold   +0.0609 ns  -0.0151 ns
======  ======  =====  ==========  ==============

The hold miss in shift at the fast corner is rst_n into the reset
synchronizer's first flop:

.. code-block:: text

   0.84    0.84   clock network delay (propagated)
   0.00    0.84 v input external delay
   0.05    0.90 v load_slew45375/X (sg13g2_buf_8)
   0.05    0.96 v load_slew45376/X (sg13g2_buf_8)
           0.96   data arrival time
   1.03    1.03   clock network delay (propagated)
  -0.02   slack (VIOLATED)

The flow takes every path from rst_n as false, since a free scan_mode opens
the synchronizer's bypass to every register, so no stage repairs this hold
path, while the shift constraints time it from the mean clock arrival with
no input delay. On r26 it passed by +0.114 ns by chance of placement. r27
puts a delay cell (``sg13g2_dlygate4sd3_1``) between rst_n's port buffer
and the synchronizer's first flop, placed right after the port buffers.

Spares and the scan-enable tree on top
--------------------------------------

r27 adds the spare clusters and the ``scan_en`` tree of the specification
(Floorplan, and Clocks, reset and scan) to the fixed ties. Each step was
judged at global route:

* Spares placed from end to end of every channel gave no overflow at the
  first global route, but the repair's incremental route left 33 gcell
  edges over capacity, again at delay line 6's exit (x 705 to 784 um), with
  a cluster at x 720 to 738 um. With the channel lines ending 100 um short
  of the gaps the same run left none, but 132 registers lay beyond 100 um of
  a cluster, most at the channel ends and one clock gate in the south gap.
  The lines now end 95 um short of the gaps, and the band's grid goes on
  into the gaps: no register is farther than 97.8 um.
* The tree, first built on the placed design, missed where the clock tree
  then moved the delay banks' command gates (350 um, behind an SRAM), and
  eight test enables saw 1.31 to 1.35 ns of transition once routed, which
  the scan-enable check found. The tree stage now follows the clock tree and
  sizes each buffer for 0.3 ns of transition at its loads.

The routed r27
--------------

================================  ===============  ===============
Figure                            r26              r27
================================  ===============  ===============
Overflow, first global route      91 on 81 edges   0
Edges over after repair           89               0
Setup, global route               +0.262 ns        +0.31 ns
Hold, global route                +0.088 ns        +0.09 ns
Setup, timing stage (func slow)   +0.0573 ns       +0.0679 ns
Hold, timing stage (fast)         +0.0609 ns       +0.0617 ns
scan_en stages, latest (slow)     54, 16.3 ns      7 to 11, 2.53 ns
Spare clusters, cells, area       none             270, 3,645, 1.55%
Farthest register from a spare    -                97.8 um
Router violations                 0                0
================================  ===============  ===============

Sign-off's routing check on the first routed r27 read one Metal1 spacing
fault at the Q pin of ``u_read_sequencer.proj_vector[200]`` (615.1, 1068.9
um), where the router had left three patches 25 nm apart and its own check
passed them. Routing that net again gave the same patches. The route stage
now moves that register one site east and routes its nets again, and the
patches are gone.
