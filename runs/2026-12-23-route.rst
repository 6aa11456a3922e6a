.. -----------------------------------------------------------------------------
.. 2026-12-23-route.rst  First routed block and the whole sign-off
.. -----------------------------------------------------------------------------

============================================
First routed block and the whole sign-off
============================================

1. Layout
=========

The placed block of run place-2 was taken through the clock tree, routing and
finish stages (commit ``b311dc6``). The stage figures are given in the table
below, from the flow's own reports at the slow and fast corners.

=========================== ================= ================= ==============
Stage                       Setup slow (ns)   Hold fast (ns)    Other
=========================== ================= ================= ==============
Clock tree, before repair   -0.006            -0.199            Hold at slow
                                                                -0.501
Clock tree, after repair    +0.776            +0.094            1,893 tree
                                                                buffers, 13
                                                                levels
Global route, after repair  +0.778            +0.100            Overflow 13
                                                                tracks
Detailed route, extracted   +0.728            +0.064            0 violations
=========================== ================= ================= ==============

Three choices were decided by trials in this run.

* The tree builder got no buffer distance. At 160 um it built 27 levels and
  5,681 buffers, against 13 levels and 1,893 buffers without one.
* Global routing runs without layer adjustments. The adjustments of 0.65, 0.5
  and 0.15 overflowed by 2,750 tracks, and any cut of 0.1 or more still
  overflowed east of the leaf router and between the upper level banks. With
  none, about a quarter of the tracks are used and the overflow that remains
  lies at the output pins next to the notch.
* The grid joins the Metal1 rails to Metal5 core straps through Metal4 straps
  under each TopMetal1 strap. A direct Metal1 to Metal5 connection cannot be
  made, because both run east to west (PDN-0179), and Metal5 straps beside
  direct Metal1 to TopMetal1 stacks blocked those stacks.

The SRAM read paths kept 0.79 ns or more of setup slack after the tree, so
their clock pins were given no useful skew.

2. Sign-off
===========

The first whole sign-off (route-1) ran on an earlier layout and failed
``electrical`` on 84 ports that reached logic without a buffer. Port buffers
were added before the tree. The second (route-2) failed four checks, listed
below with their cause.

.. code-block:: text

   FAIL  structure    fail latch: scan_lockup_0_0
                      fail unread_input: apb_paddr[0], apb_paddr[1], apb_pwdata[31]
   FAIL  crossings    fail unlisted/func: 72 crossings with no [[crossing]] entry
   FAIL  rtl          fail registers: 1631 of 7943 registers' next states differ from the RTL
   N/A   record       runs/signoff.csv has no row

The lockup latch and the unread inputs are part of the design and were listed
with their reasons. The crossings are the held fields of the APB handshake,
which were listed as qualified by the synchronized request and acknowledge.
The ``rtl`` failure came from names: synthesis names the scheduler's array
registers by element and bit and names the read-ahead pointer after its own
register, so they matched nothing in the RTL as read. The equivalence check of
the placed netlist against the RTL proves these registers, so the scheduler
was listed under ``[[retimed]]``. The check then passed, with 232 product bits
of the lanes resting on 20,000 random cycles.

The third run (signoff-1, configuration of commit ``d0a8826``, layout of
commit ``b311dc6``) gave the verdict below and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  clocks       18 of 18 items passed
   PASS  electrical   28 of 28 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bude_chn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures of that run are given in the table below.

============================== =========================
Figure                         Value
============================== =========================
Setup slack                    +0.677 ns (func, slow)
Hold slack                     +0.081 ns (shift, fast)
Clock latency                  2.24 ns
Clock skew                     0.716 ns
Port register skew             0.319 ns
Clock pin slew                 67.6 ps (typical)
Placed cells                   46,627
Standard-cell area             879,079 um2
Utilization of the L           58.7%
Wire length                    3,284,667 um
Power on the workload          56.5 mW (typical)
Static IR drop                 0.11% (1.36 mV)
DRC markers                    0
============================== =========================

The worst paths of the functional mode at the slow corner, and the worst
hold paths at the fast corner, are listed below (slack in ns, start and end).

.. code-block:: text

   setup func slow   0.6771  u_rndsat.wr_pair              -> u_level_bank0.u_macro
   setup func slow   0.6885  u_sched.rd_back2_pair         -> u_rndsat.leaf_data[13]
   setup func slow   0.7095  u_sched.rd_back2_pair         -> u_window.g_bank[1].g_slot[11].value[13]
   setup func slow   0.7353  u_level_bank2.u_macro         -> u_level_bank2.rdata[15]
   hold  shift fast  0.0814  scan_in[0]                    -> u_apb.hold_addr[5]
   hold  shift fast  0.0828  u_router.g_entry[17].value[4] -> u_router.g_entry[22].value[4]

The worst setup path is a result write into a level bank, and the read of a
level bank lies 0.74 ns from the clock, so the SRAM interface binds the clock
ahead of the lanes.

The global router's congestion report names six cells over capacity, all at
the output pins on the south edge of the notch.

.. code-block:: text

   Horizontal congestion  capacity:4 usage:6  (1058.4, 691.2) - (1065.6, 698.4)
   Vertical congestion    capacity:0 usage:3  (1044.0, 684.0) - (1051.2, 691.2)

No congestion picture was drawn, because the picture tool reads the DEF, which
carries no global-route data.

A clean checkout of commit ``5c499e7`` was then built from the RTL with
``make signoff`` (run signoff-2). The DEF and the netlist came out
byte-identical to those of signoff-1, and the verdict was
``SIGNOFF PASS bude_chn: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, with the record check passing against ``runs/signoff.csv``. The scan
shift simulation, the four-state check on the final netlist, the power ratios
and the gated-flop share passed after it.

3. Not checked
==============

DRC ran the kit's main rules. Its extra rules were left out
(``[decks] extra_rules = false``), because they run on one core and take over
an hour at this area. A separate run of sign-off's DRC with the extra rules
on the same GDS, from a scratch copy of the configuration, wrote in its deck
log ``Number of DRC errors for maximum rule set: 0`` after 7,042 s, and the
check passed. Density was not checked. The IR drop was fed over every TopMetal1 strap, which
stands for the chip's TopMetal2 grid above; the drop of the chip's own grid is
not in this figure.
