r5 and r6: global route adjustments
===================================

r5 is r2 with the south delay channels back at 60 um. Setup and hold closed at
the clock tree and again at global route, and its global route ran with lower
layer adjustments: 0.5 on Metal2, 0.2 on Metal3 and 0.1 on Metal4 and Metal5
(the kit's own setting is 0.05 on every layer). Overflow fell from 570 to 96
gcell edges, but the same place stayed the tightest::

  tightest area (849.6, 2016.0) to (878.4, 2044.8) um, 122% of the routable tracks; 0.7% of the die above 100%

r6 rerouted the same clock tree database with 0.45 on Metal2, 0.15 on Metal3
and up to 100 congestion rounds. Overflow fell only to 78 edges, and the
tightest gcell stayed at 123%::

  Total          5039990       1574864           31.25%             3 /  5 / 78

So more capacity on the upper layers does not clear it. The spot lies in the
band 150 um under the north gap's west corner, where wires of the vector
queue's read data and of the solver turn out of the gap into a full
placement. A placement fix there is next: a soft blockage that keeps cells out
of the band right under the corner. The partial blockage of r3 and r4 is not
usable for it.

============================  =========  =========  =========
Figure                        r2         r5         r6
============================  =========  =========  =========
WNS at global route           +0.23 ns   +0.21 ns   +0.21 ns
Hold WNS at global route      +0.05 ns   +0.03 ns   +0.04 ns
Overflow (congestion table)   570        96         78
============================  =========  =========  =========
