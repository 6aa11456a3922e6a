.. -----------------------------------------------------------------------------
.. 2026-12-25-release-1.3.rst  Release 1.3, the 160 MHz grade of release 1.2
.. -----------------------------------------------------------------------------

==============================
Release 1.3, 2026-12-25
==============================

Release 1.3 is a speed grade of release 1.2: the same function, outline and
pins, with the core clock at 6.25 ns (160 MHz) instead of 7.27 ns, so that
one beam carries about 40.6 MS/s instead of 34.9. It is a new layout of the
1.2 netlist, built by the stages of release 1.0 with the settings of
``flow/f160.tcl`` and the functional SDC ``constraints/bude_chn_f160_func.sdc``,
and signed off by ``signoff/bude_chn_f160.toml`` against the outline, pins
and pin order of the 1.2 final DEF. The one change to the layout is a clock
schedule: each SRAM takes its clock one tree level ahead of the registers
(plan section 12.3). No RTL changed, so no patch was written and no review
was needed.

Unless a figure names another run, it comes from run f160-4 at commit
``5d3c9cd`` (``make f160-layout``, ``make f160-checks``,
``make f160-handoff`` and ``signoff run signoff/bude_chn_f160.toml --record``).
Its final DEF has the sha256 ``e5c0741a...`` (section 10).

1. Targets and results
======================

=============================== ===================== ===================
Figure                          Target                Release 1.3 (f160-4)
=============================== ===================== ===================
Period of ``clk`` (sign-off)    <= 6.25 ns            6.25 ns
Setup slack, slow, 5% OCV,      >= 0                  +0.264 ns
uncertainty 0.218 ns
Hold slack, fast, every mode,   >= 0                  +0.044 ns (shift)
50 ps
Throughput, full tree           <= 3.98 cycles a      3.941 (40.6 MS/s)
                                sample
Sign-off ``power_mw``           <= 56.34 mW           54.06 mW
Full load, typical,             <= 49.16 mW           47.432 mW
``make power``
Idle and depth-three shares     <= 18%, <= 70%        10.8%, 65.5%
Flops behind clock gates        >= 90%                93.41% of 8,055
Clock tree, clock-pin slew,     met                   met (sections 5, 9)
IR, layers, DRC, LVS, antennas
=============================== ===================== ===================

Energy per sample rose 0.75% over release 1.2 by sign-off's measure
(54.06 mW at 160 MHz against 46.11 mW at 137.5 MHz), against the 5% that
the power target allows.

2. Study: the 1.2 netlist at 6.25 ns
====================================

Run f160-0 laid out the netlist of release 1.2, unchanged, at 6.25 ns with
the settings of release 1.2, before any change was made. The flow's tree
stage saves its database before timing repair (``8_1_tree.odb``), and
``scripts/slack_classes.tcl`` wrote every setup endpoint within 0.3 ns of
failing at the slow corner, with placement parasitics, which
``scripts/slack_classes.py`` sorted into classes by the names of its ends.
The classes are given in the table below; a count is of endpoints below
0.3 ns, the worst slack in ns.

=============== ============ ========== ============= ========== ===================
Class           Placement               Tree, before repair      After the tree's
                                                                 repair
--------------- ----------------------- ------------------------ -------------------
\               Count        Worst      Count         Worst      Worst
=============== ============ ========== ============= ========== ===================
SRAM read       240          +0.132     256           +0.111     +0.158 (253)
SRAM write      0            --         0             --         +0.307 (0)
Lane multiply   44           +0.171     92            +0.029     +0.232 (22)
and accumulate
Tap window and  0            --         6             +0.221     +0.266 (1)
pre-add
Scheduler       41           -0.232     55            -0.418     above 0.3 ns
Round and       4            +0.146     12            +0.021     above 0.3 ns
saturate
Ports           0            --         3             +0.162     above 0.3 ns
Leaf router     1            -0.321     1             -0.579     above 0.3 ns
=============== ============ ========== ============= ========== ===================

Before repair on the tree, 33 endpoints failed, with a total of -3.838 ns:
32 in the scheduler and one in the leaf router. The flow's repair met all of
them (+0.158 ns at the slow corner, placement parasitics), and sign-off's
own run of the slack, clocks, electrical, sdc and power checks on the
finished layout gave setup +0.165 ns, hold +0.051 ns and ``power_mw``
54.01 mW. The causes, read from the worst path of each class:

- Scheduler: ``u_sched.act_bank`` to ``u_sched.ld_addr0[7]``, 23 cells, with
  an ``a22oi_1`` driving 75 fF in 0.80 ns. The netlist was built for
  7.27 ns, with weak gates on long wires; sizing and buffering mend it.
- Leaf router: ``u_router.read_ptr[3]`` to ``u_router.m_axis_tdata[18]``, the
  output read multiplexer, with an ``a22oi_1`` and a ``nor3_1`` each driving
  75 fF in 1.1 to 1.3 ns. The same cause and cure.
- Lane multiply: ``coef_reg`` to ``product``, 29 cells of 0.07 to 0.31 ns
  each, 5.1 ns of logic. Logic depth; it kept 0.03 ns unrepaired.
- Round and saturate: ``read_ptr`` to the sums, a read multiplexer and the
  adder; 3.8 ns of logic.
- SRAM read: the macro's access (section 3). No repair raises it.
- SRAM write: ``u_rndsat.wr_pair`` to ``u_level_bank1.u_macro/A_DIN[30]``,
  weak gates on long wires, with 0.52 ns to spare against the macro's
  negative setup.

3. SRAM budget
==============

The worst read and write path of each SRAM on the tree before repair, at the
slow corner with the 5% derate, is given in the table below for run f160-0
(balanced tree) and run f160-4 (scheduled), in ns. The read is launched at
the macro's clock pin; "Register" is the capture register's setup and the
uncertainty, less the pessimism removed; "Skew" is the capture register's
clock arrival less the macro's.

=============== ======= ====== ======== ====== ========= ========== ==========
SRAM            Access  Wire   Register Skew   Read      Read       Write
                                               f160-0    f160-4     f160-0
=============== ======= ====== ======== ====== ========= ========== ==========
u_level_bank0   5.440   0.154  0.621    +0.079 +0.113    +0.235     +0.527
u_level_bank1   5.475   0.000  0.629    +0.011 +0.156    +0.249     +0.516
u_level_bank2   5.439   0.114  0.620    +0.050 +0.126    +0.252     +1.730
u_level_bank3   5.489   0.000  0.633    +0.019 +0.147    +0.248     +1.482
u_state_bank0   5.455   0.118  0.633    +0.075 +0.119    +0.249     +0.735
u_state_bank1   5.462   0.127  0.632    +0.081 +0.111    +0.237     +0.917
=============== ======= ====== ======== ====== ========= ========== ==========

The worst write path of each SRAM on the balanced tree of run f160-0,
before repair, is given in the table below, in ns. "Path" runs from the
launching register's clock pin through its clock-to-output and the logic to
the macro's pin; "Macro end" is the macro's input setup and the uncertainty,
less the pessimism removed, which is negative where the Liberty's setup is.

=============== ======== ======= ======= ========== ======
SRAM            Launch   Path    Macro   Macro end  Slack
                clock            clock
=============== ======== ======= ======= ========== ======
u_level_bank0   1.652    5.916   1.559   -0.286     +0.527
u_level_bank1   1.652    6.001   1.597   -0.322     +0.516
u_level_bank2   1.604    4.735   1.591   -0.228     +1.730
u_level_bank3   1.604    5.027   1.603   -0.260     +1.482
u_state_bank0   1.588    5.891   1.538   -0.425     +0.735
u_state_bank1   1.588    5.741   1.530   -0.466     +0.917
=============== ======== ======= ======= ========== ======

The access, 5.44 to 5.49 ns, is the SRAMs' clock-to-output of about 5.2 ns
with the 5% derate, and takes 87% of the period. The read data register is
a scan flop whose setup through its scan multiplexer is about 0.38 ns, and
with the 0.218 ns of uncertainty the register end takes 0.62 to 0.63 ns.
That leaves 0.12 to 0.19 ns for the wire and the skew on any tree. On the
scheduled tree the macros clock 0.14 to 0.22 ns ahead of their capture
registers, and each read gained 0.09 to 0.13 ns before repair.

4. Fixes and attempts
=====================

Each idea was judged at the tree, with the slack by class, and the layouts
that went on were judged by the three power loads. The runs are given in
the table below. Runs f160-t1 and f160-t2 used a temporary copy of the tree
stage with the schedule and are not kept; the schedule itself was then
written into the stage.

========= ============================================ ====================================
Run       What changed                                 Result
========= ============================================ ====================================
f160-0    1.2 netlist at 6.25 ns, 1.2 settings         tree before repair -0.579 ns (33
                                                       failing); after repair +0.158 ns;
                                                       sign-off +0.165 ns, 54.01 mW
f160-1    netlist synthesized for 6.25 ns              tree before repair -0.435 ns (9
                                                       failing, from ``s_axis_tvalid`` to
                                                       skid clock gates); after repair
                                                       +0.168 ns, 207 endpoints below 0.3 ns
f160-t1   f160-1 with the SRAM schedule, tree only     after repair +0.247 ns; 10 endpoints
                                                       below 0.3 ns
f160-t2   f160-t1 with a skew bound of 0.10 ns         after repair +0.212 ns, tree 0.08 ns
                                                       longer
f160-2    f160-1 with the schedule, whole layout       sign-off setup +0.138 ns, hold
                                                       +0.042 ns, 54.90 mW; full load
                                                       48.471 mW; register skew 0.304 ns
                                                       (limit 0.25), failed
f160-3    f160-2 with a skew bound of 0.10 ns          skew 0.182 ns; full load 49.100 mW,
                                                       0.06 mW under the target
f160-4    1.2 netlist with the schedule, 1.2 tree aim  SIGNOFF PASS, setup +0.264 ns,
                                                       54.06 mW; full load 47.432 mW; skew
                                                       0.183 ns
========= ============================================ ====================================

The estimate and the measured gain of each change are given below.

- SRAM clock schedule. Estimate: one leaf stage of the tree, 0.15 to
  0.2 ns, on every read, taken from write paths with 0.52 ns and more.
  Measured: the SRAM read class after the tree's repair went from +0.168 to
  +0.247 ns (f160-1 to f160-t1) and from +0.158 to +0.244 ns (f160-0 to
  f160-4), and at sign-off from +0.165 to +0.264 ns (f160-0 to f160-4). The
  worst write path at sign-off went from +0.296 to +0.544 ns, as the repair
  now met it with room. Kept.
- Synthesis for 6.25 ns. Estimate: synthesis reported the 6.25 ns clock met
  by its own layout estimate, with 0.12 ns to spare, where the 1.2 netlist
  is built for 7.27 ns. Measured: on the tree before repair -0.435 against
  -0.579 ns, after repair +0.168 against +0.158 ns, and at full load
  48.471 mW (f160-2) against 47.432 mW (f160-4), +1.04 mW. Its logic drew
  11.02 against 9.77 mW and its repair buffers 4.85 against 6.28 mW.
  Dropped: the repair of the 1.2 netlist costs less power than a netlist
  that is faster everywhere.
- Tree skew bound of 0.10 ns. Estimate: none; tried because run f160-2
  broke the register skew limit (0.304 ns, from gated branches of the tap
  window at 1.80 ns against others at 1.50 ns). Measured: skew 0.182 ns,
  but 0.63 mW more at full load (f160-3) and 0.035 ns less slack after
  repair at the tree (f160-t2). With the 1.2 netlist the 1.2 aim gave
  0.183 ns (f160-4). Dropped.

The study's other classes (scheduler, leaf router, multiply, round and
saturate) needed no change of their own: the flow's repair at the tree and
the ECO stage met them, and they keep 0.32 ns and more at sign-off. No RTL
change was needed, and no multicycle or false path was added.

5. Worst path by class, before and after
========================================

The worst setup slack of each class at sign-off, slow corner, is given in
the table below for run f160-0 (the 1.2 netlist on a balanced tree, sign-off
run of slack, clocks, electrical, sdc and power alone) and run f160-4.

=================== ========== ========== =================================================
Class               f160-0     f160-4     Worst path of f160-4
=================== ========== ========== =================================================
SRAM read           +0.165     +0.264     ``u_level_bank0.u_macro/A_DOUT[12]`` to ``rdata[12]``
Scheduler           +0.452     +0.319     ``u_sched.rd_node[4]`` to ``rd_node[0]``
Round and saturate  +0.273     +0.322     ``u_sched.ra_pair`` to ``u_rndsat.leaf_data[19]``
Ports               +0.491     +0.419     ``s_axis_tvalid`` to a skid clock gate's enable
Lane multiply and   +0.509     +0.537     ``product_first`` to ``u_lane[2].u_mac.acc[35]``
accumulate
SRAM write          +0.296     +0.544     ``u_axis_in.read_pair[0]`` to ``u_level_bank1`` data
Tap window          +0.435     +0.555     ``u_sched.bcast_bank`` to ``u_window.bcast_operand_q``
Leaf router         +0.651     +0.620     ``read_ptr[0]`` to ``m_axis_tdata[8]``
=================== ========== ========== =================================================

The ECO stage repairs to 0.1 ns of setup on its own extraction, which read
0.14 ns worse than sign-off's in run f160-4 (+0.121 against +0.264 ns), so
the scheduler and round-and-saturate classes, which it repaired last, end
near 0.32 ns.

6. Clock tree
=============

The figures of ``make clock-tree`` are given in the table below, with the
limits of plan section 7.5, which hold for the registers alone in release
1.3 (plan section 12.3).

====== ===== =============== ============ ========= ===========
Corner Clock Insertion (ns)  Mean (ns)    Skew (ns) Limit (ns)
====== ===== =============== ============ ========= ===========
slow   clk   1.603 to 1.786  1.675        0.183     0.25
fast   clk   0.652 to 0.744  0.700        0.092     0.12
slow   pclk  0.933 to 0.989  0.973        0.056     0.15
fast   pclk  0.391 to 0.416  0.409        0.026     0.08
====== ===== =============== ============ ========= ===========

The SRAMs' clock arrivals and their advance on the registers' mean are
given in the table below, in ns, against the windows of 0.05 to 0.35 ns
(slow) and 0.02 to 0.20 ns (fast).

=============== ============ ============ ============ ============
SRAM            Slow arrival Slow advance Fast arrival Fast advance
=============== ============ ============ ============ ============
u_level_bank0   1.493        0.183        0.602        0.097
u_level_bank1   1.506        0.169        0.613        0.086
u_level_bank2   1.515        0.161        0.613        0.087
u_level_bank3   1.506        0.169        0.613        0.086
u_state_bank0   1.474        0.201        0.596        0.104
u_state_bank1   1.470        0.206        0.595        0.105
=============== ============ ============ ============ ============

``make f160-clock-tree-bad`` runs the check with a window of 0.50 to
0.60 ns, which it failed on all six SRAMs. Sign-off's clocks check passed
(18 of 18), with ``clock_latency_ns`` 1.568, ``clock_skew_ns`` 0.183,
``port_skew_ns`` 0.075 and a clock-pin slew of 94.3 ps at typical (limit
150). Its skew figure counts the SRAMs, which the schedule puts ahead.

7. Port slack
=============

The worst sign-off slack of each port group in the functional mode is given
in the table below (``make port-slack SIGNOFF_DIR=build/signoff/f160``).

====================================== ============ =============
Ports                                  Setup slow   Hold fast
                                       (ns)         (ns)
====================================== ============ =============
``s_axis_tvalid``, ``s_axis_tdata``    0.419        0.157
``s_axis_tready``                      1.239        0.312
``m_axis_tready``                      0.471        0.210
``m_axis`` outputs                     1.946        0.186
APB inputs                             7.426        0.113
APB outputs                            7.300        0.176
``scan_in``                            2.305        0.171
``scan_out``                           2.207        0.312
====================================== ============ =============

The budgets are those of release 1.2 in ns, so the block keeps 0.95 ns less
of each ``clk`` period for its own paths from the stream inputs and to the
stream outputs.

8. Power
========

The power of ``make power`` at 6.25 ns is given in the table below, in mW,
with release 1.2 (run release-4, at 7.27 ns) scaled by 160/137.5 for
comparison.

=================== ============ ============== ====== =====
Load, typical       Release 1.3  Release 1.2 x  Change Limit
                                 160/137.5
=================== ============ ============== ====== =====
Full load           47.432       46.822         +1.3%  49.16
Depth three         31.075       30.637         +1.4%  --
Idle                5.130        5.012          +2.4%  --
Depth three share   65.5%        65.4%          --     70%
Idle share          10.8%        10.7%          --     18%
=================== ============ ============== ====== =====

At the slow corner the loads are 4.063, 25.483 and 38.977 mW, and at the
fast corner 6.381, 38.652 and 59.003 mW.

Sign-off's figures are given in the table below, in mW.

=================== ============ ============== ============
Kind                Release 1.3  Release 1.2    Release 1.2 x
                    (f160-4)     (lp-2)         160/137.5
=================== ============ ============== ============
``power_mw``        54.06        46.11          53.65
Clock network       9.13         7.80           9.08
Sequential          25.34        21.90          25.48
Combinational       13.26        10.95          12.74
SRAMs               6.33         5.46           6.35
Internal            37.58        32.16          37.42
Switching           16.47        13.94          16.22
Leakage             0.012        0.012          --
=================== ============ ============== ============

The cell groups at full load (``make power-breakdown``) show where the
1.3% goes: repair buffers drew 6.284 mW in 10,748 cells against 4.649 mW
(scaled) in 7,691, while the logic drew 9.771 against 10.600 mW, the flops
20.794 against 20.896 mW and the clock buffers 9.712 against 9.686 mW. Hold
buffers fell from 1,135 to 737 cells; the schedule gives the SRAMs' inputs
its advance as hold time.

9. Abstract and integration
===========================

``make f160-lef-diff`` compared the 1.3 abstract with that of release 1.2.
Its geometry, pins and obstructions are unchanged; 1,599 antenna lines at
159 pins differ, each listed in ``runs/2026-12-25-release-1.3-lef.txt``, as
the wires at the pins are the new layout's own. The chip must rerun its
antenna check with them.

The ``clk`` pin capacitance at the slow corner is 113.8 fF (100.8 fF in
release 1.2), as the root buffer drives a larger first level; ``pclk`` is
20.2 fF, ``rst_n`` 3.7 fF, ``presetn`` 3.5 fF, ``test_mode`` 6.2 fF and
``scan_en`` 4.9 fF. The scan chains keep the lengths of release 1.2
(2,014, 2,014, 2,014 and 2,013) and shifted 2,526 bits in 4,540 cycles,
but hold the registers in the new layout's order, so the chip must generate
its patterns for 1.3. The static IR drop of the package's own analysis was
at most 0.152% (VDD, slow corner, 47.26 mW).

``make f160-handoff`` built the 1.3 package in ``build/f160/handoff/``, with
``bude_chn_f160_func.sdc`` beside the functional SDC it sources, and its
view check passed (20 checks, Liberty arcs within the allowed difference of
sign-off at each corner).

10. Sign-off
============

Run f160-4 gave::

    PASS  frozen       4 of 4 items passed, 213 s
    PASS  slack        51 of 51 items passed, 389 s
    PASS  power        4 of 4 items passed, 508 s
    PASS  clocks       18 of 18 items passed, 624 s
    PASS  goals        5 of 5 items passed, 0 s
            note: clock_power_mw = 9.1295, with no bound
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bude_chn_f160: 30 passed; not applicable: rebuilt, levels, faults, record

Its final DEF equals, byte for byte, that of the trial run in which the
1.2 netlist was first laid out with the schedule.

Run release-5 is a clean clone of the release commit ``b422ae8`` with an
empty ``build/`` folder and an empty home, which ran
``make signoff SIGNOFF_FLAGS=--release`` (3,494 s, beside the CI run and the
extra DRC rules) and then ``make f160-handoff`` (21 s). It rebuilt releases
1.0, 1.1, 1.2 and 1.3 and signed off all four with the release bars. The
last lines of each were::

    SIGNOFF PASS bude_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bude_chn_sat: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_lp: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 211 s
    PASS  mutants      2 of 2 items passed, 710 s
            note: survivor 105 (control): .../f160/src/rtl/chn_sched.sv:716: u_sched.hl_back2 is never reset
    PASS  drc          3 of 3 items passed, 799 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bude_chn_f160: 31 passed; not applicable: rebuilt, levels, faults

The project's scripts passed on all four layouts: scan shift through the
four chains, the power figures and ratios (release 1.3 47.432 mW at full
load against 49.16 mW), the gated flops, the clock tree with the SRAM
windows, and the four-state reset check. The final DEFs came out with the
sha256s ``e13e36a3...`` (1.0), ``281950f4...`` (1.1), ``c54cfbd7...`` (1.2)
and ``e5c0741a...`` (1.3). The sign-off figures of release 1.3 equal those
of run f160-4 (104 figures, the RTL simulation's run time aside), and so do
its power summary and clock insertion. The 1.3 package's view check passed
(20 checks), and its manifest names ``b422ae8`` with a clean tree. The
survivor is the control mutant of the earlier releases, unobservable at the
ports.

CI on a clean clone of ``b422ae8`` with an empty home (``.ci/run``) gave
``ci: 10 passed, 0 failed`` in 684 s, beside the release run.

Beside the release run, ``make f160-drc-extra`` ran sign-off's DRC with the
kit's extra rules on the 1.3 GDS of run f160-4, which equals release-5's
record for record apart from the dates: ``PASS drc 3 of 3 items passed``,
862 rules, ``Number of DRC errors for maximum rule set: 0``, in 7,868 s.
Density was not checked.

11. Open
========

- The study runs (f160-0 and the classes of section 2) were made before the
  first change, but their table, budget and planned fixes were written into
  this record only after the changes had been tried, not before.

- The SRAM read keeps the least margin, +0.264 ns; the SRAMs' access takes
  87% of the period, and a faster grade would need a register between the
  read data and its users, with a cycle more of latency.
- The throughput margin stays at 1% of the grade's target (3.941 against
  3.98 cycles a sample).
- The chip must rerun its antenna check, generate its patterns for 1.3 and
  take the ``clk`` pin capacitance of 113.8 fF.
- Density was not checked on the 1.3 GDS, and the block still carries no
  fill. The extra DRC rules passed outside the release run's verdict.
- The items of release 1.2 that stay open stay open for 1.3 (README).
