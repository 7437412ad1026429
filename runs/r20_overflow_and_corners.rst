r17 to r21: global-route overflow, and the flow timed at the sign-off corners
==============================================================================

These runs follow r16, the first layout with SIGNOFF PASS, on the frozen RTL
of a714145. They take on the overflow that r16 left at global route, make
the flow time the routed layout as sign-off does, and read the worst paths
and the clock by class. r20 is the configuration that the A-step rebuild
uses. r21 tried one more floorplan change and was not kept.

Overflow at its cause
---------------------

r16's global route left 188 overflowing gcell edges. Read by position, every
hot gcell but a few lay on a column of the core grid's TopMetal1 strap pairs,
whose via stacks from the Metal1 rails take tracks on every layer at every
rail. The capacity figures show it directly: a gcell on a column had 14
vertical tracks where its neighbours had 23, and 25 horizontal ones where its
neighbours had 36. Three places were hot:

- the west mouth of the north vector channel (x 770 to 785 um), where a
  strap pair stood 10 um from the gap's edge;
- the south channel under delay lines 6 and 7, at the pairs at x 704, 780,
  1,460, 1,611, 1,687 and 1,762 um;
- the north gap's mouth under the descriptor and covariance SRAMs, at the
  pairs at 855, 1,233 and 1,309 um and at the gap's edges.

The fixes went in one at a time, each judged at global route on the full
flow from the floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup at global route
   * - r16
     - (signed off)
     - 188
     - -0.13 ns
   * - r17
     - strap offset 67.5 um, every pair 34 um or more from the gap edges; stacks on every second pair in channels and gaps
     - 81
     - +0.33 ns
   * - r18
     - no stacks within 100 um of a gap edge
     - 51
     - +0.22 ns
   * - r19
     - in the channels none within 350 um; two cuts a level
     - 21
     - +0.23 ns
   * - r20
     - Metal2 keeps 0.4 of its tracks for pin access, not 0.45
     - 5
     - +0.27 ns
   * - r21
     - r20 and a hard placement blockage at the band's mouth edges
     - 9
     - +0.26 ns

Overflow by layer, from the router's final congestion table:

======  ======  ======  ======  ======  ======
Run     Metal1  Metal2  Metal3  Metal4  Metal5
======  ======  ======  ======  ======  ======
r16     62      57      31      8       30
r20     0       5       0       0       0
======  ======  ======  ======  ======  ======

A rail in a channel is now fed from both ends of a span of at most 605 um.
That is the price of the fix: sign-off's IR check on r20 (build/signoff_ir_r20)
read the worst static drop at the workload's power as 6.3 mV (0.53%) on VDD
and 6.4 mV (0.54%) on VSS, both in the south channel under delay lines 6 and
7 (at (684, 484) and (1,550, 465) um), against 1.4 mV (0.12%) on r16. The
limit is 2%. With the timer's default activity (486 mW,
four times the workload's power) the hand-off views' IR report reads 96 mV
at its worst point, in the north channel under delay line 2. The power grid check found every shape of VDD and VSS connected on
each run.

What is left on r20 are five Metal2 edges, one or two tracks over, all in the
row of gcells right under the descriptor and covariance SRAMs at the north
gap's edges (x 792 to 835 and 1,281 to 1,325 um, y 2,182 um). The wires from
the north channels come down the gap beside these two SRAMs and enter the
centre band there, so the demand is the gap's own traffic and no grid
column is near. A picture of r20's routed layout at the west mouth showed
the Metal2 wires packed along the gap's edge and the gap's middle far less
full. r21
kept repair buffers out of the band at those edges with a hard blockage: the
row's capacity rose from 22 to 24 tracks and its demand rose with it, and
the total came to 9, so the blockage was taken out again. Taking the
remaining edges out would need a wider gap beside these SRAMs, which the die
area goal leaves no room for. The detailed router clears them with no
violation. The item stays open in signoff/pending with its figure.

Congestion before and after: doc/figures/congestion_r16.png and
doc/figures/congestion.png.

The flow times what sign-off times
----------------------------------

Sign-off extracts the final layout once with the kit's nominal rules and the
kit's cut resistances, then scales the capacitance by 1.12 for the slow
corner (maximum RC) and 0.88 for the fast one (minimum RC). Up to r16 the
flow extracted with the nominal rules only, and the platform's RC script had
left the cuts at a tenth of the kit's resistance. On r16 the two differences
together were worth 0.31 ns of setup on the worst path (router's timer,
r16's routed database):

=================================================  ===========  ==========
Parasitics                                         Setup, slow  Hold, fast
=================================================  ===========  ==========
sign-off's own SPEF files                          +0.0732 ns   +0.0395 ns
router's extraction, nominal rules (the old flow)  +0.3172 ns   +0.0344 ns
router's extraction at 1.12 and 0.88, kit cuts     +0.0107 ns   +0.0408 ns
=================================================  ===========  ==========

Sign-off's run on r16 read +0.0743 and +0.0433, so the router's timer agrees
with it on the same parasitics. The route stage now repairs on the router's
extraction with rules whose capacitance is scaled for each corner (generated
into the build by flow/scale_rules.py) and with the kit's cut resistance:
setup and slew at maximum RC, then hold at minimum RC with no setup work,
then setup again if hold cells took it. The router's extraction reads about
2% more capacitance than sign-off's over all nets and 27% more at the 99th
percentile (hand-off views record r16), which makes its setup about 50 ps
slower than sign-off's. That is kept as the stage's margin. A new timing
stage (flow/timing.tcl) times each mode and corner in a session of its own,
on parasitics that OpenROAD extracts from the final DEF, scaled as sign-off
scales them. On r20, against sign-off's slack check of the same layout
(build/signoff_slack_r20):

======  ======  =====  ============  ===========  ===========
Mode    Corner  Check  Timing stage  Sign-off     Route stage
======  ======  =====  ============  ===========  ===========
func    slow    setup  +0.0678 ns    +0.0697 ns   +0.02 ns
func    slow    hold   +0.2446 ns    +0.2448 ns
func    fast    setup  +1.6719 ns    +1.6720 ns
func    fast    hold   +0.0489 ns    +0.0488 ns   +0.03 ns
shift   slow    setup  +17.8503 ns   +17.8510 ns
shift   slow    hold   +0.2447 ns    +0.2449 ns
shift   fast    hold   +0.0489 ns    +0.0488 ns
======  ======  =====  ============  ===========  ===========

The timing stage is within 2 ps everywhere. The route stage, on the
router's own extraction, is 50 ps below sign-off on setup and 19 ps on hold.

The worst paths by class
------------------------

The 20 worst setup endpoints of the core clock at the slow corner (timing
stage on r20, sorted by flow/path_classes.py):

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
     - Worst
     - Cause
   * - lanes
     - 11
     - +0.068 ns
     - the s tree that adds the lanes' terms (term to s_sum), and each lane's own products and accumulators, with long wires between lanes
   * - solver
     - 7
     - +0.102 ns
     - the normalizing shift after the best value (best_value to w_re) and the square-root bits (u_re to norm_bits)
   * - vector queue
     - 1
     - +0.149 ns
     - the load stage to the load register
   * - SRAM read
     - 1
     - +0.193 ns
     - delay line 2's read data to its pin register

Ports and the reset synchronizer's recovery paths come after them (+2.07 ns
and +2.10 ns). The 20 worst hold endpoints at the fast corner all end on a
scan data pin (SCD): 18 come from the previous flop of a chain and two from
scan inputs, from +0.049 ns. The worst is a pin register of delay line 6
fed by its neighbour in the pin row. These paths are short by nature, and
hold repair pads them to its margin. SRAM input hold (covariance A_DIN) is
the worst hold class after scan at the slow corner, at +0.246 ns.

SRAM clocks
-----------

Each SRAM's clock against the mean clock of its own pin registers (those on
its pins and one gate away), timing stage on r20:

===============  ==========  ==========
SRAM             Lead, slow  Lead, fast
===============  ==========  ==========
delay line 0     0.460 ns    0.182 ns
delay line 1     0.659 ns    0.252 ns
delay line 2     0.423 ns    0.162 ns
delay line 3     0.598 ns    0.255 ns
delay line 4     0.493 ns    0.239 ns
delay line 5     0.577 ns    0.305 ns
delay line 6     0.544 ns    0.230 ns
delay line 7     0.545 ns    0.220 ns
vector 0         0.836 ns    0.333 ns
vector 1         0.584 ns    0.226 ns
vector 2         0.569 ns    0.250 ns
vector 3         0.483 ns    0.280 ns
descriptor       0.858 ns    0.377 ns
covariance       0.603 ns    0.262 ns
===============  ==========  ==========

The clock tree hangs each SRAM on a buffer of its own, fed from an ungated
tree buffer within 900 um, or up to 1,800 um away through a repeater halfway
along the route (six SRAMs on r20). The 0.5 ns target is set at the slow
corner on the tree's estimates. On r20 every SRAM leads its registers by
0.42 ns or more at the slow corner, and by 0.16 ns or more at the fast one,
where the tree's delays are about 2.3 times shorter (mean register arrival
0.843 ns against 1.925 ns). The SRAM inputs need up to 1.05 ns of hold, so
the lead covers part of it and hold repair the rest.

Skew by branch
--------------

Register clock arrivals at the slow corner, by the clock gate above them
(timing stage on r20):

=================  =========  =========  ===========  ===============
Branch             Registers  Mean (ns)  Range (ns)   Against mean
=================  =========  =========  ===========  ===============
ungated            9,458      1.924      1.756-2.259  -0.001 ns
solver gate        2,100      1.985      1.929-2.083  +0.060 ns
lane accumulators  420-504    1.89-1.93  within 0.10  -0.034 to 0.000
lane drain copies  420-504    1.90-1.92  within 0.11  -0.026 to -0.005
detector floors    192        1.853      1.832-1.873  -0.072 ns
=================  =========  =========  ===========  ===============

The gated branches sit within 0.07 ns of the mean of all registers, and each
spreads by about 0.1 ns. The 0.5 ns of spread is in the ungated tree. The
solver's branch is 0.06 ns late, which gives the solver's own endpoints that much; its
launches into the lanes' operand registers are not among the 20 worst. At
the fast corner every branch is within 0.032 ns of the mean. The hold cells
that the tree's spread costs are counted by the hold-area check (the A-step
sign-off record).

What was not run
----------------

r17 to r19 and r21 were judged at global route only; r20 was routed and
checked with sign-off's slack and electrical checks, which passed (setup
+0.0697 ns, hold +0.0488 ns). r21's routed layout was not checked by
sign-off.
