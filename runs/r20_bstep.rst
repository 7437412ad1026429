r20 B-step: the reliability ECO on the signed-off A-step layout
===============================================================

The B-step ECO (``make bstep``, method in the B-step record of r16) ran
unchanged on r20's routed database in a clean checkout of 5b4260d, at 8
threads, after the A-step had been rebuilt there byte for byte. It took
about four minutes.

Under the B-step constraints (60 ps of hold uncertainty, 0.8 ns transition)
r20 had 258 pins over 0.8 ns at the slow corner, hanging from 87 drivers,
none at the fast corner, and no hold end below 60 ps. Resizing in place
mended 35 drivers. 20 have no larger size in the kit and 32 no room in their
row, so their nets got 87 buffers; repair resized further cells on the way
(78 resized in all). One buffer made a scan hop 24 ps too fast at the fast
corner, and one delay cell in front of the register's scan input mended it.
Rounds 2 and 3 found nothing left to mend. The ECO report,
``build/bstep/eco_report.txt``:

.. code-block:: text

   bstep counts: A-step 183446 instances without fill
   bstep counts: 88 added, 78 resized, 166 together (0.09% of the A-step, limit 3%)
   bstep counts: 32 moved, 32 of them resized (0.02% of the A-step, limit 1%), 0 removed
   bstep counts: 624 of 184691 nets new or with other wires
   bstep before func slow: setup +0.025 ns, hold +0.229 ns, transition 0.913 ns against 0.80 ns at _194459_/D, 253 pins over their limit
   bstep before func fast: setup +1.672 ns, hold +0.032 ns, transition 0.588 ns, 0 pins over their limit
   bstep after func slow: setup +0.025 ns, hold +0.229 ns, transition 0.760 ns against 0.80 ns at rebuffer26379/A, 0 pins over their limit
   bstep after func fast: setup +1.672 ns, hold +0.032 ns, transition 0.588 ns, 0 pins over their limit
   bstep after shift slow: setup +17.811 ns, hold +0.229 ns, transition 0.760 ns, 0 pins over their limit
   bstep after shift fast: setup +21.422 ns, hold +0.032 ns, transition 0.588 ns, 0 pins over their limit

The report counts 253 pins before the ECO where its first round counted 258:
the report times both modes on the A-step layout as it stands, the round
its own working copy. The ECO's timing is the router's extraction at the
sign-off corners' RC, which reads setup about 60 ps slower than sign-off.
The hand-off views of the B-step, timed on OpenROAD's extraction as sign-off
extracts, read +0.0682 ns of setup (func, slow) and +0.0283 ns of hold
(fast, 60 ps of uncertainty).

The SRAM origin check passed on the B-step layout (14 SRAMs keep status,
origin and orientation).
