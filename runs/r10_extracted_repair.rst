r10: repair on extracted wires, one tie cell for each load
==========================================================

Sign-off found r8 0.41 ns slower than the flow's own report after routing,
and 194 pins over the slew limit that the flow had not seen. We found that the
route stage's repair round read no wire at all. The router's extraction
reaches the timer only when it is run for timing (or written as SPEF and read
back), and without that every net of r8 timed with its pin loads alone:

.. code-block:: text

   Net net3241
    Wire capacitance: 0.00          (route stage, r8)
    Wire capacitance: 0.28          (same layout, extraction read by the timer)

So the repair after routing, and the "+0.14 ns" that the r8 record gives for
it, were on unloaded nets. The route stage now extracts for timing and repairs
in rounds that route and extract again, with setup kept 0.25 ns in hand and
slew 25% of its limit. Estimates before routing follow the same extraction
rules.

The slow pins were not on the reset tree. They hung from one ``sg13g2_tiehi``
that held ``RESET_B`` high on the 14,244 registers without a reset, through a
string of small buffers that the repairs had built across the die. A constant
net is not timed in the flow, so its slew was never seen. Each of these pins
now gets its own tie cell beside it (14,243 high, 2,006 low), which costs
about 118,000 um2 and raised placement utilization from 64% to 66%. The
scan-enable net, held at 0 by the functional constraints, is buffered by
electrical repair too, and port buffers are kept through the later repairs.

r9 was the new route stage alone on the r8 global route. r10 ran the flow
from placement.

==================================  =========  =========
Figure                              r8         r10
==================================  =========  =========
Setup, flow's routed report         +0.14 ns   +0.17 ns
Setup, sign-off, func slow          -0.27 ns   -0.02 ns
Endpoints missing setup             2          1
Hold, sign-off, worst corner        +0.03 ns   +0.07 ns
Pins over 1.2 ns, slow corner       194        17
Ports without a buffer              1          0
Overflow at global route            43         61
Router violations                   0          0
Insertion delay (own check)         3.20 ns    3.33 ns
==================================  =========  =========

The 17 slow pins left on r10 are scan-enable pins, whose net the flow still
could not time under case analysis. Sign-off's worst setup path on r10 was
0.19 ns slower than the flow's nominal extraction, which sets the margins of
the next runs. Insertion delay and overflow got worse and are taken up in the
r12 and r13 records.
