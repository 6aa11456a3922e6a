.. -----------------------------------------------------------------------------
.. 2026-12-25-release-2.2.rst  Release 2.2, memory self-test
.. -----------------------------------------------------------------------------

==============================
Release 2.2, 2026-12-25
==============================

Release 2.2 adds a memory self-test of the six SRAMs to the function of
release 2.0 (interface specification, section 7) and lays the block out
again in 2.0's rectangle with 2.0's pins, so that the chip takes it in 2.0's
place (plan section 17). The RTL change is ``bist/rtl.patch`` and the
testbench's is ``bist/tb.patch``, applied to a copy of the 2.0 sources. The
layout's settings are ``flow/bist.tcl`` with the stages ``flow/bist_floorplan.tcl``,
``flow/bist_pins.tcl`` and ``flow/bist_global_place.tcl``; ``bist.mk``
holds every 2.2 target. The filled 2.2 is the 2.1 fill step on 2.2's GDS.

Unless a figure names another run, it comes from run bist-10: the working
tree that was committed unchanged as ``32ca4e8`` (``make bist-layout``,
``make bist-signoff SIGNOFF_FLAGS=--record``, ``make bist-checks``), final
DEF sha256 ``ef0dc2b5...``. A second ``make bist-layout`` from the same
files gave the same DEF. The filled 2.2 is run bist-fill-1. Release 2.2 is
commit ``3df0c26``: run release-11 signed off releases 1.0 to 2.2 from a
clean checkout of it (section 8).

1. Corrections of release 2.1
=============================

* The ``[frozen]`` table of ``signoff/bude_chn_fill.toml`` and its pending
  row are gone. Sign-off's frozen check compares a layout changed by a fix
  or an ECO with its start, and 2.1's database is 2.0's final DEF, so the
  check does not apply. ``make fill-frozen`` stays as the record that the
  two DEFs are equal byte for byte. 2.1 is OPEN on TopMetal2's density alone.
* ``flow/fill.py`` writes its GDS without timestamps. The rebuilt 2.1 GDS
  (sha256 ``60bede45...``) has the geometry of run fill-3's:
  ``strmcmp`` of the two files found no difference, and found one box on a
  copy with one tile added (the bad copy of ``make fill-check-bad``).
  ``runs/release.sha256`` holds every released final DEF, the GDS of 1.4,
  1.5 and 2.0 and the filled 2.1 GDS, and ``make signoff`` ends with
  ``make release-sums``, which fails on a list with one sum changed. 2.2's
  final DEF, GDS and filled GDS of runs bist-10 and bist-fill-1
  (``ef0dc2b5...``, ``1493c7ff...``, ``0f2670c6...``) are in the list too,
  so the release run must rebuild them bit for bit.
* The incremental-build hazard came from the netlists of releases 1.1, 1.2
  and 1.5: each depended on the date of its source copy, which is made
  again whenever any copied file changes, and each was synthesized with
  ``SDC_FUNC``, which the later grades' sub-makes set to the 160 MHz SDC. In
  2.0's sub-make a newer copy of the sources therefore resynthesized the 1.5
  netlist against 160 MHz. The netlists are now keyed on the content of
  their RTL and synthesized with ``SDC_SYNTH``, which no sub-make sets, and
  the gate-level power runs are keyed on the content of their netlist and
  bench. With a row changed in ``tb/pending``, ``make gds eco-layout
  lp-layout f160-layout spare-layout metal-layout rect-layout fill-gds``
  copied the source trees again and ran no synthesis and no layout stage
  (90 s, the fill step apart, whose own script had changed), so only
  sign-off runs again. Every final DEF and GDS kept its sha256.

2. Design and review
====================

The specification's section 7 came first, then plan section 17, then one
review by a reviewer with no part in the plan (design review, section 9).
The data path uses the macros' test inputs: a mux before the functional
inputs would cost the SRAM write paths 0.27 to 0.34 ns at the slow corner,
more than their +0.117 ns in 2.0, while the test inputs cost 590 short
connections and leave every functional path as it was (plan 17.2). The
review showed one major fault (M1: the test clock pins pushed a clock
buffer to a fanout of 10 in run bist-6) and four minor ones; M1, M3, M4 and
M5 are fixed, and M2 (the south-west quarter at 86.2% against the plan's
85% bar) stands open, since neither a lower placement density (86.7%) nor a
region for the controller (87.9%) met it and the quarter routes without
overflow.

3. Tests
========

The testbench's memory tests were written from the specification by an
author who had not written the RTL, and joined the twelve existing runs.
They failed on the 2.0 RTL in ten runs and pass on the 2.2 RTL. Sign-off's
bench, coverage and mutants on 2.2 (run bist-10) give the results below.

=========================== ===============================================
Check                       Result
=========================== ===============================================
Bench, 12 runs              pass; 9.6 s of RTL simulation; 3.941 cycles a
                            sample (throughput run, after a memory test)
Coverage                    864 of 864 lines, 352 of 352 branches
Mutants, all                30 of 30 caught, 15 of them in the test logic
Mutants, control            19 of 20; the survivor is 1.0's
                            ``u_sched.hl_back2`` (never reset), as in 2.0
Gate-level runs             pass on both netlists from four starts
=========================== ===============================================

Eight hand mutants of the test logic were run on the first bench. One
survived: a first-fail register that took the last failing compare, since a
single forced compare gives one failure a test. ``make bist-faults`` caught
it (54 of 54 cases failed), and the specification then gave ``MBFORCE``
``ELEMENT`` = 7, which forces all five reads of one address; the bench
catches the mutant with it in three runs.

``make bist-faults`` runs the test with the project's model of both macro
types (``bist/sram_fault_model.v``) and one fault at a time: every fault of
``tests/cases/bist_faults.txt`` was found with the right macro, address,
background and element, 58 of 58 checks in 7 s.

============================= ======= ===========================================
Fault                         Cases   First failure
============================= ======= ===========================================
Stuck at 0, stuck at 1        12      background 0, element 2 or 1
Transition, rising or falling 12      elements 2 and 3
Inversion coupling in a word  6       elements 2 and 3
Inversion coupling of words   12      elements 1 to 3, aggressor above and below
Two addresses on one word     6       element 1, at the higher address
State coupling in a word      6       backgrounds 1 to 6, one for each macro
============================= ======= ===========================================

With no fault, the model and the kit's model give the same result and the
same checksum of every read. ``make bist-faults-bad`` fails on a case that
expects another address.

4. Floorplan and runs
=====================

The outline and pins are 2.0's: sign-off's frozen check found 0 changes of
ports, pin shapes, pin order and outline against 2.0's final DEF. The runs
that decided the floorplan are given in the table below; the slack is the
flow's own at the stage named, unless sign-off is named.

========= =========================================== ============================================
Run       Change                                      Outcome
========= =========================================== ============================================
bist-1    2.0's floorplan, read data registers moved  route: -2.42 ns on state bank 0's test data;
          to their pins                               its decoder lay on both sides of state bank 1
bist-2    each wrapper's test logic moved to its      final: -0.66 ns from level bank 0's read
          pins, six open rows below state bank 0      registers to logic 370 um east
bist-3    placement run again round the held cells    global route overflow of 2 tracks at the
                                                      level channel's east end
bist-4    level channel 140 um                        overflow of 3 tracks at level bank 2's pins
bist-5    only the state banks' test logic held       route: -0.94 ns, logic still far east
bist-6    regions 30 um deep in front of the pins     sign-off FAIL: fanout 10 on a clock buffer
          instead of fixed places                     (M1) and no record row; register skew
                                                      0.315 ns (own check)
bist-6a   tree without skew on purpose                skew 0.316 ns: no change
bist-6b   tree skew aim 0.10 ns                       skew 0.224 ns after routing
bist-6c   aim 0.15 ns, clusters of 60 um              skew 0.270 ns
bist-7    aim 0.10 ns, full layout                    two macros' pins gave one net 9 loads
bist-8    test clock pins to a sibling net where      sign-off PASS; APB clock insertion
          the limit would pass                        1.131 ns, over 1.10 ns (own check)
bist-8a   tree without waiting for the other tree     APB clock 1.131 ns: no change
bist-8c   APB clock mux at twice the drive before     APB clock 1.045 ns, skew 0.231 ns
          the tree
bist-9    that mux in the placement stage, a copy of  full load 49.42 mW, over 49.16 mW: the
          the buffer where no sibling has room        tree came out larger
bist-9a,b slew aim 0.25 ns; aims 0.12 and 0.22 ns     APB clock 1.174 ns; skew 0.262 ns
bist-10   mux taken after the trees are built         sign-off PASS, every own check passes
========= =========================================== ============================================

The read data registers now stand 45.4 um from their pins on average
(level banks 26.4 to 36.4 um, state banks 65.3 and 53.2 um), against 77.5 um
in 2.0 and 49.8 um in 1.5 by the same script (``make bist-capture``). The
worst path at sign-off is still an SRAM read, level bank 1's ``A_DOUT[31]``
to its register, at +0.228 ns against +0.162 ns in 2.0.

The register skew of 2.0 came from a late branch that fed the level
channel's middle from the tree's east subtree. 2.2's first tree (aim 0.15
ns) had one of the same kind, from the root at (679, 495) um north to (790,
699) um and back to (725, 536) um, and 0.315 ns of skew. The tree builder
balances to its aim by its own estimate before routing, and its detours
round the macros come out slower once routed; not skewing on purpose
changed nothing. With the aim at 0.10 ns the skew is 0.236 ns, within 0.25 ns,
and that aim is what limits it. The APB clock's tree then came out deeper
(1.131 ns of insertion), and the APB clock mux at twice the drive, taken
after the trees are built, gives 1.029 ns.

5. Against release 2.0
======================

The figures of 2.0 (run rect-5) and 2.2 (run bist-10) are compared in the
table below.

================================= ============== ==============
Figure                            2.0 (rect-5)   2.2 (bist-10)
================================= ============== ==============
Synthesized cells                 35,069         37,113
Starting utilization              70.09%         72.36%
Setup slack, slow (sign-off)      +0.162 ns      +0.228 ns
Hold slack (sign-off)             +0.032 ns      +0.056 ns
``power_mw`` (limit 56.34)        53.80          55.11
Clock power (sign-off)            9.37 mW        10.30 mW
Full load, typical (limit 49.16)  47.26 mW       48.71 mW
Idle, depth three                 11.5%, 65.7%   12.2%, 65.9%
Flops behind clock gates          93.4% of       93.65% of 8,365
                                  8,058
Register skew, slow / fast        0.237 / 0.082  0.236 / 0.090 ns
SRAMs ahead of registers, slow    0.13 to 0.22   0.08 to 0.26 ns
APB clock insertion, slow         0.984 ns       1.029 ns
Read data registers from pins     77.5 um        45.4 um
Static IR drop (sign-off)         0.189%         0.205%
Wire length                       3,011,840 um   3,208,062 um
Scan chains                       2015, 2015,    2092, 2091,
                                  2014, 2014     2091, 2091
Spare pins reached                0 of 2,872     0 of 2,982
================================= ============== ==============

6. Memory test
==============

The test takes 17,926 cycles from the starting write to ``DONE``, 112.0 us
at 6.25 ns. Its power over 17,536 cycles inside the test, from a gate-level
run of the routed netlist at the typical corner (``make bist-test-power``),
is 47.11 mW: the SRAMs 34.42 mW (73.1%) and the standard cells 12.69 mW, of
which the clock network 5.91 mW. Costing each SRAM cycle as one read or one
write instead gives 53.82 mW (SRAMs 76.4%). The SRAM figures rest on the
macros' typical Liberty. The static IR drop with that activity is at most
0.182% (VSS, slow corner), against 3%.

7. Fill
=======

Run bist-fill-1 ran the 2.1 fill step on 2.2's GDS (``make bist-fill-gds
bist-fill-checks``, then ``make bist-fill-signoff SIGNOFF_FLAGS=--record``,
1,340 s). The tiles cover the die as given in the table below, with the
spaces and keep-outs of release 2.1.

=========== ========== ========== ==========
Layer       Tiles      Fill       2.1 (fill-3)
=========== ========== ========== ==========
Activ       3,727      3.83%      4.08%
Metal1      4,135      4.40%      4.56%
Metal2      38,946     19.14%     20.20%
Metal3      25,834     13.42%     15.21%
Metal4      21,619     13.01%     13.77%
Metal5      28,092     21.81%     21.94%
TopMetal1   3,799      17.81%     18.33%
=========== ========== ========== ==========

Sign-off's DRC with the density deck and the extra rules failed only
TopMetal2's density, which the block leaves to the chip. The keep-out check
passed (126,152 tiles, 6 SRAMs) and failed on its two bad copies, and the
filled database equals 2.2's final DEF byte for byte. Timing with the tiles
as a grounded net, each endpoint's change added to sign-off's slack, gives
+0.212 ns of setup (level bank 1's read, change -0.400 ns by the flow's
extraction) and +0.062 ns of hold (shift mode, fast corner); every net grows
by 5.44% in capacitance, and the nets of setup paths within 0.3 ns by at
most 20.7 fF. The flow's own extraction reads -0.009 ns of setup slack with
the tiles (+0.062 ns without).

The clock tree with the tiles was measured after the release run's commit
(commit ``eff8e07``, ``make fill-clock`` and ``make bist-fill-clock`` in the
development build): the tree check of plan section 7.5 reads the flow's
extraction without and with the tiles, at both corners. The filled 2.1
stays within every limit, and ``fill-clock`` joined its checks in ``make
signoff``. The filled 2.2 misses the slow corner's skew limit by 2 ps.

=============================== ============ ============ ============ ============
clk, flow's extraction (ns)     2.1 without  2.1 with     2.2 without  2.2 with
=============================== ============ ============ ============ ============
Skew, slow (limit 0.25)         0.237        0.243        0.236        0.252
Skew, fast (limit 0.12)         0.082        0.085        0.090        0.091
Mean insertion, slow            1.655        1.684        1.683        1.704
Mean insertion, fast            0.681        0.692        0.693        0.701
pclk mean insertion, slow       0.984        1.010        1.029        1.053
=============================== ============ ============ ============ ============

In 2.2 the latest clock pin with and without the tiles is the unused spare
flop ``spare_g10_flop_0``, behind a spare clock gate on level bank 3's
advanced leaf net (``clknet_leaf_60_clk``, +9.2 fF with the tiles), and the
earliest is a memory test address register. The SRAM clock pins stay within
their advance window (0.074 to 0.251 ns slow) and the test clock pins on
their ``A_CLK`` arrival. Three wider clock guards were tried on 2.2 alone
(runs bist-fill-2 to bist-fill-4: ``make FILL_FROM=BIST FILL_DIR=...
FILL_CLOCK_GUARD="beside above" fill-gds fill-timing fill-clock``, um, with
2.2's fill settings otherwise); each met the skew limit and broke a global
density rule of 35% (M2.j to M4.j), by ``scripts/layer_density.py``:

=========== ======= ========= ======= ======= ======= ============
Run         Guard   Skew slow Metal2  Metal3  Metal4  Setup, flow
=========== ======= ========= ======= ======= ======= ============
bist-fill-1 1.0 0.5 0.252     36.08%  36.59%  35.58%  -0.009 ns
bist-fill-2 2.0 1.0 0.242     32.57%  34.90%  33.20%  +0.028 ns
bist-fill-3 2.0 0.5 0.245     32.81%  34.90%  34.07%  +0.012 ns
bist-fill-4 1.0 1.0 0.248     35.56%  36.59%  34.43%  +0.012 ns
bist-fill-5 late    0.239     36.07%  36.58%  35.53%  -0.002 ns
=========== ======= ========= ======= ======= ======= ============

Since the skew grows on the late branch, run bist-fill-5 (``make
bist-fill-late-trial``, commit ``0cdad54``) widened the guard on that
branch alone: the 18 clock nets from the port to the 14 register clock
pins within 30 ps of the latest arrival (slow corner, without the tiles;
``scripts/clock_late_nets.tcl``) keep 2.0 um beside and 1.0 um above and
below, and every other net keeps 2.1's guards. The skew with the tiles is
0.239 ns slow and 0.086 ns fast, the densities stay within 0.11 points of
bist-fill-1's, and sign-off's slack with the fill's change is +0.218 ns
(setup) and +0.061 ns (hold). Sign-off's DRC with the density deck and
the extra rules, on a copy of the filled 2.2's configuration that names the
trial's files (``make bist-fill-late-drc``, 1,182 s), passed 3 of 4 items
and left TopMetal2's density open alone, as on bist-fill-1. The trial was
not adopted: it changes the filled 2.2's GDS, which release-11 signed off,
so the released fill keeps the guards of 2.1 and ``make bist-fill-clock``
stays a listed miss outside ``make signoff``; the trial is the fix for a
later fill of 2.2.

8. Verdicts
===========

=================== ===================================================================
Configuration       Verdict (development runs in one build folder)
=================== ===================================================================
bude_chn_bist       SIGNOFF PASS bude_chn_bist: 30 passed (run bist-10, ``--record``)
bude_chn_bist_fill  SIGNOFF OPEN bude_chn_bist_fill: 28 passed; open: drc (TM2.c, listed)
bude_chn_fill       SIGNOFF OPEN bude_chn_fill: 29 passed; open: drc (TM2.c, listed), run
                    fill-4 with the configuration without its frozen table and the GDS
                    without timestamps; its record check found fill-3's 18 figures
=================== ===================================================================

The project's scripts passed on 2.2's layout (``make bist-checks``): scan
shift through four chains, power ratios, gated flops, clock tree at both
corners with both clock pins of each SRAM, the four-state reset check, the
spares with pin access, the floorplan check, the read data register
distance, the committed pins against 2.0's DEF, the fault runs and the
memory test's power and IR drop, each with its bad input. Releases 1.0 to
2.0 kept their final DEFs and GDS (``make release-sums``), and 2.0's layout,
built again from the tree stage with the changed ``flow/8_cts.tcl``, gave
the same DEF.

``make ci`` passed its 15 steps in 1,345 s alone on eight cores from a
clean clone of ``5cc7694`` with an empty home, over its 20-minute aim. The
bench, coverage and mutants of releases 1.1 and 1.2, whose RTL is part of
1.5's and 2.2's, then moved from CI to ``make signoff``, where they run in
full; their lock and design checks stay in CI. A clean clone of
``5cf4fce`` then passed in 976 s alone on eight cores.

``make bist-handoff`` and ``make bist-fill-handoff`` built the 2.2
packages from the development build (tree not clean while the view check
was changed): the view check passed 19 checks on each, with 272 port arcs
compared at each corner and 42 not compared. One of those is
``s_axis_tvalid``'s setup arc, whose worst path ends at an input skid's
clock gate enable: the check first failed it (view 0.728 ns against 0.486 ns),
because sign-off's records give no clock arrival for a clock gate and the
check had taken the registers' reference in its place, and it now lists such
arcs as not compared. The LEF differs from 2.0's in antenna data alone
(2,020 lines of 162 pins, ``runs/2026-12-25-release-2.2-lef.txt``), and the
pin and supply tables of 2.0 were found equal.

Run release-10p repeated 2.2's part of the release run from a clean
clone of ``c659e3a`` with an empty build folder and an empty home (2,398 s
on 14 cores): ``make bist-signoff SIGNOFF_FLAGS=--release``, ``make
bist-fill-gds bist-fill-signoff SIGNOFF_FLAGS=--release``, ``make
bist-handoff bist-fill-handoff``, and the three 2.2 lines of
``runs/release.sha256``.

* ``SIGNOFF PASS bude_chn_bist: 31 passed`` with the release bars; its
  record check found all 18 of bist-10's figures.
* ``SIGNOFF OPEN bude_chn_bist_fill (not signed off): 29 passed; open: drc``
  (TM2.c alone), without the release bars; record 18 of 18.
* 2.2's final DEF (``ef0dc2b5...``), GDS (``1493c7ff...``) and filled GDS
  (``0f2670c6...``) were rebuilt bit for bit.
* Both packages were built from the clean tree; their manifests name
  ``c659e3a`` with a clean tree, and the view check passed 19 checks each.

Run release-11 is the release run. It took a clean checkout of the release
commit ``3df0c26`` with an empty build folder and an empty home, and ran
``make signoff SIGNOFF_FLAGS=--release`` (10,278 s on eight cores, beside
CI and development-build checks on the other cores for part of it), then
``make bist-handoff bist-fill-handoff`` (39 s). The verdicts are given
below.

::

    SIGNOFF PASS bude_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bude_chn_sat: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_f160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN bude_chn_fill (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bude_chn_bist: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN bude_chn_bist_fill (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

Releases 1.0 to 2.0 and 2.2 passed with the release bars, and each record
check found all 18 figures of its run. The filled 2.1 and 2.2 ran without
the bars with the density deck and the extra rules (DRC 1,376 s and
1,491 s); each failed one rule alone::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
      at (786.00, 523.53) in bude_chn [open: the block draws nothing on TopMetal2,
      which belongs to the chip (requirements, layers); the chip fills it]

The project's scripts passed on all ten layouts, 2.2's among them (scan,
power, gated flops, clock tree with both clock pins of each SRAM, the
four-state check, spares with pin access, floorplan, read data register
distance, pins against 2.0's DEF, fault runs, memory test power), and the
fill checks of 2.1 and 2.2, each with its bad inputs. ``make release-sums``
found all 14 listed files (the final DEFs of 1.0 to 2.0 and 2.2, the GDS of
1.4, 1.5, 2.0 and 2.2, and the filled GDS of 2.1 and 2.2) with their
sha256s, and failed on the list with one sum changed. The two packages were
built from the clean tree: their manifests name ``3df0c26`` with a clean
tree, and the view check passed 19 checks on each (272 port arcs at each
corner, 42 not compared).

Two commits after the release commit add checks, run in the development
build and again in run release-11's build folder after a checkout of
``eff8e07`` (run release-11c): the clock tree check counts the SRAM test
clock pins that a release clocks and fails on two bad 2.2 layouts, one pin
off its net (``5 SRAM test clock pins clocked at slow, 6 expected``) and one
on a register leaf net (0.169 ns from ``A_CLK``); and ``make fill-clock``
(section 7), which joined 2.1's fill checks, while ``make bist-fill-clock``
fails as its listed miss.

9. Open and unchecked
=====================

* The south-west quarter is placed to 86.2% against plan 15.9's bar of 85%
  (review finding M2), though it routes without overflow.
* The flow's own extraction reads the filled 2.2 at -0.009 ns of setup
  slack; sign-off's slack with the fill's change added stays positive. As
  in 2.1, the fill is not seen by sign-off's extraction.
* By the flow's extraction the filled 2.2 has 0.252 ns of register skew at
  the slow corner, against plan section 7.5's 0.25 ns (``make
  bist-fill-clock`` fails, a listed miss outside ``make signoff``). The
  latest pin is an unused spare flop; wider guards on every clock net met
  the limit and broke the 35% global density of Metal2 to Metal4, and the
  guard widened on the late branch alone (run bist-fill-5) met it with the
  densities kept, but was not applied to the released fill (section 7).
* The bench cannot tell that elements 2 to 5 were forced under ``ELEMENT``
  = 7, and it places ``DONE`` only to within about 25 cycles; the fault
  runs' expected values come from the project's own model of March C-.
* The view check does not compare port arcs whose worst path ends at a
  clock gate's enable (one arc in 2.2).
* The runs bist-1 to bist-10 ran on working trees; bist-10's files were
  committed unchanged as ``32ca4e8``.
