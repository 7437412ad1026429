r28: the read-slot fix, the reset edge at the handshake ports and the gap mouths' Metal2
========================================================================================

r28 is the layout of release 1.3's RTL: the read sequencer loads an own
segment's vector while a short segment before it is read, and the
synchronizer's last stage gates ``s_axis_tready`` and ``m_axis_tvalid``.
The flow is release 1.2's, with two changes that this layout asked for.
Both steps ran at 8 threads on the commit that follows this record's
flow changes.

Reset edge
----------

On release 1.2 the reset edge reached both handshake ports only through the
clear arcs of their registers, which the timer leaves untimed. Timing those
arcs on r27's global route (``sta_preset_clear_arcs_enabled``) gave
-2.05 ns at ``m_axis_tvalid``, with the clear arriving 5.0 ns after the
clock edge and 0.70 ns from ``RESET_B`` to ``Q``. The same setting times
every one of the 3,961 clears into its fan-out, worst -4.37 ns and TNS
-5,965 ns, so it was not taken. The port gates make the edge an ordinary
path. In the routed netlist the two gates have a scan-mode multiplexer of
their own behind the synchronizer, apart from the clear tree's, so the edge
does not wait for that tree. From ``flow/reset_edge.tcl`` in the flow's timing of r28:

.. code-block:: text

   reset edge: func slow s_axis_tready max slack +1.563 ns, arrival 4.677 ns
   reset edge: func slow m_axis_tvalid max slack +0.644 ns, arrival 3.996 ns
   reset edge: func fast s_axis_tready min slack +0.594 ns, arrival 1.578 ns
   reset edge: func fast m_axis_tvalid min slack +0.445 ns, arrival 1.429 ns

Those four are from the layout with the reset gates alone. With the read
fix as well (r28 as recorded), the worst of the eight A-step paths is
+0.477 ns (slow, ``m_axis_tvalid``, setup), and +0.478 ns in the B-step. On
r27's routed layout all eight lines print FAIL, with no timed path.

Global route
------------

The reset gates alone moved the placement enough for the repair's routes
to leave two gcell edges one track over capacity, both where a middle gap
meets the band and the SRAM's obstruction covers part of the corner gcell:

.. code-block:: text

   comment: capacity:22 usage:23 congestion:1
   bbox = (799.2000, 568.8000) - (806.4000, 576.0000) on Layer -
   comment: capacity:13 usage:14 congestion:1
   bbox = (792.0000, 2181.6000) - (799.2000, 2188.8000) on Layer -

The first is above vector SRAM 2, the second under the descriptor SRAM, the
spot that r19 mended by taking Metal2 from 0.45 to 0.4. The nets through
them are repair buffers' nets, clock nets and SRAM pin nets leaving the
gaps. A full global route after the repair left the second edge. With
Metal2 at 0.35 in ``flow/grt.tcl`` the first global route and the repair's
routes left no edge over capacity, and detailed routing no violation.

Route stage
-----------

Release 1.2's route stage moved one read sequencer register a site east,
for a Metal1 spacing fault that sign-off's routing check found on r27
alone. On the new placement the move overlapped a neighbour and the stage
stopped (DPL-0033). The move is now a procedure in ``eco/move_cells.tcl``
that no stage sources, and sign-off's routing check passed r28 without it.

Figures
-------

====================================  ===================  ===================
figure                                r27 (release 1.2)    r28
====================================  ===================  ===================
cells after synthesis                 135,887              135,212
instances without fill (A-step)       178,162              175,496
global route overflow, after repair   0, 0                 0, 0
router violations                     0                    0
setup, flow's timing (func, slow)     +0.068 ns            +0.355 ns
hold, flow's timing (func, fast)      +0.062 ns            +0.048 ns
B-step ECO, added and resized         117                  111
B-step ECO, moved                     7                    12
B-step setup and hold, flow's timing  +0.048, +0.038 ns    +0.293, +0.031 ns
====================================  ===================  ===================

The record runs (``--only bench,size,placement,routing,power,ir,slack,
electrical,sdc,constrained,exceptions,goals,record --record``, and frozen
for the B-step) passed every check they ran. The A-step gave setup
+0.357 ns and hold +0.048 ns, 82.79 mW at the workload, and a drop of
0.36% on VDD and 0.41% on VSS.

Not run in these runs: DRC, LVS, antennas, equivalence and the function
checks, which the release run makes.
