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

2. Run eco-1
============

Run eco-1 is ``signoff run signoff/bude_chn_sat.toml --record`` on the layout
built by ``make eco-layout eco-views`` from commit ``21bdf7f`` (a later commit
only copies the simulator include into the patched tree). The 1.0 database
that it starts from is the release-1 layout, final DEF sha256 ``e13e36a3...``,
which the 1.0 build left unchanged. The command's verdict was::

    PASS  frozen       7 of 7 items passed, 224 s
            note: placement: frozen.except allows 476 changes
            note: clock_tree: frozen.except allows 47 changes
    PASS  mutants      2 of 2 items passed, 637 s
            note: survivor 105 (control): chn_sched.sv:716: u_sched.hl_back2 is never reset
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bude_chn_sat: 30 passed; not applicable: rebuilt, levels, faults, record

The same tree passed ``signoff run signoff/bude_chn.toml`` (SIGNOFF PASS, 30
passed, record 18 of 18), so the 1.0 configuration still passes with its
shared part moved to ``signoff/bude_chn.common.toml``. ``make eco-checks`` then
passed: scan shift through chains of 2,014, 2,014, 2,014 and 2,013 registers,
power, 93.41% of 8,055 flops gated, the clock tree and the four-state reset
check.

The ``[frozen]`` figures against the estimate are given in the table below.

=========================== ============= =============
Figure                      Estimate      eco-1
=========================== ============= =============
Cells added                 at most 900   872
Cells removed               about 480     476
Cells resized               --            0
Cells moved                 0             0
Nets rerouted               at most 2,600 2,346
=========================== ============= =============

The worst paths before and after are given in the table below. The 1.0
paths are those of the 1.0 configuration's run on the same tree.

============ ============================================ ========= =========
Check        Path                                         1.0       eco-1
============ ============================================ ========= =========
Setup, slow  1.0: ``u_router.read_ptr[1]`` to             +0.329    +0.260
             ``m_axis_tdata[30]``. eco-1:
             ``u_regs.word_addr[0]`` to
             ``rsp_rdata[13]``, through the copied read
             multiplexer
Hold, fast   ``scan_in[0]`` to ``u_apb.hold_addr[5]``     +0.055    +0.056
             (shift)
============ ============================================ ========= =========

The power of the ECO layout (``make eco-checks``, typical corner) is given in
the table below.

=============== ========= ========= =========
Load            release-1 eco-1     Change
=============== ========= ========= =========
Idle            4.943 mW  4.965 mW  +0.022
Depth three     34.890 mW 34.993 mW +0.103
Full            53.863 mW 54.017 mW +0.154
Idle share      9.2%      9.2%
Depth share     64.8%     64.8%
=============== ========= ========= =========

3. Clock balance
================

The first trial left the six new ``u_rndsat`` flops 0.30 ns before the mean
arrival of the tree and the ``SAT`` flops 0.12 ns after it, so the skew at the
slow corner was 0.77 ns against a limit of 0.25 ns. The gated branches are now
measured after the patch (``eco_2_repair``). The ``u_rndsat`` branch got one
delay stage and the ``u_regs`` gate moved to an earlier net of the free tree.
A trial that allowed any leaf net put the gate on a leaf of another gate's
branch, which would have clocked ``SAT`` only when that gate opened. The search
now takes nets reached from ``clk`` through buffers alone. Skew on the ECO
layout is 0.179 ns at slow and 0.098 ns at fast, against 0.148 and 0.09 ns of
release-1, and within the limits.

4. Not done
===========

The release run of 1.1 (a clean checkout running
``make signoff SIGNOFF_FLAGS=--release`` and ``make eco-handoff``) was started
and stopped before it ended, so release 1.1 is not made. The ECO's hand-off
package was built once from the working tree (``make eco-handoff``, view check
PASS with 20 checks), not from a clean checkout. The datasheet's figures still
come from signoff-5. The DRC with the kit's extra rules was not run on the ECO
GDS.

Run release-2 later made the release run, the hand-off from a clean tree and
the datasheet update; its record is the one titled "Release 1.1".
