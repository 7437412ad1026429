r0: trial tree and global route without repair
===============================================

This is the first run of the flow at full size through global route, with the
60 um delay channels and the 40 um vector channel of the plan, the slow corner
alone, and no timing repair after the clock tree.

Setup was lost to long wires, not to logic. After the tree the worst path ran
from the half select of delay bank 3 to the delayed snapshot bus::

  u_delay_line.y_data[62]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.56   13.10   -3.53 (VIOLATED)

and at global route from the ingress to the pin registers of delay bank 2::

  u_delay_line.g_channel[2].u_bank.pin_sample[14]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.75   14.53   -4.79 (VIOLATED)

Both cross about 1 mm of the die through the chains of small buffers that
placement's electrical repair had left. Nothing resized or rebuffered them
after the tree.

Global route ended with 2,902 tracks of overflow on 1,752 gcell edges. The
worst edges lay in the 40 um channel under vector SRAM 1, at 43 to 45 wires
for 27 to 29 tracks::

  comment: capacity:27 usage:43 congestion:16
  bbox = (1375.2000, 2383.2000) - (1382.4000, 2390.4000) on Layer -

The channel carries the pin wires of both north vector SRAMs to the middle
gap, and the vector SRAM's own pins fill it.

Fix
---

For r1 the vector channel was widened to 100 um and the delay channels to
80 um, which takes 200 um from the centre band (still above the plan's
1,470 um). The fast corner was loaded beside the slow one, and the clock tree
stage got electrical, setup and hold repair after the port budgets were read
again with the tree built.

=============================  ==========  =========
Figure                         r0          r1
=============================  ==========  =========
WNS after the tree             -3.53 ns    +0.24 ns
WNS at global route            -4.79 ns    -0.22 ns
TNS at global route            -129.24 ns  -0.69 ns
Overflow (congestion table)    3,721       1,752
=============================  ==========  =========

Hold was read at the slow corner alone in r0, so its figure (-0.39 ns at
global route) does not compare with later runs.
