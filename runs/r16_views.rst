r16: hand-off views of the A-step
=================================

We built the hand-off views of r16 with ``make views NUM_THREADS=4`` from its
routed database and its final DEF, netlist and GDS. The whole build took
226 s and at most 1.2 GB a session, and a second build from an empty folder gave the
same bytes in every file, the GDS, netlists and SPEF included.

Extraction
----------

We first tried the router's own extraction with the kit's rules. Compared
net by net with sign-off's nominal SPEF of r16, its capacitance was higher
on most nets, by far more than its 2% total suggests.
None of the router's extraction options moved these figures, so the views
take OpenRCX in OpenROAD on the final DEF instead, which is what sign-off
runs. Its nominal SPEF equals sign-off's after the date line, and the slow
and fast SPEF equal sign-off's too once their capacitance units are set to
1.12 and 0.88.

===============================  ====================  =========
Capacitance against sign-off     router's extraction   OpenRCX
===============================  ====================  =========
total                            +2.0%                 equal
median net                       +5.7%                 equal
90th percentile                  +15.8%                equal
99th percentile                  +26.9%                equal
resistance, median net           -0.6%                 equal
===============================  ====================  =========

Timing
------

Each mode and corner was timed in a session of its own on the SPEF of its
corner. The figures agree with the whole sign-off run on r16 to about a
picosecond:

========================================  ==========  ==========
Figure                                    views       sign-off
========================================  ==========  ==========
setup, func, slow                         +0.0732 ns  +0.0743 ns
hold, func, slow                          +0.2471 ns  +0.2472 ns
hold, func, typical                       +0.1438 ns  +0.1438 ns
hold, func, fast                          +0.0438 ns  +0.0433 ns
hold, shift, fast                         +0.0437 ns  +0.0433 ns
recovery, shift, slow                     +17.229 ns  +17.23 ns
worst slew, slow (rebuffer22886/A)        1.030 ns    1.03 ns
========================================  ==========  ==========

The timer reads the SRAMs' A_DOUT capacitance limit (6.4e-14 in a library
counted in pF) as zero and lists 859 such pins as misses, at 11.4 fF at
most. Sign-off reads 64 fF there. ``timing.txt`` lists these pins apart and
counts no other capacitance, slew or fanout miss at any corner.

The slow model's clock-to-output delay of ``m_axis_tdata[0]`` starts at
2.53 ns and the fast model's at 1.10 ns, so each model holds the delays of
its own corner. All three models read in OpenSTA with 572 pins each.

IR drop
-------

The flow has no workload activity, so the IR reports rest on the timer's
default activity. That gave 484 mW at the typical corner, against the
122 mW sign-off measured on the testbench workload, and a worst drop of
11.7 mV (0.97%) on VDD and 12.0 mV (1.00%) on VSS. A trial with a source
every 10 um along each TopMetal1 pin, close to sign-off's ideal pins, gave
the same worst drop as the tool's default sources.

Checks
------

``signoff run signoff/dunkeld_im.toml --only rebuilt`` passed with 9 of 9
items. With the abstract's height changed by 0.1 um, one Liberty delay
raised by 5% and one word changed in a comment of ``timing.txt``, it failed
on exactly those three files:

.. code-block:: text

   fail views/a_step/dunkeld_im.lef: differs from build/views/a_step/dunkeld_im.lef
   fail views/a_step/dunkeld_im_slow_1p08V_125C.lib: 1 entries differ from build/views/a_step/dunkeld_im_slow_1p08V_125C.lib: dunkeld_im/bus/m_axis_tdata[0]/timing/cell_rise/values (2.65477 against 2.52835)
   fail views/a_step/timing.txt: differs from build/views/a_step/timing.txt

The views' own guards each failed once on a bad input: the model's
constraints with the port drivers read in, a database paired with r15's
final netlist, an abstract with no TopMetal1 pin, an obstruction above
Metal5, a SPEF whose capacitance unit is not 1 PF, a report with a line it
cannot read, an IR report without its worst drop, a pin off the die's edge,
and a missing view for the sums.

Not done: the abstract and the models have not been read by a chip-level
flow, since there is none here, and no flat timing at a top was compared
with the models. The B-step views wait for the ECO's layout.
