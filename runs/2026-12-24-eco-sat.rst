.. -----------------------------------------------------------------------------
.. 2026-12-24-eco-sat.rst  Release 1.1, the SAT ECO on the 1.0 database
.. -----------------------------------------------------------------------------

===================================
Release 1.1 ECO, 2026-12-24
===================================

Release 1.1 adds the ``SAT`` register (interface specification, section 4.4)
as an ECO on the routed database of release 1.0 (commit ``c8efda4``, final DEF
sha256 ``e13e36a3...``). The patched RTL is synthesized with the 1.0 script,
and ``flow/eco_cones.py`` lists the cones to copy. The stages
``eco_1_patch``, ``eco_2_repair`` and ``eco_3_finish`` change the 1.0 database
(plan section 10.3).

1. Estimate
===========

The estimate below was written from the cone report of the patched netlist
before the first sign-off run of the ECO configuration. Trial runs of the
three stage scripts had been made while they were written, and their cell
counts informed the figures for fill and routing. The sign-off goals of the
ECO configuration are taken from this table.

The cone report gave 39 new registers and clock gates and 32 changed
registers (``u_regs.rsp_rdata[30:0]`` and ``u_regs.rsp_err``), with 852 cells to
copy. The read multiplexer of the response registers is most of it (298
``a22oi`` cells), since its whole cone is copied, and the clip logic of the
round and saturate unit repeats the four rounding increments.

=========================== ============= =====================================
Figure                      Estimate      Basis
=========================== ============= =====================================
Cells added                 at most 900   852 copied, 5 clock buffers, up to 4
                                          delay stages, up to 40 repair cells
Cells removed               about 480     The old cones of the 32 response
                                          registers, left without a load
Cells moved                 0             Every 1.0 cell is locked while the
                                          new cells are placed and repaired
Nets rerouted               at most 2,600 About 1,600 nets on new pins, and the
                                          neighbours that the router rips up
Fill displaced and added    about 2,500   Not counted by the frozen check
                            and 1,000
=========================== ============= =====================================
