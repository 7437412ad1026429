r12: a shallower clock tree and SRAM clocks hung within reach
=============================================================

r10's insertion delay was 3.33 ns against the 3.0 ns budget, and the two
routed runs before it gave 2.84 and 3.20 ns on much the same tree. Most of
the spread came from the step that hangs the SRAM clock pins on the tree
after it is built. That step guessed 0.3 ns/mm for the wire and had no limit
on distance, so it hung SRAM buffers on trunk buffers up to 3.1 mm away:

.. code-block:: text

   sram_clock_buffer_1 on clknet_3_1_0_clk driven by clkbuf_3_1_0_clk (sg13g2_buf_4), 3144 um away
   clkbuf_3_1_0_clk  sg13g2_buf_4  arrival 1.341 ns  slew 526 ps

Every branch under such a buffer came up to 0.9 ns late. The tree itself
had 13 to 15 levels. Its leaves aimed at a slew of 84 ps and held 4.3 sinks
on average against the limit of 8, because clusters were limited to 60 um.
Each trunk stage cost 0.15 to 0.25 ns, almost all of it in the cell.

The tree is now built with clusters of up to 120 um and a slew aim of 200 ps
at the slow corner, which is under 100 ps at the typical corner, within the
150 ps clock limit. Taps for the SRAMs are found by walking down from the
clock port through buffers only, so no SRAM hangs behind a clock gate. Only
taps within 900 um are taken, and the ten best guesses are timed in place,
each scored by its miss of the target plus four times the delay that the
extra load adds to the tap.

Trials of the tree alone on the r10 placement, latency on the tree stage's
estimate:

=======================================  ======  ========  ====================
Tree options                             Levels  Buffers   Latency (ns)
=======================================  ======  ========  ====================
clusters 60 um, library slew aim         13-15   5,310     2.59 / 2.64 / 2.69
clusters 120 um                          11      3,462     2.33 / 2.41 / 2.45
clusters 120 um, slew 0.15 ns            9-10    3,361     2.06 / 2.16 / 2.28
clusters 120 um, slew 0.2 ns             8-9     3,375     1.86 / 1.97 / 2.18
clusters 120 um, slew 0.25 ns            7-9     3,345     1.82 / 1.95 / 2.09
=======================================  ======  ========  ====================

Latency is given as min / mean / max. The 0.25 ns aim put 215 ps at the slow
corner on the detector's clock gate pin and was not taken.

================================  =========  =========
Figure                            r10        r12
================================  =========  =========
Tree levels                       13-15      8-10
Insertion delay (own check)       3.33 ns    2.12 ns
Hold cells (own check)            0.94%      0.36%
Setup, sign-off, func slow        -0.02 ns   met
Pins over 1.2 ns, slow corner     17         5
Overflow at global route          61         177
================================  =========  =========

r12 also freed ``scan_en`` in the flow's constraints, with its paths false,
so that the flow sees its slew. Timed at the core clock instead (r11), setup
repair strung it into a chain of 80 buffers and missed by 4.5 ns. r12's
stages kept setup margins of 0.2, 0.25 and 0.3 ns after the tree, at global
route and after routing, and the flow's last report was +0.35 ns.

Sign-off's slack, electrical and clocks checks on r12 left two misses: five
pins behind the ``scan_mode`` inverter over the slew limit, and one tree
buffer with 9 loads, on which two SRAM clock buffers had been hung. The
skew that the tree builder reports rose from 105 to 301 ps in the trials,
and the gated branches are balanced only roughly. Overflow rose too, and is
taken up in the r13 record.
