.. -----------------------------------------------------------------------------
.. 2026-12-23-place.rst  First placement on the designed L
.. -----------------------------------------------------------------------------

=================================
First placement on the designed L
=================================

The first full netlist (RTL commit ``e8de44c``, eight lanes) was placed with
the flow of commit ``a93072f``: the L outline derived at 54%, the macros by
quarter, pins by edge, scan flops swapped in, the grid, timing-driven global
placement, scan stitching, repair and detailed placement. Timing is the
functional mode at the slow corner with ideal clocks, 5% derates and 0.218 ns
of setup uncertainty.

The first try placed each unit's registers in a region sized for the unit's
whole area. The lanes then packed into their region and the multiply paths
stretched across it. A second try sized the regions for the registers alone at
50% density and added setup repair. The figures are given in the table below.

=================================== ============ ============
Figure                              Unit regions Register
                                    by area      regions
=================================== ============ ============
Worst setup slack, ``clk``          -1.88 ns     +0.77 ns
Total negative slack                not kept     0
Worst setup slack, ``pclk``         not kept     +7.66 ns
Cells after repair                  not kept     41,487
Utilization of the L                53.9%        53.9%
=================================== ============ ============

Without regions the slack was +0.70 ns. The worst path of the second try is
the multiply stage of a lane.

.. code-block:: text

   u_lane[5].u_mac.coef_reg[0][3] -> u_lane[5].u_mac.product[30]   5.9 ns of logic, slack +0.77 ns

The density of the three quarters was 52.5% (south-west), 52.1% (north-west)
and 43.2% (south-east). The early sign-off run on the globally placed DEF
passed lock, constrained, sdc and exceptions in all three modes once the scan,
clock and reset ports had their own port entries.

The four scan chains came out at 2005, 2005, 2004 and 2004 flops. Chain 0
starts with the 80 registers on the APB clock tree and crosses to the core tree
through one lockup latch. The four-state reset check then showed ``scan_out``
unknown after a functional reset, because the chains ended on data registers
without reset. The tail rule of the stitching was extended to end every chain
on a register with a reset (commit ``0be2c77``), after which the check passed
on the placed netlist.
