r7 sign-off: first whole run on a routed layout
===============================================

The whole sign-off was run once, in both modes at the slow, typical and fast
corners, on a frozen copy of the r7 layout (routed, GDS merged) and its
synthesized netlist. It ran with 8 cores and about 13 GB of peak memory in
its main process, beside the flow.

Every check that had finished when this record was written passed except
two:

.. code-block:: text

   FAIL  electrical   14 of 19 items passed
         fail slew/func/slow_1p08V_125C: 193 pins over; worst
              u_vector_queue.g_quarter[1].pin_addr[4]/RESET_B 2.474 ns (at most 1.2)
         fail port_buffers: 415 ports meet logic with no buffer or pad between
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.4121 ns, u_cov_store.sol_rdata[21]
              to u_solver.u_re[1][15]; 98 of 37135 endpoints miss, by 12.89 ns in all

Passed: lock, design, bench, coverage, mutants, size, placement, structure,
grid, antenna, crossings, macros, equiv, parasitics, corners, power,
exceptions, constrained, clocks, sdc, gatesim, ir, routing and lvs. The DRC
deck was still running its extra rules when this record was written.

Causes and fixes
----------------

The slew misses all sit on the reset net, which placement repair drove
through a chain of about 45 small buffers and inverters down the vector
channel. The flow's own slew report did not show them, since it read the
estimate before extraction. r8 repairs slew after routing with 40% of the
limit in hand, but the reset net still needs a proper buffer tree.

The ports had no buffer because the flow never buffered them. r8 adds
port buffers before placement repair.

The setup miss is on the covariance read register, whose 64 bits fan out to
the solver's eight multipliers across the east of the band. The flow's own
timing of r7 read -0.12 ns on different paths, because it extracts with
nominal RC while sign-off reads maximum RC at the slow corner. A copy of the
read register near each multiplier pair, or repair against the slow
extraction, is the next step.

=====================  ===============  ===============
Figure                 flow (nominal)   sign-off
=====================  ===============  ===============
Setup WNS, slow        -0.12 ns         -0.41 ns
Setup TNS, slow        -0.58 ns         -12.89 ns
Hold, every corner     +0.04 ns         met
Slew over 1.2 ns       none reported    193 pins
=====================  ===============  ===============

Not checked in this run: the B-step targets (60 ps hold uncertainty,
0.8 ns transition), and r8, whose own slack and electrical run had not
finished.
