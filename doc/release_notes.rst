.. -----------------------------------------------------------------------------
.. release_notes.rst  Bude-CHN releases 1.0 to 2.3
.. -----------------------------------------------------------------------------

==============================
Bude-CHN release notes
==============================

Bude-CHN is the nonuniform tree channelizer of one uplink beam of a
transparent satellite payload processor, hardened flat as ``bude_chn`` on IHP
SG13G2 in an L-shaped outline with its north-east quarter left to the subband
switch.

Releases 1.0 to 2.3 are listed in the table below, newest first, each with
the run that gave its figures and the release run that rebuilt it from a
clean checkout of its commit. Releases 2.0 to 2.3 are described in sections
9 to 12, the others in sections 1 to 6.

+---------+-------------+------------------------------------------+-----------+--------------------+
| Release | Commit      | Change                                   | Figures   | Release run        |
+=========+=============+==========================================+===========+====================+
| 2.3     | ``25d6727`` | A disable finishes a block completed on  | drain-9   | release-12         |
|         |             | an idle engine; ECO on 2.2's layout      |           |                    |
+---------+-------------+------------------------------------------+-----------+--------------------+
| 2.2     | ``3df0c26`` | Memory self-test of the six SRAMs, in    | bist-10   | release-11         |
|         |             | 2.0's outline with 2.0's pins; filled    |           |                    |
|         |             | as 2.1 (run bist-fill-1)                 |           |                    |
+---------+-------------+------------------------------------------+-----------+--------------------+
| 2.1     | ``dc56f7f`` | Release 2.0 with density fill in its GDS | fill-3    | release-9          |
+---------+-------------+------------------------------------------+-----------+--------------------+
| 2.0     | ``89ca45d`` | Release 1.5 in a rectangle of 1572.00 x  | rect-5    | release-8          |
|         |             | 1047.06 um                               |           |                    |
+---------+-------------+------------------------------------------+-----------+--------------------+
| 1.5     | ``2de0258`` | ``STATUS.HOLD`` on spares of 1.4, by     | metal-4   | release-7          |
|         |             | metal and via masks alone                |           |                    |
+---------+-------------+------------------------------------------+-----------+--------------------+
| 1.4     | ``7e2791c`` | Release 1.3 with 63 groups of spare      | spare-3   | release-6          |
|         |             | cells in its base layers                 |           |                    |
+---------+-------------+------------------------------------------+-----------+--------------------+
| 1.3     | ``b422ae8`` | Speed grade of release 1.2 at 160 MHz    | f160-4    | release-5          |
|         |             | (6.25 ns)                                |           |                    |
+---------+-------------+------------------------------------------+-----------+--------------------+
| 1.2     | ``6ea31bc`` | Release 1.1 with 25.5% less              | release-4 | release-4          |
|         |             | standard-cell power at full load         |           |                    |
+---------+-------------+------------------------------------------+-----------+--------------------+
| 1.1     | ``46269ef`` | ``SAT`` register as an ECO on release    | release-2 | release-2,         |
|         |             | 1.0                                      |           | repeated by        |
|         |             |                                          |           | release-3          |
+---------+-------------+------------------------------------------+-----------+--------------------+
| 1.0     | ``c8efda4`` | The block at 137.5 MHz in the L          | release-1 | release-1          |
+---------+-------------+------------------------------------------+-----------+--------------------+

1. Release 1.5
==============

Release 1.5 is commit ``2de0258``. It is release 1.4 with ``STATUS.HOLD``
(interface specification, section 4.5), which tells software that the
digitizer was held off since the block was last enabled, made on spare cells
of release 1.4 by a change of metal and via masks alone. Every cell of
release 1.4 keeps its master and place, and the base layers are unchanged.

The RTL, testbench and design description changes are patches in ``metal/``,
reviewed before the RTL patch was written (design review, section 6). The
gate-level change in ``metal/hold_change.tcl`` is mapped onto the nearest
unused spares by ``flow/metal_1_patch.tcl``. Only the 70 changed nets are
routed, around every other net held as it was, and the routes are spliced
into the patched DEF. The stage starts only from the final DEF of release
1.4's release run. ``signoff/bude_chn_metal.toml`` signs it off against that
DEF with ports, pins, pin order, outline and base layers kept and TopVia1 and
TopMetal1 held. The masks that changed, from a layer-by-layer comparison of
the two GDS files (``make metal-masks``), are Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5. The abstract equals that of release 1.4.

Run metal-4 signed it off (``SIGNOFF PASS``, 30 checks passed) with setup
+0.258 ns, hold +0.048 ns and ``power_mw`` 54.75 mW, no cell added, removed,
moved or resized, and 70 nets routed again. Those exceed the first
estimate's goal of 66. The goal was raised to 82 after attempt 4, with the
cause given in the run record of release 1.5, which holds the attempts, the
mapping and the figures.

A clean checkout of the release commit ran
``make signoff SIGNOFF_FLAGS=--release``, which rebuilt releases 1.0 to 1.4
and made the ECO on the rebuilt 1.4 DEF. All six configurations gave
``SIGNOFF PASS`` with the release bars (``bude_chn_metal`` 31 checks passed,
nothing open). The project's scripts passed on all six layouts, the mask
comparison among them, and ``make spare-handoff`` and ``make metal-handoff``
built both packages and passed their view checks. That is run release-7. It
rebuilt every final DEF with its sha256, 1.4's ``7e48d666...`` included, and
gave release 1.5's figures of run metal-4 again. The commits after
``2de0258`` up to the release 2.0 work change records, documents and
pictures, the picture option of release 1.4 and a comment of the spare
check. None of them changes a layout.

The following items stay open for release 1.5.

* Release 1.5 routed 70 nets again against the first estimate's goal of 66.
  The estimate left out the nets whose wires lie over a used spare's pins,
  and the goal was raised to 82 after attempt 4. Metal5 and Via4 change with
  it. Holding them was tried and cost the read path's margin and the new
  flops' locality (run record of release 1.5).
* The next base would keep routing blockages over the spares' pins, and more
  NOR2s at the input ports. Release 1.4 has neither.
* For releases 1.4 and 1.5 the chip must rerun its antenna check (1,567
  antenna lines of 156 pins differ from release 1.3, and 1.5 equals 1.4),
  take the ``clk`` pin capacitance of 129.0 fF, and generate its patterns (new
  placement, and chain 0 of 1.5 is 2,017 registers long). The group clock
  gates of the spares cost 0.72 mW of clock power.
* ``HOLD``'s two-cycle set delay is checked only in test mode, where the APB
  logic runs on ``clk``. The testbench's follower source waits for
  ``s_axis_tready`` before raising ``s_axis_tvalid``, which a stream master
  may not rely on, and a disabling write cut by ``presetn`` is not exercised.
* The kit's extra DRC rules passed on the 1.5 GDS of release-7 (0 errors,
  6,483 s, run record of release 1.5), outside the release run's verdict.
  Density was not checked on the 1.5 GDS, and it carries no fill.

2. Release 1.4
==============

Release 1.4 is commit ``7e2791c``. It is release 1.3 with 63 groups of spare
cells in its base layers (design plan, section 13), laid out anew from the
1.3 netlist with the settings of ``flow/spare.tcl`` and signed off by
``signoff/bude_chn_spare.toml`` against the outline, pins and pin order of
release 1.3. A group holds two scan flops with reset, a clock gate, twelve
gates and its tie cells. The groups stand on a staggered grid of 155 um, with
extra groups at the register file, the APB pins and both streams, and
fill-in groups where the macros pushed the grid aside.

The spares take 2.39% of release 1.3's cell area, within the target of 1% to
3%. Every register lies within 153 um of an unused spare flop and every cell
within 171 um of a complete group, against 200 um (``make spare-check``,
which ``make spare-check-bad`` shows failing). Run spare-3 signed it off
(``SIGNOFF PASS``, 30 checks passed) with setup +0.312 ns, hold +0.048 ns,
``power_mw`` 54.86 mW against 56.34 mW, 48.32 mW at full load against
49.16 mW and 3.941 cycles a sample. The spares cost 0.80 mW, through their
clock gates on the tree. The plan's runs, the cost and the figures are in the
run record of release 1.4.

A clean checkout of the release commit ran
``make signoff SIGNOFF_FLAGS=--release``, which rebuilt releases 1.0 to 1.4,
and all five configurations gave ``SIGNOFF PASS`` with the release bars
(``bude_chn_spare`` 31 checks passed, nothing open). The project's scripts
passed on all five layouts, and ``make spare-handoff`` built the 1.4 package
and passed the view check. That is run release-6. It rebuilt the final DEFs
of releases 1.0 to 1.3 with their sha256s, gave release 1.4's final DEF the
sha256 ``7e48d666...`` and its figures of run spare-3 again.

The following items stay open for release 1.4.

* The chip's antenna check, ``clk`` pin capacitance and patterns for releases
  1.4 and 1.5 are listed in section 1.
* The kit's extra DRC rules passed on the 1.4 GDS (0 errors for the maximum
  rule set, 7,100 s, run record of release 1.4), outside the release run's
  verdict. Density was not checked on the 1.4 GDS, and it carries no fill.

3. Release 1.3
==============

Release 1.3 is commit ``b422ae8``, a speed grade of release 1.2 with the core
clock at 160 MHz (6.25 ns) instead of 137.5 MHz, so that one beam carries
about 40.6 MS/s instead of 34.9. It has the function, registers, outline,
pins and LEF geometry of release 1.2 and lays out the 1.2 netlist anew with
the settings of ``flow/f160.tcl`` and the functional SDC
``constraints/bude_chn_f160_func.sdc``. ``signoff/bude_chn_f160.toml`` signs
it off against the outline, pins and pin order of release 1.2.

A study of the 1.2 netlist at 6.25 ns sorted the paths by class. The SRAM
reads bound the grade, as the SRAMs' access takes 87% of the period, so each
SRAM now takes its clock one tree level ahead of the registers (design plan,
section 12.3). No RTL changed. Run f160-4 signed it off (``SIGNOFF PASS``,
30 checks passed) with setup +0.264 ns, hold +0.044 ns, ``power_mw``
54.06 mW against 56.34 mW, 47.43 mW at full load against 49.16 mW
(``make power``) and 3.941 cycles a sample against 3.98, within its power and
throughput targets. The study, the trials and the figures are in the run
record of release 1.3, and the figures of release 1.3 in section 7 come from
run f160-4.

A clean checkout of the release commit ran
``make signoff SIGNOFF_FLAGS=--release``, which rebuilt releases 1.0, 1.1,
1.2 and 1.3, and all four configurations gave ``SIGNOFF PASS`` with the
release bars (``bude_chn_f160`` 31 checks passed, nothing open). The
project's scripts passed on all four layouts, and ``make f160-handoff``
built the 1.3 package and passed the view check. That is run release-5. It
rebuilt the final DEFs of releases 1.0 to 1.2 with their sha256s and gave
release 1.3's figures of run f160-4 again. Commits after ``b422ae8`` change
records and documents and add the check target ``make slack-classes-bad``.
None of them changes a layout.

The following items stay open for release 1.3.

* Release 1.3's SRAM reads keep the least setup margin, +0.264 ns at the
  slow corner. A faster grade would need a register after the read data and
  a cycle more of latency. Its throughput margin is 1% of its target (3.941
  against 3.98 cycles a sample).
* For release 1.3 the chip must rerun its antenna check (1,599 antenna lines
  of 159 pins differ from release 1.2), generate its patterns (new scan
  order) and take the ``clk`` pin capacitance of 113.8 fF.
* The kit's extra DRC rules passed on its GDS (``make f160-drc-extra``, 862
  rules, 0 errors for the maximum rule set, 7,868 s), outside the release
  run's verdict. Density was not checked on it.
* ``make clock-tree`` holds the skew limits of design plan section 7.5 for
  the registers alone in release 1.3, and the SRAMs to an advance window
  (design plan, section 12.3). Sign-off's own ``clock_skew_ns`` (0.183 ns)
  counts them all.

4. Release 1.2
==============

Release 1.2 is commit ``6ea31bc``. It has the function, clock, outline and
pins of release 1.1 and draws 25.5% less standard-cell power at full load:
40.24 against 54.02 mW at the typical corner (``make power``), and 46.11
against 59.10 mW by sign-off's own measure. A lane now holds its taps for the
job instead of shifting them, through a patch in ``lp/`` applied on top of
the 1.1 patches, and the clock tree aims at a slower edge at the registers.
It is a new layout of the patched sources, built by the stages of release 1.0
with the settings of ``flow/lp.tcl`` and signed off by
``signoff/bude_chn_lp.toml`` against the outline, pins and pin order of
release 1.1. The power breakdown that chose the changes, the trials and the
figures are in the records of run breakdown-1 and of release 1.2.

A clean checkout of the release commit ran
``make signoff SIGNOFF_FLAGS=--release``, which rebuilt releases 1.0, 1.1
and 1.2, and all three configurations gave ``SIGNOFF PASS`` with the release
bars (``bude_chn_lp`` 31 checks passed, nothing open). The project's scripts
passed on all three layouts, and ``make lp-handoff`` built the 1.2 package
and passed the view check. That is run release-4, and the figures of release
1.2 in section 7 come from it.

Commits after ``6ea31bc`` change records and documents, add report targets
of release 1.2 (picture, extra DRC rules, LEF comparison) and add the
full-load power check. None of them changes a layout. The release 1.3 work
then changed SDC, flow and sign-off files that release 1.2 shares, without
changing its layout (the same final DEF in run release-5).

The following items stay open for release 1.2.

* Release 1.2's lane patch was reviewed after it was drafted, not before
  (review table, section 4). Its trial layouts (runs ``lpv-*``) used
  temporary settings that the flow does not keep, so they cannot be rebuilt.
* Release 1.2 keeps the LEF geometry of release 1.1, but its pins' antenna
  data and the ``clk`` pin capacitance (100.8 against 93.9 fF) changed, and
  its scan chains hold the registers in another order, so the chip must
  rerun its antenna check and generate its patterns for 1.2. Its idle share
  rose from 9.2% to 10.7% and its depth-three share from 64.8% to 65.4%.
* ``make power`` holds release 1.2's full load to its 48.61 mW target only
  from commit ``f15e617`` on, after the release run. On the release layout
  it passed at 40.238 mW (run record of release 1.2, section 8).
* The kit's extra DRC rules passed on the 1.2 GDS (``make lp-drc-extra``,
  0 errors for the maximum rule set in each of six parts, 3,371 s), outside
  the release run's verdict. Density was not checked on it.

5. Release 1.1
==============

Release 1.1 is commit ``46269ef``. It adds the ``SAT`` register (node clip
status at 0x0C, interface specification, section 4.4) as an ECO on release
1.0, which stays its base. The RTL, model and testbench changes are patches
in ``eco/`` applied to a copy, ``flow/eco_*.tcl`` patch the routed 1.0
database, and the configuration ``signoff/bude_chn_sat.toml`` holds a
``[frozen]`` table against the 1.0 final DEF and goals on the ECO's size. It
is signed off against the frozen 1.0 layout (ports, pins, pin order,
outline, placement, clock tree). The ECO added 872 cells, removed 476, moved
none, and rerouted 2,346 nets.

A clean checkout of the release commit ran
``make signoff SIGNOFF_FLAGS=--release``, which rebuilt release 1.0 and the
ECO on it, and both configurations gave ``SIGNOFF PASS`` with the release
bars (``bude_chn`` 30 checks passed, ``bude_chn_sat`` 31, nothing open). The
project's own scripts passed on both layouts: scan shift through all four
chains, the power ratios, the gated-flop share, the clock tree limits and
the four-state reset check. ``make eco-handoff`` and ``make handoff`` then
built the 1.1 and 1.0 packages with a clean tree and passed the view check.
That is run release-2, recorded in the run record of release 1.1, and the
figures of release 1.1 in section 7 come from it. Run release-3 repeated
release-2 on a replaced machine with empty caches, with the same verdicts,
the same final DEFs and the same script results (run record of release 1.1,
section 12).

Commits between ``46269ef`` and the release 1.2 work change documents, add
scripts that report without changing the layout (port-slack table, placer
trial, density run) and key the first ECO stage on the fixed 1.0 final DEF,
which left the layout unchanged (run record of release 1.1, section 8).

The following items stay open for release 1.1.

* The clip and clear of one ``SAT`` bit in the same cycle is checked only in
  test mode and for node 1, since a check at the ports cannot steer the two
  into one cycle in functional mode. The two-cycle delay from a clip to its
  ``SAT`` bit is not observable at the ports.
* The ``clk`` skew of the ECO layout is 0.179 ns at the slow corner (limit
  0.25 ns in the design plan, section 7.5, and 0.148 ns in release 1.0) and
  0.098 ns at the fast corner (limit 0.12 ns, and 0.069 ns in release 1.0).
  The ECO joined the ``SAT`` clock gate to the tree net
  ``clknet_4_0__f_clk``, whose load rose from 86 to 133 fF, and the
  coefficient registers' gated branches below it arrive up to 73 ps later.
* The worst setup path of release 1.1 runs through the copied read
  multiplexer of the response registers, ``u_regs.word_addr[0]`` to
  ``rsp_rdata[13]``: +0.260 ns against +0.329 ns of release 1.0.
* On the GDS of release 1.1 the DRC check with the kit's extra rules passed
  (``make eco-drc-extra``, 0 errors for the maximum rule set in each of the
  deck's six parts, 862 rules, 2,853 s with sign-off 1.6d, run record of
  release 1.1, section 7), outside the release run's verdict.
* The block carries no fill, and its GDS breaks the kit's density rules.
  ``make eco-density`` ran sign-off's DRC with ``density = true`` on the
  ECO's GDS and failed 15 rules: the global minimum densities of Activ,
  GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, and the 800 x 800 um
  window coverage of Activ and Metal1 to Metal5 (6 to 15 windows each). The
  macro's area must be filled before tape-out, by the chip's fill step inside
  the L or by the block in a later release. Neither is done.
* The abstract gives the L as a polygon on the OVERLAP layer (checked by
  ``make check-views``), and a placer that reads only its SIZE still sees the
  notch as part of the macro. OpenROAD's global placer is one. In
  ``make eco-placer-trial`` it counted the whole SIZE (2,867,456 um2, against
  2,150,592 um2 of L) as fixed area and would not place a switch stand-in
  that fits only in the notch, so the chip must place the switch there by
  hand. No other placer was tried.

6. Release 1.0
==============

Release 1.0 is commit ``c8efda4``, the block at 137.5 MHz, signed off by run
release-1 (run record of release 1.0). Run release-2 rebuilt its final DEF
with the same sha256 (``e13e36a3...``). The 1.0 RTL is frozen at
``e8de44c``, and release 1.1 changes it only through ``eco/rtl.patch``.

The placed block of release 1.0 is drawn by unit in
``doc/bude_chn_floorplan.png`` by ``make floorplan-picture``, from the placed
DEF. Registers carry their unit's name, and the colour of a gate without one
is inferred from the registers it connects to. The routed layout is drawn in
``runs/bude_chn_route.png``.

The whole sign-off run leaves out the kit's extra DRC rules
(``[decks] extra_rules = false``), as sign-off does at a release of over
10,000 cells. They took over two hours on one core for release 1.0, and are
run apart on the same GDS by ``make drc-extra``. On the GDS of release-1 the
DRC check with them passed (``Number of DRC errors for maximum rule set: 0``,
9,140 s), outside the release run's verdict.

7. Targets and results of releases 1.0 to 1.4
=============================================

Every figure of release 1.4 comes from run spare-3, of release 1.3 from run
f160-4, of release 1.2 from run release-4, of release 1.1 from run release-2
and of release 1.0 from run release-1, unless the cell names another run or
command. Release 1.3's targets are its own where the limit names them. The
two power rows at the end hold the targets of releases 1.2 and 1.3.

The targets of the specification are compared with the results of releases
1.4 and 1.3 in the table below.

+------------------------+----------------------------+------------------------------+------------------------------+
| Target                 | Limit                      | Release 1.4 (spare-3)        | Release 1.3 (f160-4)         |
+========================+============================+==============================+==============================+
| Core clock, slow       | 7.27 ns (1.3: 6.25 ns),    | +0.312 ns at 6.25 ns         | +0.264 ns at 6.25 ns         |
| corner 1.08 V 125 C,   | setup slack >= 0           |                              |                              |
| 5% OCV                 |                            |                              |                              |
+------------------------+----------------------------+------------------------------+------------------------------+
| Hold, all modes, slow  | slack >= 0 with 50 ps      | +0.048 ns (shift, fast)      | +0.044 ns (shift, fast)      |
| and fast corners       |                            |                              |                              |
+------------------------+----------------------------+------------------------------+------------------------------+
| Modes                  | func, shift (and capture)  | all timed at three corners   | all timed at three corners   |
+------------------------+----------------------------+------------------------------+------------------------------+
| Throughput, full tree  | <= 4.0 cycles per sample   | 3.941, ``test=throughput``   | 3.941 (40.6 MS/s),           |
|                        | (1.3: <= 3.98)             |                              | ``test=throughput``          |
+------------------------+----------------------------+------------------------------+------------------------------+
| Size                   | <= 60,000 cells (planned   | 35,097 synthesized (the 1.2  | 35,097 synthesized (the 1.2  |
|                        | 30,000)                    | netlist)                     | netlist)                     |
+------------------------+----------------------------+------------------------------+------------------------------+
| Starting utilization   | 54%                        | -- (outline of 1.3)          | -- (outline of 1.2)          |
| of the L               |                            |                              |                              |
+------------------------+----------------------------+------------------------------+------------------------------+
| Outline                | L, 3:2 box, north-east     | unchanged (frozen against    | unchanged (frozen against    |
|                        | quarter notched            | 1.3)                         | 1.2)                         |
+------------------------+----------------------------+------------------------------+------------------------------+
| Layers                 | Metal1 to TopMetal1,       | the same,                    | the same,                    |
|                        | TopMetal2 free             | ``make check-views``         | ``make check-views``         |
+------------------------+----------------------------+------------------------------+------------------------------+
| Static IR drop         | <= 3% per rail             | 0.114% (sign-off)            | 0.116% (sign-off), 0.152%    |
|                        |                            |                              | worst corner (own)           |
+------------------------+----------------------------+------------------------------+------------------------------+
| Idle power             | <= 18% of full load        | 11.7% (5.65 of 48.32 mW)     | 10.8% (5.13 of 47.43 mW)     |
+------------------------+----------------------------+------------------------------+------------------------------+
| Depth-three tree       | <= 70% of full load        | 65.8% (31.82 mW)             | 65.5% (31.08 mW)             |
+------------------------+----------------------------+------------------------------+------------------------------+
| Flops behind clock     | >= 90%                     | 93.4% of 8,055, 126 spares   | 93.4% of 8,055               |
| gates                  |                            | apart                        |                              |
+------------------------+----------------------------+------------------------------+------------------------------+
| Clock tree             | plan section 7.5           | 0.166 ns skew (sign-off);    | 1.568 ns insertion, 0.183 ns |
|                        |                            | registers 0.167 ns slow,     | skew (sign-off); registers   |
|                        |                            | 0.085 ns fast, SRAMs 0.21 to | 0.183 ns slow, 0.092 ns      |
|                        |                            | 0.30 ns ahead at slow        | fast, SRAMs 0.16 to 0.21 ns  |
|                        |                            |                              | ahead at slow                |
+------------------------+----------------------------+------------------------------+------------------------------+
| DRC, LVS, antennas     | clean                      | 0 markers, pass, pass        | 0 markers, pass, pass        |
+------------------------+----------------------------+------------------------------+------------------------------+
| Coverage               | >= 90% lines and branches  | 100%, 100% (1.2 RTL)         | 100% of 670, 100% of 293     |
|                        |                            |                              | (1.2 RTL)                    |
+------------------------+----------------------------+------------------------------+------------------------------+
| Mutants                | >= 85% all, >= 70% control | 100%, 95%                    | 100%, 95%                    |
+------------------------+----------------------------+------------------------------+------------------------------+
| Scan                   | four chains, equal length  | 2014, 2014, 2014, 2013       | 2014, 2014, 2014, 2013       |
+------------------------+----------------------------+------------------------------+------------------------------+
| Full load, typical,    | release 1.2: <= 48.61 mW   | 48.32 mW at 160 MHz,         | 47.43 mW at 160 MHz,         |
| standard cells         | (10% below 1.1); 1.3:      | ``make power``               | ``make power``               |
|                        | <= 49.16 mW at 160 MHz     |                              |                              |
+------------------------+----------------------------+------------------------------+------------------------------+
| Sign-off ``power_mw``, | release 1.2: <= 53.19 mW   | 54.86 mW (spare-3,           | 54.06 mW (f160-4,            |
| workload               | (10% below 1.1); 1.3:      | ``--record``)                | ``--record``)                |
|                        | <= 56.34 mW                |                              |                              |
+------------------------+----------------------------+------------------------------+------------------------------+

The results of releases 1.2, 1.1 and 1.0 are given in the table below,
against the targets and limits of the table above, row by row.

+------------------------+----------------------------+------------------------------+----------------------------+
| Target                 | Release 1.2 (release-4)    | Release 1.1 (release-2)      | Release 1.0 (release-1)    |
+========================+============================+==============================+============================+
| Core clock, slow       | +0.474 ns                  | +0.260 ns                    | +0.329 ns                  |
| corner 1.08 V 125 C,   |                            |                              |                            |
| 5% OCV                 |                            |                              |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Hold, all modes, slow  | +0.061 ns (shift, fast)    | +0.056 ns (shift, fast)      | +0.055 ns (shift, fast)    |
| and fast corners       |                            |                              |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Modes                  | all timed at three corners | all timed at three corners   | all timed at three corners |
+------------------------+----------------------------+------------------------------+----------------------------+
| Throughput, full tree  | 3.941, ``test=throughput`` | 3.941 (34.9 MS/s),           | 3.941, ``test=throughput`` |
|                        |                            | ``test=throughput``          |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Size                   | 35,097 synthesized         | 36,199 synthesized (patched  | 35,965 synthesized         |
|                        | (patched copy)             | copy)                        |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Starting utilization   | -- (outline of 1.1)        | -- (ECO)                     | 53.9% (place-2)            |
| of the L               |                            |                              |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Outline                | unchanged (frozen against  | unchanged (frozen)           | 2072.64 x 1383.48 um box,  |
|                        | 1.1)                       |                              | die area 2,867,456 um2     |
+------------------------+----------------------------+------------------------------+----------------------------+
| Layers                 | the same,                  | no shape on TopMetal2, none  | the same                   |
|                        | ``make check-views``       | in the notch,                |                            |
|                        |                            | ``make check-views``         |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Static IR drop         | 0.095% (sign-off), 0.121%  | 0.122% (sign-off), 0.184%    | 0.122%, 0.184%             |
|                        | worst corner (own)         | worst corner (own)           |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Idle power             | 10.7% (4.31 of 40.24 mW)   | 9.2% (4.96 of 54.02 mW,      | 9.2% (4.94 of 53.86 mW)    |
|                        |                            | typical), ``make power``     |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Depth-three tree       | 65.4% (26.33 mW)           | 64.8% (34.99 mW),            | 64.8% (34.89 mW)           |
|                        |                            | ``make power``               |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Flops behind clock     | 93.4% of 8,055             | 93.4% of 8,055,              | 93.4% of 8,018             |
| gates                  |                            | ``make gated-flops``         |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Clock tree             | 1.544 ns insertion,        | 1.550 ns insertion, 0.156 ns | 1.545 ns, 0.144 ns;        |
|                        | 0.171 ns skew (sign-off);  | skew (sign-off); 0.179 ns    | 0.148 ns, 0.069 ns         |
|                        | 0.171 ns slow, 0.087 ns    | slow, 0.098 ns fast          |                            |
|                        | fast                       | (``make clock-tree``)        |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| DRC, LVS, antennas     | 0 markers, pass, pass      | 0 markers (main rules),      | 0 markers, pass, pass      |
|                        |                            | pass, pass                   |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Coverage               | 100%, 100% (patched RTL)   | 100% of 663, 100% of 291     | 100% of 642, 100% of 281   |
|                        |                            | (patched RTL)                |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Mutants                | 100%, 95%                  | 100%, 95%                    | 100%, 95%                  |
+------------------------+----------------------------+------------------------------+----------------------------+
| Scan                   | 2014, 2014, 2014, 2013     | 2014, 2014, 2014, 2013,      | 2005, 2005, 2004, 2004     |
|                        |                            | ``make scan-shift``          |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Full load, typical,    | 40.24 mW, ``make power``   | 54.02 mW                     | 53.86 mW                   |
| standard cells         |                            |                              |                            |
+------------------------+----------------------------+------------------------------+----------------------------+
| Sign-off ``power_mw``, | 46.11 mW (lp-2,            | 59.10 mW (eco-1)             | 58.96 mW (signoff-5)       |
| workload               | ``--record``)              |                              |                            |
+------------------------+----------------------------+------------------------------+----------------------------+

8. Commands of earlier releases
===============================

The make targets of releases 1.1 to 1.5 are listed in the table below.
``make signoff`` runs the sign-off and checks of every release in turn.

==================================== ======= ========================================================
Command                              Release What it does
==================================== ======= ========================================================
``make metal-layout``                1.5     The HOLD change mapped onto spares of the released 1.4
                                             layout, only the changed nets routed
``make metal-signoff metal-checks``  1.5     Sign-off of the 1.5 configuration and the project's
                                             scripts on its layout (also run by ``make signoff``)
``make metal-masks metal-masks-bad`` 1.5     The masks that 1.5 changed, from a layer-by-layer
                                             comparison of the 1.4 and 1.5 GDS, and the comparison
                                             seen failing on a GDS with one cell moved
``make metal-handoff``               1.5     The 1.5 hand-off package in ``build/metal/handoff/``,
                                             with the mask comparison
``make metal-bench``                 1.5     The 1.5 testbench in both simulators
``make metal-drc-extra``             1.5     Sign-off's DRC with the kit's extra rules on the 1.5 GDS
``make spare-layout``                1.4     The 1.3 netlist laid out with the spare groups of
                                             ``flow/spare.tcl``
``make spare-signoff spare-checks``  1.4     Sign-off of the 1.4 configuration and the project's
                                             scripts on its layout, the spare check among them (also
                                             run by ``make signoff``)
``make spare-check spare-check-bad`` 1.4     Spare area and distances on a layout, and the check seen
                                             failing on a layout without south-west spares and on one
                                             with a spare flop used
``make spare-handoff``               1.4     The 1.4 hand-off package in ``build/spare/handoff/``
``make spare-drc-extra``             1.4     Sign-off's DRC with the kit's extra rules on the 1.4 GDS
``make f160-layout``                 1.3     The 1.2 netlist laid out at 6.25 ns with
                                             ``flow/f160.tcl``
``make f160-signoff f160-checks``    1.3     Sign-off of the 1.3 configuration and the project's
                                             scripts on its layout (also run by ``make signoff``)
``make f160-handoff``                1.3     The 1.3 hand-off package in ``build/f160/handoff/``,
                                             with its SDC at 6.25 ns
``make f160-drc-extra``              1.3     Sign-off's DRC with the kit's extra rules on the 1.3 GDS
``make f160-clock-tree-bad``         1.3     Runs the clock tree check with an SRAM advance window
                                             that no SRAM meets, and requires it to fail
``make f160-lef-diff``               1.3     Lists every line of the 1.3 abstract that differs from
                                             release 1.2's
``make slack-classes-bad``           1.3     Requires the slack-class script of the 1.3 study to stop
                                             on a line without a slack
``make lp-handoff``                  1.2     The 1.2 hand-off package in ``build/lp/handoff/``
``make lp-drc-extra``                1.2     Sign-off's DRC with the kit's extra rules on the 1.2 GDS
``make eco-layout``                  1.1     The patched copy, its synthesis and the ECO stages on
                                             the 1.0 database
``make eco-signoff eco-checks``      1.1     Sign-off of the ECO configuration and the project's
                                             scripts on the ECO layout (also run by ``make signoff``)
``make eco-handoff``                 1.1     The hand-off package from the ECO's final database in
                                             ``build/eco/handoff/``
``make eco-bench``                   1.1     The patched testbench in both simulators
``make eco-drc-extra``               1.1     Sign-off's DRC with the kit's extra rules on the ECO's
                                             GDS
``make eco-density``                 1.1     Sign-off's DRC with the kit's density rules on the ECO's
                                             GDS, which fails because the block has no fill
``make eco-placer-trial``            1.1     A trial of OpenROAD's global placer on the abstract's L
                                             outline (not a check)
==================================== ======= ========================================================

9. Release 2.0
==============

Release 2.0 carries the function and the 160 MHz clock of release 1.5 in a
rectangle at 70% starting utilization (design plan, section 15, reviewed in
design review section 7). Its own floorplan, macro and pin stages lead into
the later stages of releases 1.0 to 1.5. The pins of unused spares are kept
clear on Metal1 and Metal2, and the spares' tie nets are routed last.
``signoff/bude_chn_rect.toml`` holds it to the targets of release 1.5 and a
die area of at most 1,645,979 um2. Run rect-5 signed it off (SIGNOFF PASS,
29 checks passed, nothing open) after four runs that changed the spare
keep-outs and the state banks' channel; the runs, the paths that decided
them and the comparison with release 1.5 are in its run record. Release 2.0
is commit ``89ca45d``. A clean checkout of it ran ``make signoff
SIGNOFF_FLAGS=--release`` (run release-8, 7,800 s), which rebuilt releases
1.0 to 2.0, and all seven configurations gave SIGNOFF PASS with the release
bars. The project's scripts passed on all seven layouts, every final DEF of
1.0 to 1.5 and the GDS of 1.4 and 1.5 kept their sha256s, 2.0's final DEF
equalled rect-5's (``e2359fdd...``), and ``make rect-handoff`` built the 2.0
package from the clean tree and passed its view check.

Its open items were these. The register skew is 0.237 ns at the slow
corner, against the plan's limit of 0.25 ns, and the SRAM reads keep
+0.138 ns by the flow's extraction, against +0.295 ns in release 1.5; the
causes are one late clock branch and read data registers placed 150 to 300
um from two level banks (release 2.1 run record, section 2). The goal on
its die area was written while the first routing trial ran. The chip takes a
new abstract: pins, straps, antenna data of 163 pins, the ``clk`` pin
capacitance of 119.2 fF, and scan chains of 2,015, 2,015, 2,014 and 2,014
registers. The kit's extra DRC rules passed with 0 errors on its GDS, run
apart from the release (1,612 s). It carries no fill and breaks the kit's
density rules (12 rules in run fill-0).

10. Release 2.1
===============

Release 2.1 is release 2.0 with density fill in its GDS on Activ, Metal1
to Metal5 and TopMetal1 (design plan, section 16, reviewed in design review
section 8). The database is 2.0's final DEF, and only the GDS differs.
``signoff/bude_chn_fill.toml`` holds it to 2.0's targets with the kit's
density rules and extra rules. Run fill-3 gave SIGNOFF OPEN on TopMetal2's
density, since the block draws nothing on the chip's layer, and on a frozen
check that the configuration then carried; that table was taken out in
release 2.2's work, since sign-off's frozen check is for a changed layout,
and ``make fill-frozen`` records that 2.1's DEF is 2.0's. Because a listed
item fails the release bars, ``make signoff`` runs 2.1 without them. The
fill's timing effect was bounded with the flow's extraction, and sign-off's
slack with each endpoint's change added stays at +0.155 ns (setup) and
+0.024 ns (hold). Release 2.1 is commit ``dc56f7f``; run release-9 (8,399 s)
gave SIGNOFF PASS with the release bars on releases 1.0 to 2.0 and 2.1's
verdict with all of fill-3's figures, and ``make fill-handoff`` built the 2.1
package from the clean tree and passed its view check.

Its open items are these. The fill's timing rests on the flow's extraction
with the tiles grounded; the flow's own extraction reads the shift-mode hold
at -0.005 ns with fill. The views of 2.0 are kept. The clock tree with the
tiles, measured after release 2.2's commit (``make fill-clock``, the flow's
extraction), stays within plan section 7.5: skew 0.243 ns slow and 0.085 ns
fast (0.237 and 0.082 without), mean insertion up by 0.029 and 0.011 ns. Metal2 and Metal3 fill stands at the rule's 0.42 um
from wires that are not guarded. A metal change reruns the fill on every
layer. The 2.1 GDS that release-9 built carried write timestamps; since
release 2.2's work the fill step writes none, and the GDS rebuilt then
(``60bede45...``) has fill-3's geometry.

11. Release 2.2
===============

Release 2.2 adds a built-in self-test of the six SRAMs (March C- over seven
data backgrounds, interface specification section 7; design plan section
17, reviewed in design review section 9) and lays the block out again in
2.0's outline with 2.0's pins, held by sign-off's frozen check against
2.0's final DEF; the filled 2.2 is the 2.1 fill step on its GDS. Run bist-10
signed it off (SIGNOFF PASS, 30 checks), and run bist-fill-1 gave the filled
2.2 OPEN on TopMetal2's density alone. The same work corrected release 2.1:
its frozen table was removed, its filled GDS is written without timestamps
and held to a sha256, and netlists are keyed on their RTL's content.
Release 2.2 is commit ``3df0c26``. A clean checkout of it ran ``make
signoff SIGNOFF_FLAGS=--release`` (run release-11, 10,278 s): SIGNOFF PASS
with the release bars on releases 1.0 to 2.0 and 2.2, the filled 2.1 and
2.2 OPEN on TopMetal2's density alone, the project's scripts passed on all
ten layouts, every listed DEF and GDS kept its sha256, and ``make
bist-handoff bist-fill-handoff`` built both packages from the clean tree and
passed their view checks. Its figures, open items and runs are in the
README and in the run record of release 2.2.

12. Release 2.3
===============

Release 2.3 corrects the scheduler so that a disable finishes a block whose
256th sample was accepted in the cycle of the disabling write or earlier, on
an engine that held no other block (interface specification sections 2.3
and 4.2, design plan section 18). Releases 1.0 to 2.2 can lose such a
block: when the disabling write falls one to four cycles after the 256th
sample, no leaf sample of the block comes out and ``STATUS.BUSY`` clears. A
block that completes while another is still in the engine behaves as
before. The testbench run ``test=disable`` shows the fault on the 2.2 RTL
and passes on 2.3's at 6, 8 and 10 lanes.

Release 2.3 is an ECO on 2.2's routed database: three new registers with
their cones, five gates in front of the state register, and 240 logic cells
moved to make room. Outline, pins and supply straps are 2.2's, held by
sign-off's frozen check against 2.2's final DEF. It is not filled. Release
2.3 is commit ``25d6727``. Run release-12 rebuilt releases 1.0 to 2.2 from a
clean checkout of 2.2's files with the release bars, stopped before the
filled 2.2's sign-off, and then, in the same build folder, ran 2.3's
sign-off with the release bars (SIGNOFF PASS, 31 checks), ran its checks
(all passed but the spare pin access) and built its package. Run
release-12c, in the same build folder, ran the filled 2.2's fill checks and
sign-off (OPEN on TopMetal2's density alone) and 2.3's sign-off and checks
again with the later commits' checks. Release 2.3 is not signed off: 9 of
2,982 unused spare pins have an ECO net within one track, a miss listed in
``tb/pending`` that ``make signoff`` runs and goes on with, and ``make
signoff`` has not run in one piece with its files. Its figures, open items
and runs are in the README and in the run record of release 2.3.
