.. -----------------------------------------------------------------------------
.. integration.rst  Bude-CHN hard macro datasheet for chip integration
.. -----------------------------------------------------------------------------

=====================================
Bude-CHN integration datasheet
=====================================

Bude-CHN is hardened as one flat hard macro, ``bude_chn``, on IHP SG13G2. The
payload processor places it four times, once per uplink beam, with the
subband switch of each beam placed in the notch of the macro's L outline.
This datasheet gives what the chip needs to place, supply, clock, time and
test the macro. The ports and their behaviour are specified in the Bude-CHN
interface specification, and the floorplan is derived in the Bude-CHN design
plan, section 7.

This datasheet describes release 1.2, a low-power layout with the function,
outline and pins of release 1.1, which added the ``SAT`` register as an ECO on
release 1.0 (section 13). Its figures come from run release-4, a clean
checkout of the release commit ``6ea31bc`` that built and signed off all three
layouts: release 1.0 (final DEF sha256 ``e13e36a3...``), release 1.1 (the ECO
on it, ``281950f4...``) and release 1.2 (``c54cfbd7...``). Figures of release
1.1 come from run release-2 and are marked as such where they stand beside
one of 1.2. Every file named below is in the hand-off package of section 10,
which ``make lp-handoff`` builds for release 1.2, ``make eco-handoff`` for
release 1.1 and ``make handoff`` for release 1.0.

Release 1.3 is a speed grade of release 1.2: the same function, registers,
outline, pins and LEF geometry, with ``clk`` at 160 MHz (6.25 ns). The chip
chooses the grade per product, and both stay buildable. What differs for the
chip is given in section 14, which ``make f160-handoff`` serves with its own
package; sections 1 to 13 describe release 1.2.

Release 2.0 is a new abstract: release 1.5 in a rectangle of 1572.00 x
1047.06 um with the switch against its east edge. Its outline, pins,
supplies, clock and port figures are given in section 17, and
``make rect-handoff`` builds its package.

1. Outline
==========

The outline is an L in a 2072.64 x 1383.48 um bounding box with the
north-east quarter removed for the subband switch. The origin is the
south-west corner of the bounding box. The corners of the L are listed in the
table below, counter-clockwise from the origin.

====== ============ ============ =========================================
Corner x (um)       y (um)       Position
====== ============ ============ =========================================
1      0.00         0.00         South-west corner
2      2072.64      0.00         South-east corner
3      2072.64      691.74       East edge, south-east corner of the notch
4      1036.32      691.74       Inner corner of the notch
5      1036.32      1383.48      North edge, north-west corner of the notch
6      0.00         1383.48      North-west corner
====== ============ ============ =========================================

The notch is the rectangle from (1036.32, 691.74) to (2072.64, 1383.48). Its
west side (x = 1036.32) and its south side (y = 691.74) are the inner edges of
the L. The standard-cell rows keep 10.08 um from the west and east edges and
7.56 um from the south and north edges.

The abstract gives the bounding box as its SIZE and the L itself as one
POLYGON on the OVERLAP layer of its OBS, through the six corners of the table
above. A placer that reads the OVERLAP outline leaves the notch free for the
switch, while one that reads only the SIZE sees the notch as part of the
macro. The polygon is read by OpenROAD, which stores it as the two rectangles
of the L, and by KLayout's LEF reader as one polygon. ``make check-views``
requires the OVERLAP shapes to equal the die of the final DEF less the notch.
The abstract declares no SYMMETRY, so each instance is placed in orientation N.

OpenROAD's placer does not use the L. ``make eco-placer-trial`` fixes the
macro in a die 100 um larger than its bounding box to the east and north and
asks the global placer to place a 1000.32 x 660.24 um stand-in for the
switch, which fits only in the notch. The placer counted the whole SIZE,
2,867,456 um2, as fixed area, where the L is 2,150,592 um2, and refused with a
utilization of 239.9%. A chip built with OpenROAD must therefore place the
switch in the notch itself, with a fixed status. The abstract's obstructions
leave the notch free on every layer (section 8).

2. Pins
=======

2.1 Edges
---------

The signal pins lie on four edges, as the specification's floorplan requires.
The edges are named in the table below.

=========== ============================================ ===============================
Edge        Position                                     Interface
=========== ============================================ ===============================
West        x = 0, south half of the west edge           Input stream
South       y = 0, south-west quarter                    APB, clocks, resets, test, scan
Inner east  x = 1036.32 (west side of the notch),        Output stream
            from 10 um north of the inner corner
Inner north y = 691.74 (south side of the notch),        Output stream
            from 10 um east of the inner corner
=========== ============================================ ===============================

Pins on the inner edges end exactly on the edge and reach into the L by the
length given in the pin table. The switch connects to them from inside the
notch on the pin's own layer.

2.2 Pin table
-------------

Every signal pin is listed in the table below with its direction, edge, layer,
centre and shape, sorted by edge and position along the edge. The table is
generated from the final DEF by ``make pin-table`` (script
``scripts/pin_table.py``), and ``make handoff`` fails when the committed table
differs from the layout handed off.

.. include:: integration_pins.rst

3. Supplies
===========

3.1 Supply pins
---------------

The supply pins are the TopMetal1 straps of the block's grid. They run
north-south, 5 um wide, with VDD and VSS alternating every 37.5 um. Straps
in the south-east quarter end on the notch's south edge. The straps are
listed in the table below, generated with the pin table.

.. include:: integration_supply.rst

3.2 Joining the chip grid
-------------------------

TopMetal2 belongs to the chip. The chip's TopMetal2 straps must run east-west
across the macro and join every TopMetal1 strap of their own net that they
cross with a TopVia2 array. A VDD and a VSS TopMetal2 strap must cross the
macro at least every 200 um in y, over the west half and over the south-east
quarter, so every TopMetal1 strap is fed at least every 200 um of its length.

At that pitch the straps add almost nothing to the drop. The full-load current
at the fast corner (75.25 mW at 1.32 V) is 57.0 mA on 27,360 um of
VDD strap, or about 2 uA/um on average. With twice that density, a 5 um
TopMetal1 strap of 0.021 ohm per square (0.0042 ohm/um) drops 0.08 mV (0.006%)
midway between two feeds 200 um apart, and each crossing carries about 0.8 mA.
One TopVia2 cut of 2.2 ohm would drop 1.8 mV (0.13%) there, so every crossing
must carry the full array that the overlap of the two straps holds.

3.3 Static IR drop
------------------

The block's own static drop at each corner in release 1.2 is given in the
table below (run release-4, ``ir_drop.txt`` of the package). It was measured
by ``scripts/ir_drop.tcl`` on the final DEF and the corner's SPEF, under the
full-load activity of the power run, with every TopMetal1 strap fed along its
whole length as the chip's grid would feed it. The drops of the block and of
the chip's grid add, and the specification allows 3% per rail in total, so the
last column is what the chip's grid and package may spend.

====== ==== ========== ========= ========= ======== ================
Corner Rail Supply (V) Power     Drop (mV) Drop (%) Left to the chip
                       (mW)                         (%)
====== ==== ========== ========= ========= ======== ================
slow   VDD  1.08       40.22     1.308     0.121     2.879
slow   VSS  1.08       40.22     1.189     0.110     2.890
typ    VDD  1.20       47.76     1.416     0.118     2.882
typ    VSS  1.20       47.76     1.259     0.105     2.895
fast   VDD  1.32       58.71     1.581     0.120     2.880
fast   VSS  1.32       58.71     1.379     0.104     2.896
====== ==== ========== ========= ========= ======== ================

The worst VDD drop lies in the south-west quarter at (1195.2, 245.7) um, and
the worst VSS drop at (759.8, 363.2) um at slow and typical. Release 1.1
dropped up to 0.184% (run release-2). Sign-off's own analysis of release 1.2
at the typical supply, with its own activity, found 0.095% (run release-4;
release 1.1 0.122%).

4. Clocks
=========

``clk`` clocks the core and ``pclk`` the APB slave, as the specification's
section 5 describes. Each drives one clock tree that starts at its pin. The
insertion delay of release 1.2 from each pin to the register and SRAM clock
pins is given in the table below (run release-4, ``clock_insertion.txt`` of the
package). It was measured by ``scripts/clock_insertion.tcl`` on the final DEF
and the corner's SPEF, at nominal delay and with an ideal edge at the pin,
which is how the timing views count it. The last two columns are the views'
own clock tree paths, read at a 0.05 ns slew on the pin (record of the view
check).

====== ===== ===== ======== ======= ======= ========= =========
Corner Clock Sinks Earliest Mean    Latest  View min  View max
                   (ns)     (ns)    (ns)    (ns)      (ns)
====== ===== ===== ======== ======= ======= ========= =========
slow   clk   7981  1.261    1.382   1.462   1.289     1.490
slow   pclk  81    0.810    0.849   0.874   0.839     0.903
typ    clk   7981  0.804    0.890   0.946   0.828     0.970
typ    pclk  81    0.502    0.529   0.544   0.527     0.570
fast   clk   7981  0.540    0.601   0.640   0.559     0.659
fast   pclk  81    0.332    0.352   0.362   0.352     0.382
====== ===== ===== ======== ======= ======= ========= =========

The skew between register clock pins, as ``make clock-tree`` measures it with
sign-off's derates and the buf_4 driver on the pin, is given in the table
below against the limits of the Bude-CHN design plan, section 7.5.

====== ===== ============ ============ ============ ======
Corner Clock Release 1.2  Release 1.1  Release 1.0  Limit
             (ns)         (ns)         (ns)         (ns)
====== ===== ============ ============ ============ ======
slow   clk   0.171        0.179        0.148        0.25
slow   pclk  0.053        0.041        0.041        0.15
fast   clk   0.087        0.098        0.069        0.12
fast   pclk  0.023        0.015        0.015        0.08
====== ===== ============ ============ ============ ======

Release 1.2 builds a new tree, aimed at a clock-pin slew of 0.18 ns at the
slow corner and 0.15 ns of skew, with 178 ``sg13g2_buf_16``, 326
``sg13g2_buf_8`` and 1,051 ``sg13g2_buf_4``. Sign-off read 95.6 ps of
clock-pin slew at the typical corner (limit 150 ps).

In release 1.1 the ``clk`` skew grew because the ECO joined the new ``SAT`` clock gate to the
tree net ``clknet_4_0__f_clk``, whose load rose from 86 to 133 fF. Its slower
edge reaches the coefficient registers' gated branches below that net up to
73 ps later, and one of them, ``u_regs.g_coef[11].value[4]``, now holds the
latest arrival (1.760 ns at slow, against 1.729 ns for the latest register of
release 1.0). The new registers arrive 1.595 to 1.626 ns at slow, inside the
range of release 1.0.

For balancing, the chip treats the macro's clock pin as a sink with the mean
insertion delay of the corner, so that the macro's registers and the chip's
registers at the other end of each port see the edge at the same time. Every
port budget of section 5 counts from that mean arrival. In scan shift, ``clk``
also clocks the APB slave through ``chn_clkmux``, so the ``pclk`` registers
then hang on the ``clk`` tree.

5. Port timing
==============

5.1 Budgets
-----------

The port budgets of sign-off, and the drivers and loads that they assume, are
given in the table below. Each delay is the external part of the path, counted
from the clock edge as it reaches the block's registers on average (the mean
insertion delay of section 4), not from the clock pin. When the chip's
registers at the other end see the same edge at the same time, the budget is
the chip's own clock-to-output and wire delay for an input, and its wire delay
and setup time for an output.

================= ==================================== ===== =========== =========== ============ ====
Interface         Ports                                Clock Input max   Output max  Driver       Load
                                                             (ns)        (ns)                     (fF)
================= ==================================== ===== =========== =========== ============ ====
Input stream      ``s_axis_tvalid``, ``s_axis_tdata``  clk   3.6         --          sg13g2_buf_4 --
Input stream      ``s_axis_tready``                    clk   --          3.6         --           20
Output stream     ``m_axis_tvalid``, ``m_axis_tdata``, clk   --          2.9         --           10
                  ``m_axis_tuser``, ``m_axis_tlast``
Output stream     ``m_axis_tready``                    clk   2.9         --          sg13g2_buf_4 --
APB               ``apb_psel``, ``apb_penable``,       pclk  10.0        --          sg13g2_buf_4 --
                  ``apb_pwrite``, ``apb_paddr``,
                  ``apb_pwdata``
APB               ``apb_prdata``, ``apb_pready``,      pclk  --          10.0        --           10
                  ``apb_pslverr``
Scan              ``scan_in``                          clk   1.8175 (10) --          sg13g2_buf_4 --
Scan              ``scan_out``                         clk   --          1.8175 (10) --           10
Clocks and resets ``clk``, ``pclk``, ``rst_n``,        --    --          --          sg13g2_buf_4 --
                  ``presetn``
Test              ``test_mode``, ``scan_en``           --    --          --          sg13g2_buf_4 --
================= ==================================== ===== =========== =========== ============ ====

Every minimum delay is 0 ns, so hold is checked as if the chip's side of the
path took no time. The scan ports get a quarter of the clock period, 1.8175 ns
in the functional mode and 10 ns (in parentheses) in the shift and capture
modes, which run ``clk`` at 40 ns. ``rst_n`` and ``presetn`` are asynchronous.
Their assertion reaches every register within one core period (7.27 ns) and
their release is taken in by synchronizers, so they carry no setup or hold
budget. ``test_mode`` and ``scan_en`` are static in functional use.

The input capacitances of the clock, reset and test pins at the slow corner
are given in the table below, for sizing the chip's drivers. They are read
from the slow timing view of release 1.2 (run release-4). The ``clk`` pin
drives the new tree's root and rose from 93.9 fF in release 1.1 (93.3 fF in
release 1.0).

=============== ================
Pin             Capacitance (fF)
=============== ================
``clk``         100.8
``pclk``        18.8
``rst_n``       3.5
``presetn``     3.7
``test_mode``   4.9
``scan_en``     4.9
=============== ================

5.2 Slack at the ports
----------------------

The worst sign-off slack of each port group of release 1.2 in the functional
mode is given in the table below, setup at the slow corner and hold at the
fast corner. It is what the ports keep beyond their budgets. The table is
printed by ``make port-slack SIGNOFF_DIR=build/signoff/lp`` from the timing
records of the release 1.2 sign-off in run release-4. Against release 1.1
(run release-2) the largest changes are the input stream's setup, 0.285 ns
more, and ``scan_out`` setup, 0.362 ns less.

====================================== ============ =============
Ports                                  Setup slow   Hold fast
                                       (ns)         (ns)
====================================== ============ =============
``s_axis_tvalid``, ``s_axis_tdata``    1.228        0.169
``s_axis_tready``                      2.459        0.254
``m_axis_tready``                      1.209        0.216
``m_axis`` outputs                     2.924        0.192
APB inputs                             7.341        0.112
APB outputs                            8.002        0.187
``scan_in``                            3.342        0.190
``scan_out``                           3.029        0.391
====================================== ============ =============

5.3 Timing views
----------------

The timing views give each port's setup, hold and clock-to-output arcs
relative to the clock pins, at the corner's supply, temperature and
parasitics. They are written without the 5% OCV derates that sign-off puts on
every cell and net, and without a driving cell on the clock pins, which the
chip provides. The chip therefore applies its own derates to the macro's delay
arcs as to any cell. Setup and hold arcs are constraints and are not derated
by the chip's cell derates, so the chip keeps a margin of 5% of the clock
insertion and data path delay inside the block on them (at most about 0.2 ns
at the slow corner).

``make check-views`` compares every port arc of each view with sign-off
timing of the same corner and the functional mode. The arcs must agree within
5% of the delay that they span (the port register's clock and the data path),
plus the delay of the buf_4 driver on the clock pin in sign-off's own paths
(0.14 ns at the slow corner), plus 50 ps, because the views leave out the OCV
derates and that driver. In run release-4 the largest difference on release
1.2 was 0.319 ns at the slow corner, on ``scan_out[3]``, against 0.372 ns
allowed (release 1.1: 0.326 ns against 0.362 ns). Arcs that sign-off does not
time from the same clock (``scan_in[0]``, which enters the ``pclk`` domain)
and APB inputs whose worst path sign-off reports from another port are listed
in the check's record as not compared.

6. Resets and test mode
=======================

6.1 Resets
----------

The resets are asserted asynchronously and released synchronously in their own
domain (Bude-CHN interface specification, section 5). The rules for the chip's
reset sequencing are given in the table below.

=============== ======================= =======================================
Reset           Minimum low             Release
=============== ======================= =======================================
``rst_n``       80 ns                   Any time, ``clk`` running, in either
                                        order with ``presetn``
``presetn``     80 ns                   Any time, ``pclk`` running, in either
                                        order with ``rst_n``
=============== ======================= =======================================

Both clocks must run while a reset is low for its minimum length, because the
reset of each domain is seen by the other through synchronizers.

6.2 Test mode
-------------

``test_mode`` changes only while both ``rst_n`` and ``presetn`` are asserted.
With ``test_mode`` high the APB slave runs on ``clk``, the reset
synchronizers are bypassed, and ``scan_en`` opens every clock gate. With
``scan_en`` low the block then works as in functional mode, with the APB
slave on ``clk`` (interface specification, section 6). The chip enters and
leaves scan as follows.

1. Assert ``rst_n`` and ``presetn`` and hold them for at least 80 ns with the
   clocks running.
2. Change ``test_mode`` while both resets stay asserted.
3. Release both resets. In test mode they act on the registers directly, so
   they are released before the first shift or capture edge and held high for
   the whole test, as the shift and capture constraints assume.
4. Shift with ``scan_en`` high and capture with ``scan_en`` low.
5. To leave test mode, assert both resets again, lower ``test_mode``, and
   release the resets as in section 6.1.

7. Scan
=======

The four chains run from ``scan_in[n]`` to ``scan_out[n]`` and shift at 25 MHz
(40 ns) on ``clk`` with ``scan_en`` high. Their lengths in release 1.1 are
given in the table below, as ``make scan-shift`` shifted them in run
release-4. Release 1.2 has the lengths of release 1.1, but its chains are
stitched anew by placement, so the order of the registers differs and test
patterns must be generated for it. In release 1.0 the chains held 2005, 2005,
2004 and 2004 registers.

===== ================ ================= ========= ==========================================
Chain Input            Output            Registers Notes
===== ================ ================= ========= ==========================================
0     ``scan_in[0]``   ``scan_out[0]``   2014      Starts in the APB slave and passes to the
                                                   core through lockup latch
                                                   ``scan_lockup_0_0``
1     ``scan_in[1]``   ``scan_out[1]``   2014
2     ``scan_in[2]``   ``scan_out[2]``   2014
3     ``scan_in[3]``   ``scan_out[3]``   2013
===== ================ ================= ========= ==========================================

A pattern therefore takes 2014 shift cycles, 80.6 us at 25 MHz. The capture
mode runs ``clk`` at the shift rate with ``test_mode`` high and ``scan_en``
low. In functional use the chip holds ``scan_en`` low and drives every
``scan_in`` to a constant, and each ``scan_out`` follows the last register of
its chain.

8. Keep-outs
============

The keep-outs that the chip and the switch rely on are given in the table
below.

========================= ====================== ==========================================
Region                    Layers                 Rule
========================= ====================== ==========================================
Notch                     Every layer            No shape of the block. Output pins end on
                                                 the inner edges.
Whole outline             TopVia2, TopMetal2     No shape of the block. Free for the chip's
                                                 grid and wires.
The L                     Metal1 to TopMetal1    Block only. The chip routes nothing here.
========================= ====================== ==========================================

``make check-views`` checks the first two rules on the abstract and on the
GDS, and both passed on release 1.1 in run release-2.

Sign-off's DRC with the kit's extra rules found no error on the GDS of
either release: on release 1.0 by ``make drc-extra`` in run release-1, and on
release 1.1 by ``make eco-drc-extra`` in an empty build of commit
``813abad`` (862 rules, 2,853 s; release 1.1 run record, section 7). Density
is not part of either run.

The block carries no metal, Activ or GatPoly fill. ``make eco-density`` ran
sign-off's DRC with the kit's density rules on the release 1.1 GDS, and 15
rules failed: the global minimum densities of Activ (35%), GatPoly (15%),
Metal1 to Metal5 (35%) and TopMetal1 and TopMetal2 (25%), and the 25%
coverage of 800 x 800 um windows for Activ and Metal1 to Metal5. The chip
must fill the macro's area to these densities, with the kit's fill rules and
spacing to the macro's shapes, or take a later release of the block with its
own fill. The block's notch obstruction starts one
minimum spacing of each layer past the inner edges, so that pins end exactly
on the edges and no wire or via of the block crosses them.

9. Antenna data
===============

The abstract carries the antenna data of its pins, summarized in the table
below. The chip's router and antenna check read it from the LEF.

=========== ============================================== ================================
Pins        Data                                           Exceptions
=========== ============================================== ================================
87 inputs   ANTENNAGATEAREA, ANTENNAMAXAREACAR,            ``apb_paddr[0]``, ``apb_paddr[1]``,
            ANTENNAMAXSIDEAREACAR, ANTENNAMAXCUTCAR,       ``apb_pwdata[31]`` carry none,
            ANTENNAMODEL OXIDE1                            since no gate reads them
79 outputs  ANTENNADIFFAREA                                None
163 pins    ANTENNAPARTIALMETALAREA and SIDEAREA of the    Three unread inputs
            block's own wire below the pin
=========== ============================================== ================================

The per-pin values are listed in the record of ``make check-views``. A chip
wire into an input of the block counts the gate area given there, and a wire
driven by an output counts the block's driver as its diffusion area. The
block itself passed sign-off's antenna check with no net in fault (run
release-2 for releases 1.0 and 1.1, run release-4 for release 1.2). Release
1.2 has its own wires at the pins, so its partial metal and cut areas differ
from release 1.1's, and ``scan_in[3]`` carries no ANTENNADIFFAREA.

10. Hand-off package
====================

``make lp-handoff`` builds the package of release 1.2 in ``build/lp/handoff/``,
``make eco-handoff`` the package of release 1.1 in ``build/eco/handoff/``
from the ECO's final layout, and ``make handoff`` the package of release 1.0
in ``build/handoff/``. It runs ``make check-views`` and the pin-table comparison first, and
writes ``MANIFEST.txt`` last, with the sha256 of every file, the git commit and
whether the working tree was clean. A failed check leaves no manifest. The
files and the corner each was written at are listed in the table below.

============================== ======================================================= ===========================
File                           Content                                                 Corner
============================== ======================================================= ===========================
``bude_chn.gds``               Layout, the final DEF merged with the cell and SRAM GDS --
``bude_chn.lef``               Abstract with pins, obstructions, L outline, antennas   Written in the slow session
``bude_chn_slow.lib``          Timing view                                             1.08 V, 125 C, max RC
``bude_chn_typ.lib``           Timing view                                             1.20 V, 25 C, typical RC
``bude_chn_fast.lib``          Timing view (SRAMs at their -55 C view)                 1.32 V, -40 C, min RC
``bude_chn.v``                 Netlist without supplies or fill                        --
``bude_chn_pg.v``              Netlist with supplies, without fill                     --
``bude_chn.spef``              Parasitics of the final netlist                         Typical RC
``bude_chn_slow.spef``         Parasitics of the final netlist                         Max RC
``bude_chn_fast.spef``         Parasitics of the final netlist                         Min RC
``sdc/bude_chn_func.sdc``      Functional constraints                                  --
``sdc/bude_chn_shift.sdc``     Scan shift constraints                                  --
``sdc/bude_chn_capture.sdc``   Scan capture constraints                                --
``sdc/bude_chn_common.sdc``    Derates, drivers and loads, read by the three above     --
``power/idle.rpt``             Power, configured with no valid input                   slow, typ, fast
``power/partial.rpt``          Power, tree split to depth three                        slow, typ, fast
``power/full.rpt``             Power, full tree at full load                           slow, typ, fast
``clock_insertion.txt``        Insertion delay of section 4                            slow, typ, fast
``ir_drop.txt``                Static drop of section 3.3                              slow, typ, fast
``check_views.txt``            Record of the view check                                slow, typ, fast
``MANIFEST.txt``               sha256 of each file, commit and tree state              --
============================== ======================================================= ===========================

The constraints place their port delays with ``at_mean_arrival``, a procedure
of the sign-off command's SDC library, which picks the register clock pin
nearest the mean insertion delay as the delay's reference pin. A flow without
that library replaces it by ``-clock`` and a ``-reference_pin`` on such a
register.

The power of the three loads, standard cells only, is given in the table
below for each release (release 1.2 from run release-4, the others from run
release-2, ``make power`` on each layout). The SRAMs add 7.52 mW at full load
at the typical corner.

======= ====== ========= ============ ========= ========== ============
Release Corner Idle (mW) Partial (mW) Full (mW) Idle share Partial share
======= ====== ========= ============ ========= ========== ============
1.2     slow   3.418     21.619       33.105    10.3%      65.3%
1.2     typ    4.307     26.329       40.238    10.7%      65.4%
1.2     fast   5.358     32.747       50.052    10.7%      65.4%
1.1     slow   3.938     28.632       44.270    8.9%       64.7%
1.1     typ    4.963     34.992       54.015    9.2%       64.8%
1.1     fast   6.188     43.497       67.140    9.2%       64.8%
1.0     slow   3.922     28.553       44.150    8.9%       64.7%
1.0     typ    4.943     34.890       53.863    9.2%       64.8%
1.0     fast   6.164     43.371       66.950    9.2%       64.8%
======= ====== ========= ============ ========= ========== ============

The make targets of the package are listed in the table below.

============================== ===========================================================
Target                         What it does
============================== ===========================================================
``make lp-handoff``            Builds and checks the package of release 1.2 and writes
                               its manifest
``make eco-handoff``           Builds and checks the package of release 1.1 and writes
                               its manifest
``make handoff``               Builds and checks the package of release 1.0 and writes
                               its manifest
``make check-views``           Checks the LEF, GDS and timing views against the final DEF
                               and sign-off, and writes ``check_views.txt``
``make check-views-bad``       Runs the check on a LEF with one pin moved and one
                               obstruction removed, on one without the OVERLAP outline
                               and on one with it moved, and requires each fault to be
                               reported
``make pin-table``             Regenerates the pin and supply tables of sections 2 and 3
``make integration-figures``   Measures the insertion delay and the IR drop at each corner
``make port-slack``            Prints the port-slack table of section 5.2 from a sign-off
                               run's timing records
``make eco-placer-trial``      The placer trial of section 1 on the release 1.1 abstract
``make eco-density``           Sign-off's DRC with the kit's density rules on the release
                               1.1 GDS (section 8; fails, the block has no fill)
============================== ===========================================================

11. Open items
==============

The abstract declares no SYMMETRY, and the L is given only on the OVERLAP
layer, so a chip placer that ignores that layer still sees the notch as part
of the macro. OpenROAD's global placer is such a placer (section 1); no
other placer was tried. The timing views carry
no OCV derate (section 5.3). Releases 1.0 to 2.0 have no fill and do not
meet the kit's minimum densities (section 8), which is left to the chip's
flow. Release 2.1 carries its own fill and meets them on every layer it
owns (section 18); TopMetal2 stays the chip's.

12. Registers
=============

The registers that the chip reaches over APB are listed in the table below.
Their fields and behaviour are specified in the Bude-CHN interface
specification, section 4.

========= ============ ====== ========== ======== ==========================================
Address   Name         Access Reset      Release  Description
========= ============ ====== ========== ======== ==========================================
0x00      ``CTRL``     RW     0x00000000 1.0      Bit 0 ``ENABLE``
0x04      ``STATUS``   RO     0x00000000 1.0      Bit 0 ``BUSY``; bit 1 ``HOLD`` from 1.5
0x08      ``MASK``     RW     0x00000000 1.0      Bits 30:0 split mask, bit p-1 for node p
0x0C      ``SAT``      W1C    0x00000000 1.1      Bits 30:0 clip status, bit p-1 for node p
0x40+     ``COEF``     RW     0x00000000 1.0      Bits 15:0 coefficient c(L,k), Q1.15
========= ============ ====== ========== ======== ==========================================

In release 1.0, 0x0C was an undefined address: a read returned zero and a
write was ignored, both with ``apb_pslverr`` high (interface specification,
section 4.1). Before release 1.5, bit 1 of ``STATUS`` is reserved and reads
as zero.

13. Change log
==============

The changes of each release that the chip sees are listed in the table below.

======= ================================================================================
Release Changes
======= ================================================================================
1.0     First release.
1.1     ``SAT`` register at 0x0C: one sticky clip flag per node, cleared by writing
        ones (interface specification, section 4.4). Built as an ECO on the routed
        layout of release 1.0: outline, pins, supply straps and the placement of
        every 1.0 cell are unchanged. The scan chains are nine or ten registers
        longer (section 7). The abstract gives the L as an OVERLAP polygon
        (section 1). Port slack, clock insertion, IR drop and power are those of
        the ECO layout (sections 3 to 5 and 10).
1.2     Same function, registers, outline, pins and LEF geometry as release 1.1.
        A new layout with held lane taps and a new clock tree: 25.5% less
        standard-cell power at full load (section 10). Changed for the chip:
        port slack (section 5.2), clock insertion and skew (section 4), the
        ``clk`` pin capacitance (100.8 fF, section 5.1), the antenna data of the
        pins (section 9), IR drop (section 3.3) and the order of the registers
        in the scan chains (section 7).
1.3     Speed grade of release 1.2 at 160 MHz (6.25 ns): same function, registers,
        outline, pins and LEF geometry. Changed for the chip (section 14): the
        ``clk`` period and the SDC, clock insertion and the SRAMs' scheduled
        clock, port slack, power at 160 MHz, the ``clk`` pin capacitance
        (113.8 fF), the antenna data of the pins and the order of the registers
        in the scan chains.
1.4     Release 1.3 with 63 groups of spare cells in the base layers (section 15):
        same function, registers, outline, pins and LEF geometry. Changed for
        the chip: the ``clk`` pin capacitance (129.0 fF), clock insertion, port
        slack, power, the antenna data of the pins and the placement of the
        registers in the scan chains.
1.5     ``HOLD`` in bit 1 of ``STATUS`` (interface specification, section 4.5),
        made on spare cells of release 1.4 by a change of metal and via masks
        alone (section 16). The abstract equals that of release 1.4. Changed
        for the chip: chain 0 is 2,017 registers long, and the eight masks
        listed in section 16.
2.0     Release 1.5 in a rectangle of 1572.00 x 1047.06 um (section 17): the
        function, registers and ``clk`` period of release 1.5 in a new
        abstract, with the switch against the east edge. Everything the chip
        takes is new: outline, pins by edge, supply straps, port slack,
        ``clk`` pin capacitance (119.2 fF), antenna data, scan chains, power
        and IR drop.
2.1     Release 2.0 with density fill on Activ, Metal1 to Metal5 and TopMetal1
        in its GDS (section 18). The database, abstract and timing views are
        those of release 2.0. Changed for the chip: the GDS, TopMetal2 fill
        over the block, and no chip fill on the block's other layers.
2.2     Memory self-test of the six SRAMs (section 19, interface specification,
        section 7): registers ``MBCTRL``, ``MBSTATUS``, ``MBFORCE`` and
        ``MBFAIL`` at 0x10 to 0x1C, which were undefined addresses before. A
        new layout in the outline, pins and supply straps of release 2.0, so
        the LEF's geometry equals 2.0's; filled as release 2.1. Changed for
        the chip: the four registers, the GDS, the timing views, port slack,
        clock insertion, power, IR drop and the scan chains (2,091 or 2,092
        registers each).
2.3     A disable finishes a block whose 256th sample was accepted by the
        disabling write on an engine that held no other block (interface
        specification, sections 2.3 and 4.2); up to 2.2 such a block could be
        lost. Built as an ECO on the routed layout of release 2.2: outline,
        pins, supply straps and the LEF's geometry are 2.2's, and 240 logic
        cells near the new ones moved to make room for them. Not filled.
        Changed for the chip: the GDS, the timing views, port slack, clock
        insertion, power, IR drop and the scan chains (2,092 registers each).
======= ================================================================================

14. Speed grade: release 1.3 at 160 MHz
=======================================

Release 1.3 runs ``clk`` at 6.25 ns and carries one beam at about 40.6 MS/s
(3.941 cycles a sample, run f160-4). It is a new layout of the netlist of
release 1.2 in the same abstract. Its figures below come from run f160-4
(commit ``5d3c9cd``), whose final DEF has the sha256 ``e5c0741a...``. Run
release-5, a clean checkout of the release commit ``b422ae8``, rebuilt the
same final DEF, signed it off with the release bars and gave the same
figures. ``make f160-handoff`` builds the package in ``build/f160/handoff/``.

14.1 Clocks and constraints
---------------------------

``clk`` has a period of 6.25 ns with a setup uncertainty of 0.218 ns, the
specification's figure. ``pclk`` (20 ns), the scan shift and capture clock
(40 ns) and the port budgets of section 5.1 in ns are those of release 1.2,
so the macro keeps 0.95 ns less of each ``clk`` period for its own paths
from the stream inputs and to the stream outputs. The resets' assertion is
bounded to one core period, now 6.25 ns. The package holds
``sdc/bude_chn_f160_func.sdc``, which sets the period and sources
``sdc/bude_chn_func.sdc``; the shift, capture and common SDC files are
unchanged.

The insertion delay from each pin, as section 4 measures it, is given in the
table below (``clock_insertion.txt`` of the package). The ``clk`` range
includes the six SRAMs, which take their clock one tree level ahead of the
registers so that their reads have time within the shorter period (design
plan, section 12.3). Measured by ``make clock-tree`` at the slow corner, the
registers' skew is 0.183 ns (limit 0.25 ns) and the SRAMs come 0.16 to
0.21 ns before the registers' mean; at the fast corner 0.092 ns (limit
0.12 ns) and 0.09 to 0.11 ns.

====== ===== ===== ======== ======= =======
Corner Clock Sinks Earliest Mean    Latest
                   (ns)     (ns)    (ns)
====== ===== ===== ======== ======= =======
slow   clk   7981  1.165    1.381   1.487
slow   pclk  81    0.811    0.870   0.885
typ    clk   7981  0.733    0.890   0.950
typ    pclk  81    0.506    0.547   0.557
fast   clk   7981  0.489    0.604   0.647
fast   pclk  81    0.339    0.369   0.376
====== ===== ===== ======== ======= =======

The chip balances the macro's clock pin to the mean insertion delay, as for
release 1.2. Sign-off read 94.3 ps of clock-pin slew at the typical corner.

14.2 Pin capacitance
--------------------

The input capacitances at the slow corner, from the slow timing view of
release 1.3, are given in the table below. The root buffer of the new tree
drives a larger first level, so the ``clk`` pin rose from 100.8 fF.

=============== ================
Pin             Capacitance (fF)
=============== ================
``clk``         113.8
``pclk``        20.2
``rst_n``       3.7
``presetn``     3.5
``test_mode``   6.2
``scan_en``     4.9
=============== ================

14.3 Port slack
---------------

The worst sign-off slack of each port group in the functional mode is given
in the table below, as in section 5.2.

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

The macro's worst setup slack is +0.264 ns, on an SRAM read, and its worst
hold slack +0.044 ns, from ``scan_in[0]`` in scan shift at the fast corner.

14.4 Power and IR drop
----------------------

The power of the three loads at 6.25 ns, standard cells only, is given in
the table below (``power/*.rpt`` of the package). The SRAMs add 8.74 mW at
full load at the typical corner. Sign-off's own measure of the workload is
54.06 mW, with 9.13 mW in the clock network; the energy per sample is 0.75%
above that of release 1.2.

====== ========= ============ ========= ========== ============
Corner Idle (mW) Partial (mW) Full (mW) Idle share Partial share
====== ========= ============ ========= ========== ============
slow   4.063     25.483       38.977    10.4%      65.4%
typ    5.130     31.075       47.432    10.8%      65.5%
fast   6.381     38.652       59.003    10.8%      65.5%
====== ========= ============ ========= ========== ============

The block's own static drop is at most 0.152% (VDD, slow corner, 47.26 mW
of the full load), against 3% (``ir_drop.txt`` of the package).

14.5 Antenna data and scan
--------------------------

The LEF's geometry, pins and obstructions equal those of release 1.2. The
antenna data of 159 pins differ (1,599 lines, listed in the run record of
release 1.3), so the chip reruns its antenna check with the 1.3 LEF. The
scan chains keep their lengths (2,014, 2,014, 2,014 and 2,013 registers)
but hold the registers in the new layout's order, so the chip generates its
test patterns for 1.3.

15. Spare cells: release 1.4
============================

Release 1.4 is release 1.3 with 63 groups of spare cells in its base layers,
so that a later change can be made on the metal and via masks alone (design
plan, section 13). A group holds two scan flops with reset, a clock gate,
two each of NAND2, NOR2 and inverters, one each of AND2, OR2, AOI21, OAI21,
XOR2, MUX2 and an 8x buffer, and five tie-low cells, 1,323 cells and
20,575 um2 in all (2.39% of the cell area of release 1.3). Every register
lies within 153 um of an unused spare flop and every cell within 171 um of a
complete group. The spares' inputs are tied low and their flops held in
reset. Each group's clock gate hangs on the ``clk`` tree and stays closed.
Its figures come from run spare-3 (commit ``7e2791c``), whose final DEF has
the sha256 ``7e48d666...``. Run release-6, a clean checkout of the same
commit, rebuilt that DEF, signed it off with the release bars and gave the
same figures. ``make spare-handoff`` builds the package in
``build/spare/handoff/``.

The function, registers, ``clk`` period of 6.25 ns, constraints, outline,
pins and LEF geometry are those of release 1.3. What the chip takes anew is
given in the table below.

======================== ================================================
Item                     Release 1.4
======================== ================================================
``clk`` pin capacitance  129.0 fF at the slow corner (1.3: 113.8 fF)
Antenna data             156 pins, 1,567 lines differ from release 1.3
Scan chains              2,014, 2,014, 2,014 and 2,013 registers, the
                         chains of release 1.3 in a new placement
Clock tree               register skew 0.167 ns (slow), 0.085 ns (fast);
                         SRAMs 0.21 to 0.30 ns ahead (slow)
Setup and hold slack     +0.312 ns (slow), +0.048 ns (shift, fast)
Sign-off ``power_mw``    54.86 mW, with 9.85 mW in the clock network
Full load, typical       48.324 mW (``make power``), idle 11.7%,
                         depth three 65.8%
======================== ================================================

The worst sign-off slack of each port group in the functional mode is given
in the table below, as in section 5.2.

====================================== ============ =============
Ports                                  Setup slow   Hold fast
                                       (ns)         (ns)
====================================== ============ =============
``s_axis_tvalid``, ``s_axis_tdata``    0.423        0.135
``s_axis_tready``                      1.450        0.259
``m_axis_tready``                      0.312        0.256
``m_axis`` outputs                     1.919        0.174
APB inputs                             7.534        0.109
APB outputs                            6.869        0.191
``scan_in``                            2.295        0.145
``scan_out``                           1.549        0.335
====================================== ============ =============

16. Metal revision: release 1.5
===============================

Release 1.5 adds ``HOLD`` in bit 1 of ``STATUS`` (interface specification,
section 4.5) to release 1.4 on spare cells, by a change of metal and via
masks alone: every cell of release 1.4 keeps its master and place, and the
base layers are those of release 1.4. Its figures come from run metal-4
(commit ``834c438``); the release commit is ``2de0258``.
``make metal-handoff`` builds the package in ``build/metal/handoff/`` and
writes the mask comparison beside it, to
``build/metal/flow/reports/gds_masks.txt``.

The masks that changed against release 1.4, from a layer-by-layer comparison
of the two GDS files (``make metal-masks``), are given in the table below.

============================ ==================================================
Masks                        Release 1.5 against release 1.4
============================ ==================================================
Changed                      Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4,
                             Metal5
Unchanged                    every base layer, Metal1, TopVia1, TopMetal1,
                             TopVia2, TopMetal2
============================ ==================================================

The abstract (LEF) equals that of release 1.4, line for line, so the chip's
antenna check and keep-outs stand. ``HOLD`` is held in three new registers
behind their own clock gate, on the ``clk`` tree, reset by ``rst_n``. They
join scan chain 0 between ``u_axis_in.ring_wr_word[2]`` and
``u_axis_in.ring_wr_word[3]``, so the chains are 2,017, 2,014, 2,014 and 2,013
registers long and the chip generates its test patterns for 1.5. The other
figures the chip sees are given in the table below.

======================== ================================================
Item                     Release 1.5
======================== ================================================
``clk`` pin capacitance  129.0 fF at the slow corner, as release 1.4
Clock tree               register skew 0.193 ns (slow), 0.085 ns (fast)
Setup and hold slack     +0.258 ns (slow), +0.048 ns (shift, fast)
Sign-off ``power_mw``    54.75 mW, with 9.84 mW in the clock network
Full load, typical       48.334 mW (``make power``), idle 11.7%,
                         depth three 65.8%
======================== ================================================

17. Rectangular abstract: release 2.0
=====================================

Release 2.0 is release 1.5 in a rectangle at 70% starting utilization, with
the subband switch against the macro's east edge instead of in a notch
(design plan, section 15). The function, registers and the ``clk`` period of
6.25 ns are those of release 1.5, and the RTL is synthesized anew, so
``HOLD`` is ordinary logic. Its figures come from run rect-5, whose layout
scripts and settings are those of commit ``2eee99b``, and whose final DEF has
the sha256 ``e2359fdd...``. Run release-8, a clean checkout of the release
commit ``89ca45d``, rebuilt that DEF, signed it off with the release bars and
gave the same figures. ``make rect-handoff`` builds the package in
``build/rect/handoff/``, with the files of section 10.

17.1 Outline and pins
---------------------

The outline is a rectangle of 1572.00 x 1047.06 um (1,645,978 um2) with its
origin at the south-west corner. The abstract's SIZE is the outline, and
every layer from Metal1 to TopMetal1 is obstructed over the whole die but for
the pins, so a placer that reads only SIZE sees the macro as it is. The
signal pins lie on three edges, given in the table below.

====== ============================== ===== =============================
Edge   Span                           Pins  Interface
====== ============================== ===== =============================
West   x = 0, y 213.36 to 241.08 um   34    Input stream, Metal3
East   x = 1572, y 599.76 to 864.36   41    Output stream, Metal3
       um
South  y = 0, x 10.56 to 697.92 um    91    APB, clocks, resets, test,
                                            scan, Metal2
====== ============================== ===== =============================

Every signal pin is listed in the table below, generated from the final DEF
by ``make rect-pin-table``; ``make rect-handoff`` fails when the committed
table differs from the layout handed off.

.. include:: integration_pins_2.0.rst

17.2 Supplies and IR drop
-------------------------

The supply pins are the TopMetal1 straps given in the table below, running
the full height of the core. TopMetal2 is left to the chip.

.. include:: integration_supply_2.0.rst

The static drop under the full-load activity, fed over every strap, is given
in the table below (``build/rect/handoff/ir_drop.txt``). Sign-off's own
figure is 0.189%.

====== ====== ========== ========= ===========
Corner Net    Power (mW) Drop (mV) Drop (%)
====== ====== ========== ========= ===========
slow   VDD    47.09      2.687     0.249
slow   VSS    47.09      2.161     0.200
typ    VDD    56.02      2.895     0.241
typ    VSS    56.02      2.361     0.197
fast   VDD    68.90      3.206     0.243
fast   VSS    68.90      2.647     0.201
====== ====== ========== ========= ===========

17.3 Clocks and port timing
---------------------------

The constraints are those of release 1.3 (section 14.1). The ``clk`` pin
presents 119.2 fF at the slow corner. The insertion delay from the pins, with
no driver, is given in the table below (``clock_insertion.txt``).

====== ===== ===== ========= ======= ======== ==========
Corner Clock Sinks Earliest  Mean    Latest   Spread
                   (ns)      (ns)    (ns)     (ns)
====== ===== ===== ========= ======= ======== ==========
slow   clk   8088  1.109     1.344   1.487    0.379
slow   pclk  81    0.831     0.880   0.906    0.075
typ    clk   8088  0.700     0.859   0.940    0.240
fast   clk   8088  0.465     0.578   0.625    0.160
fast   pclk  81    0.341     0.368   0.375    0.034
====== ===== ===== ========= ======= ======== ==========

The spread counts the six SRAMs, which take their clock one tree level ahead
(section 14.1): 0.133 to 0.224 ns before the registers' mean at the slow
corner. The registers alone spread by 0.237 ns (slow) and 0.082 ns (fast)
(``make clock-tree``). The worst sign-off slack of each port group in the
functional mode is given in the table below.

====================================== ============ =============
Ports                                  Setup slow   Hold fast
                                       (ns)         (ns)
====================================== ============ =============
``s_axis_tvalid``, ``s_axis_tdata``    0.327        0.138
``s_axis_tready``                      1.473        0.270
``m_axis_tready``                      0.712        0.211
``m_axis`` outputs                     1.497        0.257
APB inputs                             7.013        0.127
APB outputs                            7.406        0.192
``scan_in``                            2.384        0.182
``scan_out``                           2.139        0.295
====================================== ============ =============

17.4 Antenna data, scan and power
---------------------------------

The abstract gives antenna data for 163 of its 168 pins: gate area on 84 of
87 inputs (not on ``apb_paddr[1:0]`` and ``apb_pwdata[31]``, which the block
does not read) and diffusion area on all 79 outputs. The chip runs its
antenna check with them. The scan chains hold 2,015, 2,015, 2,014 and 2,014
registers and shift 2,527 bits in 4,542 cycles (``make rect-checks``). The
power figures are given in the table below.

=============================== =========================================
Figure                          Release 2.0
=============================== =========================================
Sign-off ``power_mw``           53.80 mW, with 9.37 mW in the clock network
Full load, typical              47.264 mW (``make power``)
Idle, typical                   5.433 mW, 11.5% of full load
Depth three, typical            31.058 mW, 65.7% of full load
Flops behind clock gates        93.41% of 8,058, 104 spare flops apart
Setup and hold slack            +0.162 ns (slow), +0.032 ns (shift, fast)
=============================== =========================================

17.5 Spare cells
----------------

The layout carries 52 groups of spare cells (1,096 cells, 1.978% of its cell
area), with the content of section 15 and four NOR2 gates in the groups at
the APB and input stream pins. Every register lies within 149 um of an
unused spare flop, every cell within 171 um of a complete group, and no other
net's wire or via lies on Metal1 or Metal2 over an unused spare's pin or
within one track of it, so a metal-only change reaches every spare without
routing another net again.

18. Filled layout: release 2.1
==============================

Release 2.1 is release 2.0 with density fill in its GDS (design plan, section
16). The database, the abstract, the timing views and every figure of
section 17 are those of release 2.0: the final DEF is 2.0's (sha256
``e2359fdd...``), and only the GDS differs. The figures of this section
come from run fill-3 (commit ``1edd529``), and run release-9, a clean
checkout of the release commit ``dc56f7f``, gave them again. Its sign-off
verdict is SIGNOFF OPEN on one listed item, TopMetal2's density, which is
the chip's. Since a listed item fails the release bars, release 2.1 is
signed off without them. The fill step writes the GDS without timestamps,
and the GDS rebuilt so (sha256 ``60bede45...``) has fill-3's geometry. ``make fill-handoff`` builds the package in
``build/fill/handoff/``, with the filled GDS and the files of section 10.

18.1 Fill
---------

The block fills the layers it owns on the kit's filler datatype, in tiles of
1 to 5 um (TopMetal1 5 to 10 um) drawn in its top cell. The chip takes the
block's density as given in the table below, measured over the die. The
figures after fill are the deck's figure before fill plus the tiles' area
(``build/fill/fill.txt``), since the deck prints a figure only for a rule
that fails.

=========== ============ ========== ============ ======================
Layer       Before fill  Fill       After fill   Minimum (global)
=========== ============ ========== ============ ======================
Activ       34.68%       4.08%      38.76%       35%
GatPoly     above 15%    none       above 15%    15%
Metal1      33.28%       4.56%      37.84%       35%
Metal2      16.56%       20.20%     36.76%       35%
Metal3      22.27%       15.21%     37.48%       35%
Metal4      21.99%       13.77%     35.76%       35%
Metal5      21.65%       21.94%     43.59%       35%
TopMetal1   18.16%       18.33%     36.49%       25%
TopMetal2   0%           none       0%           25%, the chip's
=========== ============ ========== ============ ======================

18.2 What the chip must do
--------------------------

The block draws nothing on TopMetal2, which belongs to the chip. The chip
fills TopMetal2 over the block to the kit's density, and draws no fill of
its own on Activ, GatPoly, Metal1 to Metal5 or TopMetal1 over the block.
The block's GDS carries the kit's no-fill shape (datatype 23) over the
whole die on Activ, Metal1 to Metal5 and TopMetal1, which a fill step that
honours it leaves alone. GatPoly carries none, because the kit limits a
GatPoly no-fill area to 400 x 400 um, so the chip must keep its GatPoly
fill off the block by its own means. The block's tiles keep 1 um from its
edge on Activ to Metal5 and 3 um on TopMetal1, and 2 um from its pins, so
the chip's fill outside the block needs only the kit's spaces to the
block's edge and pins. A chip-level density run counts the block's own
tiles.

A metal change of the block is made on its database, which holds no fill,
and the fill step runs again on the new GDS. Metal1 and Metal2 fill keeps
1 um from every spare cell, so the unused spare pins stay as clear as
section 17.5 gives them.

18.3 Timing
-----------

The timing views of release 2.0 are kept. Neither sign-off's extraction nor
the flow's sees the tiles, so their effect was bounded by extracting the
final DEF with the tiles as one grounded net (``make fill-timing``). The
largest change of slack at an endpoint within 1.0 ns of sign-off's worst
was -0.344 ns (setup, slow) and -0.050 ns (hold), and sign-off's slack with
each endpoint's change added stays at +0.155 ns (setup, slow) and +0.024 ns
(hold, shift mode, fast corner). The port paths are among the endpoints
compared. The clock wires keep a guard of 1 um from the tiles (design
plan, section 16.4). With the tiles, by the flow's extraction (``make
fill-clock``, measured after release 2.2's commit), the register skew is
0.243 ns at the slow corner and 0.085 ns at the fast one (0.237 and 0.082
without), and the mean insertion of ``clk`` grows by 0.029 and 0.011 ns.

19. Memory self-test: release 2.2
=================================

Release 2.2 adds a built-in self-test of the six SRAMs (interface
specification, section 7; design plan, section 17). It is a new layout of
the 2.0 function with the test logic, in 2.0's outline with 2.0's pins and
supply straps: sign-off's frozen check holds its ports, pin shapes, pin
order and outline to 2.0's final DEF, so the chip takes 2.2's abstract in
2.0's place. The figures of this section come from run bist-10 (final DEF
sha256 ``ef0dc2b5...``), unless a figure names another run. Release 2.2
is commit ``3df0c26``; run release-11, a clean checkout of it, rebuilt the
same DEF and signed it off with the release bars. ``make bist-handoff``
builds the package in ``build/bist/handoff/`` with the files of section 10,
and ``make bist-fill-handoff`` the same package with the filled GDS.

19.1 Running the test
---------------------

Software runs the test with the block disabled, as in the steps below.

1. Wait for ``STATUS.BUSY`` to clear after the last disabling write, with
   ``CTRL.ENABLE`` clear.
2. Optionally write ``MBFORCE`` with zero (its reset value).
3. Write ``MBCTRL`` with ``START`` = 1. The write ends with ``apb_pslverr``
   low when the test starts, and high when it is refused.
4. Poll ``MBSTATUS`` until ``DONE`` is set. The test takes 17,926 ``clk``
   cycles from the starting write, 112.0 us at 6.25 ns.
5. Read ``MBSTATUS`` and ``MBFAIL``. ``FAIL`` clear means that every compare
   of every macro matched. With ``FAIL`` set, ``MACRO_FAIL`` gives each
   failing macro, and ``MBFAIL`` the first failing compare: the macro (the
   lowest number where several failed together), the address, the data
   background and the march element.
6. Enable the block as usual. The memories hold test patterns, which the
   processing does not read before writing them, so the stream's output is
   the same as after power-up.

While the test runs, ``s_axis_tready`` and ``m_axis_tvalid`` stay low, an
enable is refused, and ``presetn`` may be pulsed without disturbing the test.
A core reset stops the test and clears its registers. The macro numbers
are: 0 to 3 for level banks 0 to 3 (256 x 32), and 4 and 5 for state banks 0
and 1 (256 x 64).

A production test can check the compare and the result path itself, before
the real test, by writing ``MBFORCE`` with a macro mask, an address, a
background and an element, and expecting exactly that result; the forced
compare fails on a good memory. ``MBFORCE`` must be written back to zero for
the real test. With ``ELEMENT`` = 7 the test fails five times at one address,
and ``MBFAIL`` must show element 1.

19.2 What it finds
------------------

The test is March C- over all 256 words of each macro, with seven data
backgrounds (solid, checkerboard and column stripes of 2 to 32 bits), at the
grade's clock. It finds cells stuck at 0 or 1, transition faults, address
decoder faults, and inversion, idempotent and state coupling between cells
of different words and between bits of one word. ``make bist-faults`` runs
the test on the routed design's RTL with a model of both macro types into
which one fault is set at a time: 54 faults (stuck-at, transition, coupling
within a word and between words, state coupling, two addresses on one
word), spread over the six macros, addresses 0 to 255 and bits up to 63,
were each found with the right macro, address, background and element.

It does not find data retention faults, stuck-open and read-disturb faults
that need two reads in a row, neighbourhood pattern-sensitive faults, faults
that show only at another clock, voltage or temperature than the chip
applies, or faults in the macros' functional inputs and their byte masks,
since the test reaches the arrays through the macros' test inputs. Those
inputs and the logic round the macros are covered by scan.

19.3 Power and IR drop during the test
--------------------------------------

All six macros are accessed in every cycle of the test. The power over a
window of 17,536 cycles inside the test, from a gate-level run of the
routed netlist (``make bist-test-power``), is given in the table below at
the typical corner. The macros' share rests on the typical Liberty of the
SRAMs, so it is an estimate.

============================== ============ ============
Item                           Power (mW)   Share
============================== ============ ============
SRAMs                          34.42        73.1%
Standard cells                 12.69        26.9%
Of those, the clock network    5.91         --
Total                          47.11        100%
============================== ============ ============

The timer takes the macros' read and write energies as independent; with
each cycle costed as one read or one write the total is 53.82 mW. The
static IR drop with the test's activity is at most 0.182% of the supply
(limit 3%). At full load the standard cells draw 48.71 mW at typical (limit
49.16 mW).

19.4 Layout and timing
----------------------

The test logic adds 307 registers, all behind clock gates that open only
while the test runs: 29 beside each macro (the test access, the data
decoder and the compare) and 113 in the controller. The macros' test clock
pins share each macro's ``A_CLK`` net, so both see the same clock and the
same advance (section 14.1); ``make clock-tree`` shows them 0.000 ns apart.
Sign-off (run bist-10) gave setup slack +0.228 ns at the slow corner and
hold slack +0.056 ns, ``power_mw`` 55.11 mW (limit 56.34), and 0.205% of
static IR drop. The register skew is 0.236 ns at the slow corner and
0.090 ns at the fast one, and the APB clock's insertion is 1.029 ns
at the slow corner. The read data registers stand 45.4 um from their
pins on average (2.0: 77.5 um). The four scan chains hold 2,092, 2,091,
2,091 and 2,091 registers, the test registers among them.

With fill, by the flow's extraction (``make bist-fill-clock``), the register
skew is 0.252 ns at the slow corner, 2 ps over the design plan's 0.25 ns
(section 7.5), and 0.091 ns at the fast one; the mean insertion of ``clk``
grows by 0.021 and 0.008 ns. The latest clock pin is an unused spare flop.
The chip's timing of the block's ports comes from the views, which are
written without the tiles (section 18.3).
