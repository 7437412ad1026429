Metal-only change rehearsed on the B-step
=========================================

A late functional fix on a block whose base layers are taped out has to be
made in the metal and via layers alone, from spare cells that are already
placed. We rehearsed such a change on a trial B-step layout that has the
spare clusters in it, to prove the script and the sign-off configuration
that a real fix will use. The rehearsed layout is not a release view, and
nothing from it goes into ``views/``.

The trial was built from the flow with the spare clusters and the
scan-enable tree stage, before either was committed. Its B-step ECO ran
unchanged and changed 128 cells (84 added, 44 resized) of its 175,129.
We copied its routed database ``eco3.odb``, its final DEF, netlist and GDS,
and its synthesized netlist into a build folder of our own.

The change
----------

``make metal-eco`` runs ``eco/metal_only.tcl`` on ``build/bstep/eco3.odb``
and writes ``build/metal_eco``. The script picks its net by rule: the D input
of the register that drives ``u_detector.d_post[0]``, the low bit of the
detector's post-burst dilation, which loads from its staged copy at a
chirp's first position. It then takes the spare cluster nearest to that D
pin that still has two free inverters (input on the cluster's tie net,
output open), found by the instance names ``spare_<column>_<row>_inv_<n>``.
The two inverters go in front of the register as a buffer pair::

   _182498_/Y -> spare_03_11_inv_0/A
   spare_03_11_inv_0/Y -> spare_03_11_inv_1/A      (net metal_eco_inner)
   spare_03_11_inv_1/Y -> u_detector.d_post[0]$_DFFE_PP0P_/D   (net metal_eco_outer)

Only the four nets whose pins changed lose their wires and are routed
again, inside one incremental global route: the original D net
``_064526_``, which now ends at the first inverter, the two new nets, and
the tie net ``spare_03_11_lo_0``, which lost the two inverter inputs. The
router's own antenna cure is left out, because it can add cells, and
antennas are checked afterwards. Before the change the script records every
net's wire (its encoded segments, vias and patches) and every cell's
master, place, orientation and status. After routing it compares all of
them and fails the stage on any difference outside the changed nets. The
run took 22 to 29 s with 4 threads:

.. code-block:: text

   metal-eco: net _064526_ from _182498_/Y to u_detector.d_post\[0\]$_DFFE_PP0P_/D at (478.49, 1899.68) um, 2 loads
   metal-eco: spares spare_03_11_inv_0 and spare_03_11_inv_1 of cluster spare_03_11, 77.3 um from the load
   metal-eco: nets rerouted 4 (_064526_, spare_03_11_lo_0, metal_eco_inner, metal_eco_outer), cells changed 0, cells moved 0, other nets' wires unchanged 173723 of 173723
   metal-eco: router markers 0, antenna violations 0, touched nets without wire 0

A separate comparison of the two final DEFs agreed: all 392,159 components
equal, and 4 of 173,727 nets different, the four above. Two reruns of the
script gave the same DEF, netlist and GDS byte for byte.

The wire and cell comparison was seen to fail. With the router step wrapped
so that it also took the wire of one untouched net (``_030475_``), the stage
ended with ``metal-eco: FAIL 1 other nets changed their wires, such as
_030475_``, and with one cell moved by a site after routing, with
``metal-eco: FAIL cells changed: _182500_ moved``. Neither wrote a database.

The pair adds two inverter delays to a short path. Timed as the B-step ECO
times (its extraction at sign-off's RC, functional constraints of the
B-step), the register's D pin had:

====================  ==========  ============
                      B-step      after change
====================  ==========  ============
setup slack, slow     +2.960 ns   +2.745 ns
hold slack            +0.253 ns   +0.318 ns
====================  ==========  ============

Sign-off
--------

``signoff/dunkeld_im_metal.toml`` has the B-step's limits, modes and clock
uncertainties, and a ``[frozen]`` table that starts from the B-step's final
DEF and keeps ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and
``outline``. The checks that judge a metal-only change are ``frozen``,
``routing``, ``drc``, ``lvs`` and ``equiv`` (the final netlist against the
synthesized one). They ran with ``--only``, so none of these runs is a
sign-off of the layout. All five passed on ``build/metal_eco``:

.. code-block:: text

   signoff run signoff/dunkeld_im_metal.toml --only frozen,equiv -j 2 --out build/signoff_metal
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  frozen       5 of 5 items passed, 242 s

   signoff run signoff/dunkeld_im_metal.toml --only routing -j 2 --out build/signoff_metal_routing
   PASS  routing      6 of 6 items passed, 1614 s

   signoff run signoff/dunkeld_im_metal.toml --only drc -j 2 --out build/signoff_metal_drc
   PASS  drc          3 of 3 items passed, 2077 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

   signoff run signoff/dunkeld_im_metal.toml --only lvs -j 2 --out build/signoff_metal_lvs
   PASS  lvs          11 of 11 items passed, 1138 s

The frozen check counted ``nets_rerouted`` 4 and no cell added, removed,
resized or moved, and every item of ``base_layers``, ``clock_tree``,
``pins``, ``pin_order`` and ``outline`` read 0 changes. ``equiv`` proved
all 17,806 registers' next states and all 269 outputs equal to the
synthesized netlist, ``routing`` found 0 of 173,727 signal nets open and 0
violations, and ``lvs`` compared 392,159 instances and 176,499 nets.

The five checks were meant to run as one, but that run was ended by the
kernel's out-of-memory killer four times (after 6, 19, 25 and 53 minutes),
with other sign-off and DRC runs on the machine: its driver process held
about 11 GB once several checks ran side by side. Run alone, the groups
above peaked at 5.1, 7.4, 7.6 and 6.3 GB, and DRC and LVS ran one after the
other. They read the same files (the four runs' inputs are the final DEF,
netlist and GDS of ``build/metal_eco``, unchanged between them).

The failing run
---------------

``make metal-eco METAL_ECO_MOVE=1 METAL_ECO_DIR=build/metal_eco_move`` makes
the same change and also moves the ordinary cell nearest the D pin that has
a fill cell of two to four sites on its right: ``rebuffer35530``
(``sg13g2_buf_1``) and ``FILLER_500_991`` (``sg13g2_fill_4``) trade places,
so the buffer moves 1.92 um and the placement stays legal. The buffer's two
nets are routed again as well. In that run the router also shifted the wire
of one untouched net, ``u_detector.gen_channel[0].u_channel.envelope[12]``,
to make way. The script lists it and still writes that layout, since the
run exists to be rejected; in the metal-only run the same comparison would
have stopped the stage.

On ``build/metal_eco_move`` the frozen check fails on ``base_layers`` and
on nothing else, and the logic is still proved equal:

.. code-block:: text

   signoff run signoff/dunkeld_im_metal.toml -D layout=build/metal_eco_move/final --only frozen,equiv -j 2 --out build/signoff_metal_move
   PASS  equiv        6 of 6 items passed, 114 s
   FAIL  frozen       4 of 5 items passed, 207 s
   SIGNOFF FAIL dunkeld_im_metal (not signed off): 1 passed; failed: frozen; ...

The failing item in ``report.json``, whose figures give ``cells_moved`` 1 and
``nets_rerouted`` 7 (the six nets of the script and the shifted neighbour):

.. code-block:: text

   base_layers  fail  4 changes: FILLER_500_991 (sg13g2_fill_4 gone from 485.76 1901.34 R0),
                rebuffer35530 (sg13g2_buf_1 gone from 483.84 1901.34 R0),
                FILLER_500_991 (sg13g2_fill_4 new at 483.84 1901.34 R0),
                rebuffer35530 (sg13g2_buf_1 new at 485.76 1901.34 R0)

Routing, DRC and LVS were not run on the failing layout.

What failed or went unchecked
-----------------------------

- The five checks ran in four ``--only`` runs, not in one, as described
  above. No whole sign-off of the changed layout was run, so its slack,
  electrical limits, antennas (beyond the script's own ``check_antennas``)
  and IR drop were not judged by sign-off. The slack figures of the table
  are the project's own timing, not sign-off's.
- The kit's extra DRC rules and density were not run, as at a release.
- The trial B-step has one wiring loop, on net ``_030475_`` (Metal1 at
  1247.04, 1038.24 um), which the router's wiring check lists both before
  and after the change. The change does not touch that net, and sign-off's
  routing check passed with it.
- The spares and their tie nets are dont_touch, and odb refuses to connect
  or disconnect a pin of a dont_touch cell or net. The script lifts the flag on the two
  inverters and the tie net for the edit and sets it again afterwards.
- A cluster has only two inverters, and both inputs sit on the tie net
  ``lo_0`` with the flop's and the AND gate's inputs. One buffer pair uses
  up its cluster's inverters, so a fix that needs more goes to a farther
  cluster. The nearest one to this load was already 77.3 um away.

On release 1.2's B-step
-----------------------

The same script ran unchanged on release 1.2's B-step database (final DEF
9945d66e..., the release run's), in the main build folder, in 22 s:

.. code-block:: text

   metal-eco: spares spare_03_15_inv_0 and spare_03_15_inv_1 of cluster spare_03_15, 73.7 um from the load
   metal-eco: nets rerouted 4 (_064526_, spare_03_15_lo_0, metal_eco_inner, metal_eco_outer), cells changed 0, cells moved 0, other nets' wires unchanged 176579 of 176579
   metal-eco: router markers 0, antenna violations 0, touched nets without wire 0

Sign-off's frozen and equivalence checks on it passed (``signoff run
signoff/dunkeld_im_metal.toml -j 2 --only frozen,equiv --out
build/signoff_metal_rel``, 216 s): ``base_layers``, ``clock_tree``, ``pins``,
``pin_order`` and ``outline`` 0 changes each, ``nets_rerouted`` 4, and equiv
6 of 6. Routing, DRC and LVS were not run again on this layout, only on the
trial's above.

With ``METAL_ECO_MOVE=1`` the script moved ``rebuffer22735`` by 1.92 um into
a fill cell's place, and its own routing check then stopped the stage
(``metal-eco: FAIL routing not clean``, one antenna violation after the
reroute of the moved cell's nets), so no layout was written for sign-off's
frozen check. The failure of that check on a moved cell stands on the
trial's run above.
