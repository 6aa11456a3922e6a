.. -----------------------------------------------------------------------------
.. 2026-12-25-release-1.4.rst  Release 1.4, the 160 MHz grade with spares
.. -----------------------------------------------------------------------------

==============================
Release 1.4, 2026-12-25
==============================

Release 1.4 is release 1.3 with spare cells in its base layers: the same
function, clock, outline and pins, and 63 groups of spare cells (plan
section 13), so that a later change can be made on the metal and via masks
alone. It is a new layout of the 1.3 netlist, built by the stages of release
1.0 with the settings of ``flow/spare.tcl``, and signed off by
``signoff/bude_chn_spare.toml`` against the outline, pins and pin order of the
1.3 final DEF. A new layout was chosen over spares in the free sites of the
routed 1.3 layout, so that the placer keeps the logic clear of the groups and
every tool treats them as ordinary cells (plan section 13).

Unless a figure names another run, it comes from run spare-3 at commit
``7e2791c`` (``make spare-layout``, ``make spare-checks`` and
``signoff run signoff/bude_chn_spare.toml --record``), whose final DEF has the
sha256 ``7e48d666...``. Run release-6 rebuilt it from a clean checkout of that
commit (section 8).

1. Targets and results
======================

=============================== ===================== ===================
Figure                          Target                Release 1.4 (spare-3)
=============================== ===================== ===================
Period of ``clk`` (sign-off)    <= 6.25 ns            6.25 ns
Setup slack, slow, 5% OCV,      >= 0                  +0.312 ns
uncertainty 0.218 ns
Hold slack, fast, every mode,   >= 0                  +0.048 ns (shift)
50 ps
Throughput, full tree           <= 3.98 cycles a      3.941
                                sample
Sign-off ``power_mw``           <= 56.34 mW           54.86 mW
Full load, typical,             <= 49.16 mW           48.324 mW
``make power``
Idle and depth-three shares     <= 18%, <= 70%        11.7%, 65.8%
Flops behind clock gates        >= 90%                93.41% of 8,055,
                                                      126 spares apart
Spare area                      1% to 3% of 1.3's     2.389%
                                cell area
Register to unused spare flop   <= 200 um             152.5 um worst
Cell to a group's gates and mux <= 200 um             170.5 um worst
=============================== ===================== ===================

2. Spare placement runs
=======================

The grid was judged on the placed layout by the distances and the area
before any group was routed. The runs are given in the table below. Runs
spare-a to spare-f are trials in the working tree, judged with the spare
check or an earlier form of it on the placed or routed layout.

======= ======================================== ====== ======= ========== ===========
Run     Grid and fill-in                         Groups Area %  Worst cell Verdict
                                                                (um)
======= ======================================== ====== ======= ========== ===========
spare-a 170 um, 4 extra groups                   50     1.9     208.6      fails 200
spare-b 170 um, a fifth extra group between the  51     2.0     202.4      fails 200
        state banks (routed: flow setup +0.094)
spare-c 170 um, fill-in at 165 um from a centre  87     3.4     -          fails 3%
spare-d 170 um, fill-in at 190 um from a far     92     3.6     183.3      fails 3%
        corner
spare-e 160 um, fill-in at 190 um                60     2.3     200.9      fails 200
spare-f 160 um, fill-in at 180 um                103    4.0     -          fails 3%
spare-2 155 um, fill-in at 183 um                63     2.44    172.3      passes
spare-3 as spare-2, spare flops held in reset    63     2.39    170.5      passes
======= ======================================== ====== ======= ========== ===========

The grid's own guarantee is the lattice radius plus half a group, 181 um
for 155 um, so a fill-in distance below it filled the whole core (spare-c,
spare-d, spare-f) and one above it left cells that later moved beyond
200 um (spare-e). A fill-in at 183 um adds groups only where the macros
pushed grid groups aside: 4 of them, two north of the upper level banks
below the notch, one south of the state banks and one at the die's
south-west corner.

Spare-2 passed sign-off but for the record figures, and failed
``make power``: its spare flops, with a tied data input and no reset, were
unknown in the four-state simulation, so 63 enable nets were unknown for part
of the measurement window. In spare-3 every spare input is tied low, the
flops' resets too, so they hold 0 and their group's clock gate stays closed
from the start. The tie-high cell went with it.

3. Cost against release 1.3
===========================

The cost of the spares is given in the table below, against run f160-4.

=============================== ============= ============= ============
Figure                          1.3 (f160-4)  1.4 (spare-3) Change
=============================== ============= ============= ============
Cells, macros included          45,384        47,009        +1,625
Cell area, macros aside (um2)   861,185       886,068       +24,883
Spare cells (um2)               -             20,575        +20,575
Leakage of the spares, typ      -             0.27 uW       +0.27 uW
Setup slack, sign-off           +0.264 ns     +0.312 ns     +0.048 ns
Hold slack, sign-off            +0.044 ns     +0.048 ns     +0.004 ns
Sign-off ``power_mw``           54.06 mW      54.86 mW      +0.80 mW
``clock_power_mw``              9.13 mW       9.85 mW       +0.72 mW
Full load, typical              47.432 mW     48.324 mW     +0.892 mW
Idle, typical                   5.130 mW      5.652 mW      +0.522 mW
=============================== ============= ============= ============

The spares' own leakage is negligible. The power rose through the clock: the
63 group clock gates are sinks of the tree, each with its latch clocked in
every cycle, and the tree gained buffers for them. The ``clk`` pin
capacitance rose from 113.8 to 129.0 fF. The area beyond the spares
(+4,308 um2) is the repair of a different placement. Timing did not lose:
the groups stand in rows that the placer left to the logic around them.

4. Clock tree
=============

``make clock-tree`` gave a register skew of 0.167 ns at the slow corner
(limit 0.25 ns) and 0.085 ns at the fast corner (limit 0.12 ns), over 8,101
sinks, the spare flops included. The SRAMs come 0.21 to 0.30 ns (slow) and
0.09 to 0.13 ns (fast) before the registers' mean, within the windows of plan
section 12.3. Sign-off's clocks check passed (18 of 18) with
``clock_skew_ns`` 0.166 and ``port_skew_ns`` 0.073.

5. Scan and function
====================

The spares are placed after the chains are stitched, so the chains hold the
registers of release 1.3 in the same order as its first placement, 2,014,
2,014, 2,014 and 2,013 long, and ``make scan-shift`` shifted 2,526 bits
through each. Sign-off's equivalence with the 1.3 netlist, its RTL check and
its gate-level simulation passed with the spares in the netlist, and no spare
needed an entry in the configuration.

6. Abstract
===========

The LEF's geometry, pins and obstructions equal those of release 1.3. The
antenna data of 156 pins differ (1,567 lines, every one listed in
runs/2026-12-25-release-1.4-lef.txt by ``make spare-lef-diff``), because the
nets behind the pins are routed anew. The chip reruns its antenna check with
the 1.4 LEF, takes ``clk`` at 129.0 fF, and generates its test patterns for
1.4, whose chains keep their lengths but not their placement.

7. Layout picture
=================

The routed layout, with the spare groups marked (``make spare-picture``):

.. image:: 2026-12-25-release-1.4.png

8. Sign-off
===========

Run spare-3 gave::

    PASS  frozen       4 of 4 items passed, 415 s
    PASS  slack        51 of 51 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bude_chn_spare: 30 passed; not applicable: rebuilt, levels, faults, record

Run release-6 is a clean clone of the release commit ``7e2791c`` with an
empty ``build/`` folder and an empty home, which ran
``make signoff SIGNOFF_FLAGS=--release`` (4,136 s, beside the extra DRC
rules and the work on release 1.5) and then ``make spare-handoff`` (20 s). It
rebuilt releases 1.0 to 1.4 and signed off all five with the release bars.
The last lines of each were::

    SIGNOFF PASS bude_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bude_chn_sat: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_f160: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bude_chn_spare: 31 passed; not applicable: rebuilt, levels, faults

The project's scripts passed on all five layouts: scan shift, power and its
ratios, gated flops, the clock tree, the four-state reset check, and on
release 1.4 the spare check and its two bad layouts::

    PASS spare area: 20,575.3 um2 of 1,323 spare cells is 2.389 % of the reference's 861,185.0 um2 (bar 1.00 to 3.00 %)
    PASS spare registers: worst ... at 152.52 um from spare_g23_flop_0, 0 of 8,055 registers beyond 200.00 um of an unused spare flop
    PASS spare gates: worst _32814_ at 170.46 um from group 22, 0 of 45,680 cells beyond 200.00 um of a complete gate set
    FAIL spare registers: worst ... at 830.28 um from spare_g36_flop_0, 3,159 of 8,055 registers beyond 200.00 um of an unused spare flop

The final DEFs came out with the sha256s ``e13e36a3...`` (1.0),
``281950f4...`` (1.1), ``c54cfbd7...`` (1.2), ``e5c0741a...`` (1.3) and
``7e48d666...`` (1.4), and the sign-off figures of release 1.4 equal those
of run spare-3 (104 figures, the RTL simulation's run time aside). The 1.4
package's view check passed (20 checks), and its manifest names ``7e2791c``
with a clean tree. The release's GDS has the sha256 ``9dc28f74...``; it equals
the GDS of run spare-3 record for record but for the header's dates, which
the GDS merge wrote until release 1.5's commits (record of release 1.5).
The ECO of release 1.5 starts only from the final DEF with the sha256
``7e48d666...`` (``metal/spare_release.sha256``).

Beside the release run, sign-off's DRC ran with the kit's extra rules on the
1.4 GDS of run spare-3 (the command of ``make spare-drc-extra``), which
equals release-6's GDS but for the header's dates: ``PASS drc 3 of 3 items
passed``, ``Number of DRC errors for maximum rule set: 0``, in 7,100 s on two
cores. Density was not checked.

9. Open
=======

- The grid was judged at placement by the distances and the placement's
  worst slack alone. The slack by class and the three power loads were
  measured only on the routed layouts (spare-2 and spare-3), not at
  placement.
- Spares can only be reached where no other net's wires lie over their pins.
  The 1.5 ECO had to route 15 neighbouring nets again for that (record of
  release 1.5). The next base would keep routing blockages on Metal1 and
  Metal2 over the spares' pins, which the router then leaves free.
- Each group's clock gate is a sink of the tree and its latch is clocked in
  every cycle: 0.72 mW of clock power for 63 gates.
- The chip must rerun its antenna check, generate patterns for 1.4 and take
  the new ``clk`` capacitance.
- Density was not checked, and the block carries no fill.
- Items carried from release 1.3 stay open, as the README lists them.
