The kit's extra DRC rules on release 1.2's layout
=================================================

A release of over 10,000 cells leaves the kit's extra DRC rules out, so the
release runs judge the main deck alone (590 rules). The extra rules were
run once on r27's final GDS, with a DRC-only configuration that turns them
on (``signoff/dunkeld_im_drc.toml``, patience 24), in the background beside
the other work:

.. code-block:: text

   signoff run signoff/dunkeld_im_drc.toml --only drc -D layout=build/frozen_r27_a --out build/signoff_drc_a

The layout was a copy of the A-step's final files (DEF
0fb8b86f981c7270f3dd9d614d94d71fcea7d6d18dd37f7441da7bcc277e828e, GDS
c2cfa508b86a4b60b0840f6b1d73a8fcf27a8e19fdbea8b33137f0da0cd321c1), the same
as release 1.2's.

A-step
------

PASS from 02:30 to 04:05 UTC on 2026-12-25 (5,688 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5683 s
   gds/wires   0 shapes of the database are missing from the GDS
   gds/cells   0 cells differ between the GDS and the database
   deck        ran 862 KLayout rules; markers in .../signoff_drc_a/drc
   note: density was not checked

The 272 extra rules ran in six parts, each on one core, beside the main
deck. No part left a marker:

=====  ===========================================================  =====  ========
part   rule groups                                                  rules  time (s)
=====  ===========================================================  =====  ========
0      front end: Act, Cnt, Gat, NW, pSD, TGO, Sal, resistors,      179    5,248
       MIM, bipolar devices, fills, seal and pad
1      latch-up LU.a                                                1      842
2      latch-up LU.d                                                1      1,807
3      latch-up LU.d1                                               1      1,786
4      latch-up LU.c and LU.c1                                      2      2,522
5      back end: Metal1 to Metal5, vias, slots and fills            88     1,027
=====  ===========================================================  =====  ========

B-step
------

Not run to the end. The same run on a copy of the B-step's final files
(DEF 9945d66ea3058c0d5baaa2681f3cbec272dc67e7d570e0a2de4c824f3b80c06c) was
started twice beside other runs and was stopped both times when the
machine's memory ran short (each run holds about 22 GB, mostly in the six
parts): at 02:58, with the A-step's run beside it, and at 04:24, by a
memory guard that kept release 1.2's run alive. It stays open, to be run
alone.

An earlier run on r26's GDS (release 1.1) was stopped after 50 minutes, with
parts 1 and 2 finished and clean.
