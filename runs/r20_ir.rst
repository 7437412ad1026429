r20 hand-off IR: the kit's resistances, the workload and scan shift
===================================================================

The hand-off views of release 1.0 gave a static drop of 7.99% (VDD) and
8.44% (VSS) at the timer's default activity (486 mW), where sign-off's IR
check gave 0.53% and 0.54% at the workload's 121.8 mW. Static drop scales
with current, so at equal power the two analyses of one grid differed by
about four times. All runs here are on r20's layouts as release 1.0 built
them (A-step final DEF ``0d81b5ab...``, B-step ``a31250dd...``), rebuilt
byte for byte in a clean build folder on 2026-12-23.

Cause
-----

The views' analysis read the routed database, and every layout stage loads
the platform's RC script after the database. Its ``set_layer_rc`` lines do
more than set the estimates: they write a sheet resistance into each
routing layer of the technology, and ``write_db`` keeps it. The flow's
``kit_via_resistance`` puts the cuts back to the kit's values, but not the
metals. The analysis now prints both values for every layer:

.. code-block:: text

   layer      type      database   analysed (technology LEF)
   Cont       CUT             22         22
   Metal1     ROUTING    1.36732      0.135
   Via1       CUT             20         20
   Metal2     ROUTING   0.507038      0.103
   Metal3     ROUTING   0.308658      0.103
   Metal4     ROUTING   0.126285      0.103
   Metal5     ROUTING    0.13681      0.103
   TopVia1    CUT              4          4
   TopMetal1  ROUTING      0.021      0.021
   TopVia2    CUT            2.2        2.2
   TopMetal2  ROUTING     0.0145     0.0145

Metal1 was ten times the kit's value and Metal2 five times. Metal1 weighs
most where its rails carry current over long spans, as in the channels
since the via stacks were thinned after r16, which fits the gap's growth
since then (r16 itself was not analysed again). Sign-off's IR check takes
the technology LEF's resistances whatever the database holds, so it was not
affected. Nor were the parasitics of the views and the timing stage, which
are extracted from the final DEF read with the technology LEF.

Fix
---

``flow/ir_grid.tcl`` sets every routing and cut layer to the technology
LEF's value before the analysis and writes the table above, and feeds each
rail with a source every 10 um along each of its 27 TopMetal1 pins. The
database's resistances are left as they are in the flow, so the layout of
1.0 does not change.

At the default activity on the A-step, one change at a time:

=============================================  ==========  ==========
analysis (486 mW)                              VDD         VSS
=============================================  ==========  ==========
database resistances, tool's default sources   7.99%       8.44%
kit resistances, tool's default sources        1.32%       1.44%
kit resistances, sources along the pins        1.32%       1.44%
=============================================  ==========  ==========

The resistances explain the whole difference. The sources along the pins
give the same result as the tool's default on this block, and they are kept
because they say what the parent provides.

Agreement with sign-off
-----------------------

``make ir-compare IR_RUN=...`` solves the same grid model with the power
of every instance taken from a sign-off run's power check, on that run's
database of the same DEF. Runs of ``signoff run ... --only power,ir`` on
both steps (``build/so_ir_a``, ``build/so_ir_b``) gave:

=======  ======  =====================  =====================
step     rail    sign-off's IR check    this flow's model
=======  ======  =====================  =====================
A-step   VDD     6.30 mV (0.525%)       6.30 mV (0.53%)
A-step   VSS     6.42 mV (0.535%)       6.42 mV (0.54%)
B-step   VDD     6.31 mV (0.526%)       6.31 mV (0.53%)
B-step   VSS     6.93 mV (0.578%)       6.93 mV (0.58%)
=======  ======  =====================  =====================

At equal power in each instance the two agree to the digits printed. The
default activity, scaled to 121.8 mW, would give only 0.33% and 0.36%,
because it spreads power over all logic: its worst VDD point lies at the
west end of a row at the top of the centre band, west of the first strap
pair (17.0, 2139.8), and its worst VSS point in the south channel of delay
line 7. The workload puts its power into the south channels, where sign-off
finds both worst points (684, 484 and 1550, 465).

One attempt was not used. The workload's pin activities from sign-off's run,
applied with ``set_power_activity`` in the place-and-route tool, gave
101.0 mW instead of 121.8 mW. Combinational, clock-tree and SRAM power
agreed within 0.3 mW, but flip-flop power came out at 40.3 mW against 61.0.
The cause was not found, so the comparison takes sign-off's instance power
instead.

Scan shift
----------

The scan check's testbench now dumps a VCD on request (``+vcd=FILE``) of the
last 300 cycles of its pseudo-random part, when every flop of every chain
holds random bits. ``make views`` runs it on the step's final netlist and
analyses the drop in the shift mode (25 MHz, ``scan_en`` high, so every
clock gate is open). The VCD sets the activity of every pin (609,231 on the
A-step, 609,495 on the B-step, none left unset).

=======  ==========  =========  ==============  =====  =====  ==========  ==========
step     total       flops      combinational   clock  SRAMs  VDD drop    VSS drop
=======  ==========  =========  ==============  =====  =====  ==========  ==========
A-step   62.4 mW     26.9 mW    23.7 mW         8.7    3.2    0.41%       0.46%
B-step   62.4 mW     26.8 mW    23.7 mW         8.7    3.2    0.41%       0.44%
=======  ==========  =========  ==============  =====  =====  ==========  ==========

Both worst points lie in the north channel beside the vector queue's SRAMs
(x about 1,540 to 1,575 um, y about 2,336 to 2,340 um).

Results
-------

Before and after on the A-step, as ``views/a_step/ir.txt`` gives them:

=================================  ==================  ==================
figure                             release 1.0         this change
=================================  ==================  ==================
default activity, 486 mW           7.99% / 8.44%       1.32% / 1.44%
workload, 121.8 mW                 not in ir.txt       0.53% / 0.54% (sign-off)
scan shift, 62.4 mW                not computed        0.41% / 0.46%
=================================  ==================  ==================

Every figure is within the specification's 2% per rail, the default
activity's included, so the integration notes need no grid change.

Not checked
-----------

The shift activity comes from a simulation without cell delays, so glitch
power is left out, and capture cycles are not modelled. Shift power and
drop were computed at the typical corner only. The drop at the default
activity was not computed between the two activities.
