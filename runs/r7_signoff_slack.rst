r7: first sign-off slack and electrical check
=============================================

The routed r7 layout (final DEF and GDS of the flow) was run through the
sign-off's slack and electrical checks alone, with extracted parasitics at
every corner. It took 15 minutes.

Hold met at every corner, with +0.045 ns the worst (func, fast corner, from
scan_in[7]). Setup failed in the functional mode at the slow corner, on the
covariance read register that feeds the solver::

  fail setup/func/slow_1p08V_125C: -0.4121 ns (at least 0), u_cov_store.sol_rdata[21]$_DFF_P_/Q to u_solver.u_re[1][15]$_DFFE_PP_/D; 98 of 37135 endpoints miss, by 12.89 ns in all

The flow's own extraction had read -0.12 ns on other paths (MAC lane 5). The
sign-off extracts the slow corner at maximum RC, and the flow at the rules'
nominal values.

The electrical check failed on slew and on port buffers::

  fail slew/func/slow_1p08V_125C: 193 pins over; worst u_vector_queue.g_quarter[1].pin_addr[4]$_DFFE_PP_/RESET_B 2.474 ns (at most 1.2)
  fail port_buffers: 415 ports meet logic with no buffer or pad between: m_axis_tdata[0], m_axis_tdata[100], ...

The slow pins lie on the reset net, at the end of a chain of small buffers
and inverters that timing-driven placement left on it (rebuffer728 to
rebuffer785, an sg13g2_inv_1 driving the last three pins in the vector
channel). The flow's own slew check did not list them. No port had a buffer,
since the flow never ran buffer_ports.

Fix
---

For r8, placement puts a buffer on every switching port before its
electrical repair, and the route stage's repair round on extracted wires
repairs slew with 40% of the limit in hand and setup with 0.4 ns in hand.
The reset net still needs a proper buffer tree, which r8 does not build.

=========================  ==============
Sign-off figure (r7)       Value
=========================  ==============
Setup, func, slow          -0.412 ns
Setup TNS, func, slow      -12.89 ns
Setup, shift, slow         +16.9 ns
Hold, worst corner         +0.045 ns
Hold, func, slow           +0.105 ns
Slew misses, slow          193 pins
Ports without buffer       415
=========================  ==============
