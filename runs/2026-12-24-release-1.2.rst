.. -----------------------------------------------------------------------------
.. 2026-12-24-release-1.2.rst  Release 1.2, the low-power layout
.. -----------------------------------------------------------------------------

==============================
Release 1.2, 2026-12-24
==============================

Release 1.2 has the function, clock and abstract of release 1.1 and draws
25.5% less standard-cell power at full load. It is a new layout of the 1.1
sources with one further RTL patch, ``lp/rtl.patch``, which holds a lane's
taps for the job instead of shifting them (plan section 11.1), and a clock
tree aimed at a slower edge at the registers and a wider skew (plan section
11.2). The stages of release 1.0 build it with the settings of
``flow/lp.tcl``, and ``signoff/bude_chn_lp.toml`` signs it off against the
outline, pins and pin order of the 1.1 final DEF.

The breakdown of release 1.1 that chose the levers is in
`2026-12-24-power-breakdown.rst`_. Unless a figure names another run, it
comes from run lp-2, the working tree at ``4c2fe3b`` less the lane comment
that the review corrected, which changes no netlist (``make lp-layout``,
``make lp-checks``, ``make lp-handoff`` and
``signoff run signoff/bude_chn_lp.toml --record``). Its final DEF has the
sha256 ``c54cfbd7e32f3f5b...``.

1. Power
========

The power of ``make power`` at the typical corner is given in the table
below, in mW, with release 1.1 from run release-2.

=================== ============ ============ ======== =====
Load                Release 1.1  Release 1.2  Change   Limit
=================== ============ ============ ======== =====
Full load           54.015       40.238       -25.5%   48.61
Depth three         34.992       26.329       -24.8%   --
Idle                4.963        4.307        -13.2%   --
Depth three share   64.8%        65.4%        --       70%
Idle share          9.2%         10.7%        --       18%
=================== ============ ============ ======== =====

At the slow corner the loads are 3.418, 21.619 and 33.105 mW, and at the fast
corner 5.358, 32.747 and 50.052 mW. 93.41% of the 8,055 flops are behind
clock gates (limit 90%).

Sign-off's own figures, with its own activity of the workload run, are given
in the table below, in mW.

=================== ============ ============ ========
Kind                Release 1.1  Release 1.2  Change
                    (eco-1)      (lp-2)
=================== ============ ============ ========
``power_mw``        59.10        46.11        -22.0%
Clock network       12.67        7.80         -38.4%
Sequential          28.28        21.90        -22.6%
Combinational       12.68        10.95        -13.6%
SRAMs               5.47         5.46         --
Internal            40.80        32.16        -21.2%
Switching           18.29        13.94        -23.8%
Leakage             0.012        0.012        --
=================== ============ ============ ========

The goal ``power_mw`` of at most 53.19 mW is met, and ``clock_power_mw`` is
recorded without a bound. The workload's energy fell from 4,498 to 3,509 nJ.

2. Breakdown side by side
=========================

The cell groups at full load are given in the table below, in mW at the
typical corner (``make power-breakdown``).

============== =========== ============ ======== =======
Group          Release 1.1 Release 1.2  Change   Cells
                                                 (1.2)
============== =========== ============ ======== =======
Clock buffers  14.074      8.324        -5.750   1,555
Clock gates    0.549       0.579        +0.030   157
Flops          23.834      17.958       -5.876   8,055
Logic          10.325      9.109        -1.216   25,004
Repair buffers 4.966       3.995        -0.971   7,691
Hold buffers   0.232       0.241        +0.009   1,135
Port buffers   0.035       0.032        -0.003   165
SRAMs          7.532       7.523        --       6
============== =========== ============ ======== =======

By unit, the lanes fell from 30.405 to 18.594 mW and the tap window from
11.857 to 10.663 mW at full load. The tree has 178 ``sg13g2_buf_16``,
326 ``sg13g2_buf_8`` and 1,051 ``sg13g2_buf_4`` against 239, 1,054 and 245 in
release 1.1, with eight levels.

3. Levers
=========

Each lever is given in the table below with the estimate of the breakdown
record and the measured saving at full load, typical corner. The split
between the two levers comes from runs lpv-tree (the 1.1 netlist with the
tree options alone) and lpv-rtl (the patched netlist with the tree of
release 1.1), both laid out with the pins of release 1.1 and measured by
``make power`` on their finished layouts.

======================== ==================== ======================== ========
Lever                    Estimate (idle,      Measured (idle,          Run
                         partial, full)       partial, full)
======================== ==================== ======================== ========
Held lane taps           0, -4.0, -6.5        +0.08, -6.86, -11.33     lpv-rtl
Tree aim (0.18 ns edge,  -0.3, -0.8, -1.2     -0.48, -1.42, -2.05      lpv-tree
0.15 ns skew)
Both                     -0.3, -4.8, -7.7     -0.51, -8.16, -13.10     lp-2
======================== ==================== ======================== ========

The baseline for the measured savings is run lp-0, the 1.1 netlist laid out
anew by the 1.0 settings, which drew 4.813, 34.493 and 53.333 mW (1.3% below
the ECO layout of release 1.1 at full load). Run lpv-rtl drew 42.007 mW and
lpv-tree 51.286 mW at full load. The held taps saved almost twice the
estimate. Besides the flops, the leaf buffers under the held registers and
the wires that they drive stand still, and the shift multiplexers are gone.
The lanes' logic fell from 7.17 to 6.22 mW at full load in lp-2.

4. Runs
=======

The runs that decided release 1.2 are given in the table below. Trials ``lpv-*``
were made with temporary settings and are not kept in the flow.

=========== ============================================ =================================
Run         What changed                                 Result
=========== ============================================ =================================
lp-0        1.1 netlist, 1.0 settings, new layout        53.333 mW full load
lpv-c1      tree buffers with size 2                     +0.18 mW after the tree (estimate)
lpv-c4      tree aimed at 0.25 ns and 0.15 ns skew       -1.97 mW after the tree, but
                                                         0.171 ns clock-pin slew at typical
lpv-p2      placer keeps none of its repair buffers      +0.17 mW, left out
lpv-r1      sizing down for power after the tree and     -0.13 mW, setup -0.008 ns after
            on the extracted layout                      the ECO, left out
lp-1        patched netlist, tree at 0.18 ns and 0.15    41.628 mW; sign-off failed frozen:
            ns                                           120 pins moved
lp-2        lp-1 with the pins of release 1.1            40.238 mW, SIGNOFF PASS
=========== ============================================ =================================

The pin placer spreads the south edge's pins by the netlist, and moved the
APB and scan pins of the patched netlist by up to 240 um (sign-off's
``frozen``: ``apb_paddr[0]`` was at 386.78 um, is at 623.9 um). The flow now
copies every signal pin from the 1.1 final DEF when the settings name it
(``pin_source_def``), and the floorplan takes the 1.1 outline, which the
patched netlist no longer derives.

5. Sign-off
===========

Run lp-2 gave::

    PASS  frozen       4 of 4 items passed, 146 s
    PASS  slack        51 of 51 items passed, 323 s
    PASS  power        4 of 4 items passed, 355 s
    PASS  drc          3 of 3 items passed, 665 s
    PASS  mutants      2 of 2 items passed, 695 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bude_chn_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Run release-4 is a clean clone of the release commit ``6ea31bc`` with an
empty ``build/`` folder, with an empty home, that ran
``make signoff SIGNOFF_FLAGS=--release`` (46 min 28 s, beside other runs)
and then ``make lp-handoff`` (23 s). It rebuilt releases 1.0, 1.1 and 1.2 and
signed off all three with the release bars. The last lines of each were::

    SIGNOFF PASS bude_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bude_chn_sat: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 302 s
    PASS  drc          3 of 3 items passed, 693 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 731 s
            note: survivor 105 (control): .../lp/src/rtl/chn_sched.sv:716: u_sched.hl_back2 is never reset
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bude_chn_lp: 31 passed; not applicable: rebuilt, levels, faults

The project's scripts passed on all three layouts. The final DEFs came out
with the sha256s ``e13e36a3...`` (1.0), ``281950f4...`` (1.1) and
``c54cfbd7...`` (1.2), those of runs release-2 and lp-2, and the sign-off
figures of release 1.2, the power summary, the clock insertion and the IR
drop of its package equal those of run lp-2. The survivor is the control
mutant of releases 1.0 and 1.1, unobservable at the ports.

6. Timing and clock tree
========================

The worst setup path is ``u_rndsat.wr_pair`` to the level SRAM
``u_level_bank1.u_macro`` at +0.474 ns (functional mode, slow corner;
release 1.1 +0.260 ns through the response registers' read multiplexer). The
worst hold path is ``scan_in[0]`` to ``u_apb.hold_addr[5]`` at +0.061 ns
(shift mode, fast corner; release 1.1 +0.056 ns). The new path from the hold
registers through the tap multiplexer to the tap register is not among the
20 worst setup paths.

The clock tree figures of ``make clock-tree`` are given in the table below,
with the limits of plan section 7.5.

====== ===== ================ ========= =========== ======
Corner Clock Insertion (ns)   Skew (ns) Release 1.1 Limit
                                        skew (ns)   (ns)
====== ===== ================ ========= =========== ======
slow   clk   1.569 to 1.739   0.171     0.179       0.25
slow   pclk  0.921 to 0.975   0.053     0.041       0.15
fast   clk   0.645 to 0.732   0.087     0.098       0.12
fast   pclk  0.379 to 0.402   0.023     0.015       0.08
====== ===== ================ ========= =========== ======

Sign-off read a clock-pin slew of 95.6 ps at the typical corner (limit
150 ps; release 1.1 67.7 ps), a register skew of 0.171 ns and a port-register
skew of 0.081 ns.

7. Layout picture
=================

The routed layout of run lp-2 (``make lp-picture``):

.. image:: 2026-12-24-release-1.2.png

8. Project's scripts
====================

``make lp-checks`` passed on the 1.2 layout: scan shift through all four
chains (2,526 bits in 4,540 cycles, chains of 2,014, 2,014, 2,014 and 2,013
registers), the power ratios, the gated-flop share, the clock tree limits and
the four-state reset check (850 samples of the control outputs, none
unknown).

After run release-4, ``make power`` gained the full-load target of release
1.2: ``lp.mk`` passes ``POWER_FULL_LIMIT=48.61``, and the power script fails
above it. On the layout of lp-2, equal to release-4's, it printed
``Full load at typ: 40.238 mW, limit 48.61 mW`` and passed, and
``make power-bad`` saw it fail at a limit of 1 mW
(``FAIL full load at typ: 40.238 mW, limit 1.00 mW``). The release commit
itself does not hold this check.

9. Abstract and hand-off
========================

``make lp-handoff`` built the 1.2 package, and the view check passed (20
checks). The LEF of release 1.2 equals that of release 1.1 in every line but
the antenna data of 160 pins. ``make lp-lef-diff`` lists each of the 1,635
lines that differ, by pin, in `2026-12-24-release-1.2-lef.txt`_ (written from
the LEFs of run release-4). By keyword they are given in the table below.

================================ ===== ==========================================
Keyword                          Lines What changed
================================ ===== ==========================================
``ANTENNAPARTIALMETALAREA``      510   The block's own wire at the pin, new routes
``ANTENNAPARTIALMETALSIDEAREA``  510   The same
``ANTENNAPARTIALCUTAREA``        70    The same, vias
``ANTENNAMAXAREACAR``            160   Ratios of that wire; largest 912.6 in
                                       release 1.1, 153.4 in release 1.2
``ANTENNAMAXSIDEAREACAR``        160   The same
``ANTENNAMAXCUTCAR``             82    The same, vias
``ANTENNAGATEAREA``              82    Same values (0.1092 to 1.4508 um2), stated
                                       on the layer where the new wire meets the
                                       pin
``ANTENNADIFFAREA``              61    Same values (0.7086 um2) on other layers;
                                       ``scan_in[3]`` lost the 2.0154 um2 of a
                                       repair diode that its 1.1 net carried
================================ ===== ==========================================

Size, pins, obstructions and the OVERLAP polygon are unchanged, and the gate
and diffusion areas that a chip wire counts are unchanged in value. The chip
still sees new antenna figures at those pins, since the partial areas and
ratios of the block's wires changed and some are stated on another layer, so
it must run its antenna check with the 1.2 LEF. The ``clk`` pin's capacitance
in the slow view rose from 93.9 to 100.8 fF.

10. Extra DRC rules
===================

``make lp-drc-extra`` ran sign-off's DRC with the kit's extra rules on the
1.2 GDS of run lp-2, beside run release-4: ``PASS drc 3 of 3 items passed``
in 3,371 s, with ``Number of DRC errors for maximum rule set: 0`` in each of
the deck's six parts. That GDS equals the one of run release-4 record by
record apart from the header dates (7,092,605 records). Density was not
checked on release 1.2; the block still carries no fill.

11. CI
======

CI adds the function checks of the release 1.2 configuration
(``make lp-ci``: lock, design, testbench, coverage and mutants on the patched
RTL). On clean clones with an empty home, ``.ci/run`` ended with
``ci: 9 passed, 0 failed`` on ``6ea31bc`` in 757 s, beside run release-4, and
on ``9a0eeae`` in 599 s.

12. Not done
============

- The held taps were reviewed after their patch was drafted, not before.
- Runs lp-1 and lp-2 were routed without an estimate at the tree, since a
  whole layout and its gate-level power took about four minutes; the trials
  lpv-c1 to lpv-c4 were judged at the tree. The estimate maps activity by net
  name, and on the patched netlist the renamed lane registers would have
  taken default activity.
- The change of the tree's aim comes from tool options of the tool layer
  (``tools/tools.mk``), since the tree's slew aim has no OpenROAD variable.
- Trials ``lpv-*`` were made with temporary settings that the flow does not keep,
  so they cannot be rebuilt from the repository.
- The depth-three share rose from 64.8% to 65.4% and the idle share from
  9.2% to 10.7%, both within their limits.

.. _`2026-12-24-power-breakdown.rst`: 2026-12-24-power-breakdown.rst
.. _`2026-12-24-release-1.2-lef.txt`: 2026-12-24-release-1.2-lef.txt
