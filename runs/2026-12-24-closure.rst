.. -----------------------------------------------------------------------------
.. 2026-12-24-closure.rst  Closure runs after the first sign-off
.. -----------------------------------------------------------------------------

==============================
Closure runs, 2026-12-24
==============================

The block had signed off in signoff-2 (commit ``5c499e7``). These runs replace
an exception, a stock clock tree, an overflow allowance and two weak tests
with fixes at their causes, add an ECO stage, and sign off again. The RTL is
unchanged from its freeze at ``e8de44c``.

1. Runs
=======

The runs of this record are listed in the table below. Runs on a clean
checkout rebuilt everything from the RTL with ``make signoff``. The others ran
the command on the working build of the commit named.

========== ============ ============================================ ===============================
Run        Commit       What ran                                     Verdict
========== ============ ============================================ ===============================
rtl-1      ``bddb6ca``  ``--only rtl`` without ``[[retimed]]``,      FAIL, 1,631 registers differ
                        old synthesis names
rtl-2      ``ea24560``  ``--only rtl`` without ``[[retimed]]``,      PASS
                        array bits named as the RTL reader names
                        them
signoff-3  ``fec2119``  ``make signoff``, clean checkout             FAIL on ``record`` alone (the
                                                                     figures of signoff-2 were
                                                                     still recorded); 28 passed
signoff-4  ``d34618b``  whole run, working build                     PASS, 29 passed
signoff-5  ``722d5a7``  whole run with ``--record``, working build   PASS, 29 passed, wrote
                        (later commits leave the layout unchanged)   ``runs/signoff.csv``
========== ============ ============================================ ===============================

2. Registers in the RTL check
=============================

signoff-2 listed ``u_sched.*`` and ``ra_head_sel`` under ``[[retimed]]``.
Synthesis had not moved these registers. It named the bits of the scheduler's
two-dimensional arrays by element (``u_sched.bank_node[1][4]``), where the
RTL reader of sign-off counts over the whole array (``u_sched.bank_node[9]``),
and the read-ahead head pointer took the name of its RTL register rather than
of the wire that the RTL reader keeps. Without the entry (rtl-1) the check
failed::

    FAIL  rtl          5 of 6 items passed, 109 s
          fail registers: 1631 of 7943 registers' next states differ from the RTL
          note: 76 registers of the RTL have no partner: ra_head_sel[7], u_sched.bank_node[4], ...

Synthesis now reads the RTL with array bits named as the RTL reader names
them (``read_rtl -arrays bits`` in ``tools/bude_chn_synth.tcl``), and the entry
is gone. The figures of the check are given in the table below.

=========================== =========================== ===========================
Item                        signoff-2 (with the entry)  signoff-5 (no entry)
=========================== =========================== ===========================
Registers, next state       7,782 of 8,014 proved       7,786 of 8,018 proved
Registers without partner   (listed as retimed)         0
Points on random runs       232 of 25,297               232 of 25,309
=========================== =========================== ===========================

The 232 points left to the random runs are the product registers of the eight
multipliers (``u_lane[*].u_mac.product``), whose next states the proof leaves
undecided. They are not retimed and need no entry.

3. Clock tree
=============

3.1 Cause
---------

signoff-2 reported 2.24 ns of insertion delay and 0.716 ns of skew, from a
tree of 13 levels and 1,893 buffers. The arrival at every register clock pin
of that layout was read at the slow corner by a trial script (not committed),
and grouped by unit and by clock gate. Most registers lay between 2.12 and
2.35 ns. The late ones were the leaf router's buffer entries
(``u_router.g_entry[*]``, 39 flops behind a gate each, up to 2.713 ns) and the
round and saturate unit's entries beside them (up to 2.555 ns). The router's
registers were held in a placement region that keeps every other cell out, so
the branches of their gates were driven by buffers outside the box, through
long wires and up to four levels of buffers of size 1 and 2 below each gate.

A trial of the tree stage alone on the placed layout then removed the regions
before the tree: the tree's own skew fell from 496 to 89 ps. Copies of the
clock gates, one for each group of nearby registers, were also tried. They
cut the insertion delay by 0.27 ns but added 760 gates and left more skew, and
were not kept.

3.2 Fix
-------

``flow/8_cts.tcl`` removes the unit regions before the tree, since the
registers are placed by then. The tree is built from ``sg13g2_buf_4`` to
``sg13g2_buf_16`` with a ``sg13g2_buf_16`` root at the pin, and the clock port
gets no separate port buffer. The plan's section 7.5 derives the tree and the
limits of ``scripts/clock_tree.tcl``, which ``make signoff`` runs on the final
layout at both corners.

With the regions removed but buffers of size 1 and 2 still allowed, the
tree changed with the layout: 9 levels and 1,800 buffers in signoff-3, 11
levels and 1,892 buffers in signoff-4 after the notch edge moved (section 6).
The buffer list fixed it at 8 levels.

3.3 Figures
-----------

The figures before and after are given in the table below. Insertion delay
and skew are sign-off's (``clock_latency_ns``, ``clock_skew_ns``). Idle power
is that of ``make power`` at the typical corner, standard cells only.

============================== ========== ========== ========== ==========
Figure                         signoff-2  signoff-3  signoff-4  signoff-5
============================== ========== ========== ========== ==========
Levels                         13         9          11         8
Clock buffers                  1,893      1,800      1,892      1,537
Insertion delay, slow (ns)     2.241      1.527      1.756      1.545
Skew (ns)                      0.716      0.134      0.192      0.144
Port register skew (ns)        0.319      0.045      0.100      0.049
Setup slack, slow (ns)         +0.677     +0.397     +0.488     +0.329
Hold slack, fast (ns)          +0.081     +0.052     +0.040     +0.055
Clock power, workload (mW)     11.52      10.99      12.80      12.62
Idle power, typical (mW)       4.83       --         4.76       4.94
============================== ========== ========== ========== ==========

The idle power of signoff-2 was computed on the parasitics of the flow's own
extraction rules, and the later figures on the kit's (section 5), so the two
are not strictly comparable. The tree of signoff-5 has 19% fewer buffers than
signoff-2's, but of larger sizes, and its clock power is 1.1 mW higher. The
setup slack fell from +0.677 to +0.329 ns with the new tree. The worst paths
of signoff-5 are::

    setup/func/slow_1p08V_125C   0.3287 ns, u_router.read_ptr[1]$_DFF_PP0_/Q to u_router.m_axis_tdata[30]$_DFF_PP0_/D
    hold/shift/fast_1p32V_m40C   0.054631 ns, scan_in[0] to u_apb.hold_addr[5]$_DFFE_PP_/SCD
    hold/func/fast_1p32V_m40C    0.068149 ns, u_window.g_bank[0].g_slot[4].value[29]$_DFF_P_/Q to u_state_bank0.u_macro/A_DIN[29]

``make clock-tree`` on the final layout of signoff-5 wrote the figures below.
They include the driver on the clock pin and the 5% OCV derate, as the
constraints set them.

===== ====== ====== ========== ========== ========== ========== ======
Clock Corner Sinks  Min (ns)   Mean (ns)  Max (ns)   Skew (ns)  Limit
===== ====== ====== ========== ========== ========== ========== ======
clk   slow   7,944  1.580      1.657      1.729      0.148      0.25
pclk  slow   81     0.909      0.929      0.950      0.041      0.15
clk   fast   7,944  0.663      0.696      0.732      0.069      0.12
pclk  fast   81     0.381      0.388      0.396      0.015      0.08
===== ====== ====== ========== ========== ========== ========== ======

``make clock-tree-bad`` moves one register's clock pin onto the clock root in
a copy of the final DEF. The check then failed as required::

    clk slow: 7944 sinks, insertion 0.107 to 1.721 ns (mean 1.641), skew 1.614 ns (limit 0.25), ...
    FAIL clock tree: 1 clocks over their skew or insertion limit at slow

4. Global route overflow
========================

signoff-2 routed globally with 13 tracks of overflow in six gcells at the
output pins on the notch's south edge, and the congestion check let overflow
pass within 8 um of the notch. The gcells are 7.2 um squares counted from the
die origin, and the notch's south edge (y = 691.74 um) lies 0.54 um above the
gcell line at 691.2 um. The router counts a pin in the gcell of its middle,
and the 1 um pins' middles (691.24 um) fell into the gcells above the line,
which the notch almost fills: their vertical capacity was 0 and their
horizontal capacity 4.

The pins on the notch's south edge now reach down past the gcell line
(1.54 um), so they count in the open gcells below it. The allowance is gone:
the flow fails on any overflow, read from the router's printed summary, since
it writes its report file only where there is overflow. Both global routes of
signoff-5 ended as below::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          477020         77210           16.19%             0 /  0 /  0
    Metal3          569433        147990           25.99%             0 /  0 /  0
    Metal4          546463        114999           21.04%             0 /  0 /  0
    Metal5          574336        136013           23.68%             0 /  0 /  0
    TopMetal1          57013          4831            8.47%             0 /  0 /  0
    Total          2224265        481043           21.63%             0 /  0 /  0
    Global route overflow: 0

The check was run once on a summary with 13 tracks of overflow, and once on
text without a summary (``tclsh`` sourcing ``flow/checks.tcl``). It failed on
both::

    FLOW-FAIL global route overflows by 13 tracks, the first gcell at unknown
    FLOW-FAIL global route printed no congestion summary

5. ECO stage
============

``flow/10_eco.tcl`` reads the routed database and the SPEF of the slow and fast
corners, written by the routing stage with the kit's extraction rules and
sign-off's cut resistances (capacitance 12% up at slow and down at fast). It
repairs slew, capacitance and fanout, then setup to 0.1 ns and hold to 0.05 ns
of slack, rebuilds the wires of every net whose pins changed or moved with
incremental global routing, antenna repair and detailed routing, and fails on
any router violation. It writes ``reports/eco.rpt`` with the cells added,
removed, resized and moved, and the database that fill, GDS, views and
sign-off read.

In signoff-3 the stage repaired a real miss, with the figures in the table
below.

================================ ========== ==========
Figure                           Before     After
================================ ========== ==========
Setup slack, slow (ns)           +0.058     +0.267
Hold slack, fast (ns)            +0.033     +0.087
Cells added                      --         380 (379 hold buffers, 1 diode)
Cells resized                    --         34
Cells moved                      --         2
Nets routed again                --         810
Router violations                --         0
================================ ========== ==========

In signoff-5 it met a setup miss of -0.050 ns at the slow corner on its own
extraction and resized one cell, which raised that slack to +0.173 ns. Hold
at the fast corner stayed at +0.055 ns. Sign-off then read +0.329 ns of setup
slack, so the stage's extraction is the more pessimistic of the two.

6. Notch edge
=============

The view check found shapes of Metal2 to Metal5 and Via2 to Via4 up to 0.145
um inside the notch, at the output pins: the notch obstruction began 0.5 um
inside the notch, and the router's wire ends and via enclosures at the pins
used that gap. An obstruction at the edge itself left 41 shorts between the
pins and the obstruction, and one 5 nm past it 41 spacing faults. The
obstruction now starts one minimum spacing of each layer past the edge, so
the pins end on the edge and no shape can cross it. The abstract's
obstructions are cut to the two rectangles of the L, and TopMetal2 carries
none. ``make check-views`` passed on signoff-5, with ``notch/gds`` and
``notch/lef`` among its 19 checks.

7. Mutants
==========

signoff-2 left two control mutants alive. The testbench now fails the
throughput run on any steady block of the full tree that takes more than the
plan's 1,009 cycles between consecutive ``m_axis_tlast`` transfers. Mutant 98
(``u_sched.switch_bank`` stuck at 0) makes each block take 1,017 cycles and is
caught. The real RTL takes exactly 1,009, so the check has no margin; the
plan's figure comes from this run.

Mutant 106 (``u_sched.hl_back2`` never reset) was shown unobservable at the
ports, and keeps its place among the survivors. While the core reset is low,
``hl_back1`` is held at 0 and no block starts, so the first ``clk`` edge in any
reset loads ``hl_back2`` with 0. The reset synchronizer holds the core in
reset for at least two edges, and the 80 ns minimum reset in test mode spans
more than two, so from the first cycle after every reset the mutant matches
the design. Only between the reset's fall and the next edge can it differ, and
reset holds everything that it feeds. A probe that hashed every output port
of all 12 runs from three start states found the mutant's traces identical to
the design's in all 36, and ``hl_back2`` was 0 at all 135 reset releases. A
test-mode reset with ``clk`` stopped was not tried.

The mutant check of signoff-5 caught 30 of 30 over all modules and 19 of 20
in control logic.

8. Not checked
==============

DRC in these runs ran the kit's main rules. The extra rules run apart, with
``make drc-extra`` on the same GDS, and the README gives their verdict. Density was not checked. Scan capture is timed but not simulated,
and no test patterns were generated. The IR drop is fed over every TopMetal1
strap.
