.. -----------------------------------------------------------------------------
.. 2026-12-25-release-2.1.rst  Release 2.1, release 2.0 with density fill
.. -----------------------------------------------------------------------------

==============================
Release 2.1, 2026-12-25
==============================

Release 2.1 is the routed layout of release 2.0 with density fill added to
its GDS on Activ, Metal1 to Metal5 and TopMetal1 (plan section 16). The
database is 2.0's final DEF (``e2359fdd...``), copied as 2.1's, and
``signoff/bude_chn_fill.toml`` holds it to 2.0's by its ``[frozen]`` table.
The fill step is ``flow/fill.py`` on the 2.0 GDS (``0865043a...``), with the
guard of ``flow/fill_guard.py`` read from the final DEF and the timing runs
of ``flow/fill_extract.tcl`` and ``flow/fill_timing.tcl``. ``make
fill-signoff fill-checks`` runs it all after release 2.0 in ``make
signoff``.

Unless a figure names another run, it comes from run fill-3, commit
``1edd529`` (``make build/fill/bude_chn.gds``, ``make fill-checks`` and
``make fill-signoff SIGNOFF_FLAGS=--record``).

1. Density before and after fill
================================

Run fill-0 ran sign-off's DRC with the density deck on the 2.0 GDS as it
was (a copy of the 2.0 configuration with ``density = true``, ``--only
drc``, 1,266 s). Twelve rules failed, with the figures given in the table
below; the deck prints a figure only for a rule that fails. The kit's extra
rules found nothing else. After fill, the deck fails only TopMetal2's
global density (run fill-3). The figures after fill are the figure before
plus the tiles' area from the fill step's report (``build/fill/fill.txt``),
which is not a check.

=========== ================== ================= ============ ====================
Layer       Before (fill-0)    Worst window      Fill         After
=========== ================== ================= ============ ====================
Activ       34.68% (AFil.g)    passes            4.08%        38.76%, passes
GatPoly     passes             --                none         passes
Metal1      33.28% (M1.j)      passes            4.56%        37.84%, passes
Metal2      16.56% (M2.j)      13.71% (M2Fil.h)  20.20%       36.76%, passes
Metal3      22.27% (M3.j)      19.54% (M3Fil.h)  15.21%       37.48%, passes
Metal4      21.99% (M4.j)      17.16% (M4Fil.h)  13.77%       35.76%, passes
Metal5      21.65% (M5.j)      20.93% (M5Fil.h)  21.94%       43.59%, passes
TopMetal1   18.16% (TM1.c)     --                18.33%       36.49%, passes
TopMetal2   0.00% (TM2.c)      --                none         0.00%, open
=========== ================== ================= ============ ====================

The filler cells of the rows carry Activ and GatPoly, so the front end
missed by only 0.32% of the die on Activ, and GatPoly passed as it was. No
attempt on a front-end rule was needed. Activ fill lies in the SRAM halos,
the blocked part of the state bank channel and the die margins, 1.1 um
clear of every cell outline.

2. Margins of release 2.0
=========================

Plan section 16.4 asked for the cause of 2.0's lower margins, which the
fill's coupling eats, before any fill. The worst paths and the clock tree of
run rect-5 were read again from run release-8's sign-off and layout folders
and timed once more on the same DEF and SPEF. Nothing was changed for them.

The SRAM read paths lose 0.17 ns against release 1.5 (level bank 0: +0.162
against +0.328 ns at sign-off). About half of it is on the data side. The
capture registers of level banks 0 and 2 stand 150 to 300 um east of their
pins (mean 158 um, against 58 um in 1.5), because the level channel in
front of the banks is filled to 65% to 69% with window, lane and other logic
(20% to 53% in 1.5). The placement repair put inverter pairs on ten read
nets, each adding 0.124 to 0.141 ns, and they stood there from placement.
The other half is the clock: level banks 0 and 2 hang on the tree's latest
branch, so their lead over their own capture registers fell by about
0.08 ns.

The register skew of 0.237 ns comes from that one branch. It runs from the
root buffer at (665, 550) um 663 um east and back about 390 um west through
a loaded ``sg13g2_buf_8`` and two ``sg13g2_buf_4`` stages, and its 23
registers (scheduler bank state and level bank 0's read flag) arrive
0.117 ns after the tree's mean, against 0.022 ns for the same branch in 1.5.
Without it the skew would be 0.194 ns. It was already late after the tree
was built, and routing and the ECO did not change it. Why the tree builder
fed the level channel's west end from the east branch was not established.

3. Spacing and guard
====================

The fill step was tried on the 2.0 GDS with five settings before plan
section 16 was written, since the plan's figures come from them, and each
trial was timed with the flow's extraction (section 4 gives the method).
The densities and timing changes are given in the table below.

======= ============================================= ========================= =============================
Trial   Setting                                       Fill, Metal2 / 3 / 4      Timing with fill (flow)
======= ============================================= ========================= =============================
a       rule spaces, no guard                         20.5% / 13.0% / 15.0%     setup -0.022 ns (-0.126),
                                                                                clock nets up to +24.8 fF
b       guard 2.0 um beside and 0.5 um round every    12.7% / 8.4% / 9.7%       three layers under 35%
        clock and near-critical wire
g       Metal2 and Metal3 at 0.42 um, guard 1.0 um    20.9% / 14.6% / 16.0%     setup -0.006 ns (-0.109),
        beside, no cover                                                        clock nets up to +24.8 fF
j       as g, and 0.5 um round clock wires but on     20.3% / 14.6% / 13.8%     setup -0.000 ns (-0.103),
        Metal3                                                                  near-critical nets +16.1 fF
k       as j with 2.0 um beside clock wires           16.8% / 12.9% / 12.2%     Metal2 under 35%
======= ============================================= ========================= =============================

Trial a lost 0.256 ns on one SRAM write path, a ``sg13g2_nand3_1`` driving
257 um of wire, whose capacitance rose from 101 to 118 fF, and the clock
nets gained up to 24.8 fF (72%). Metal2 and Metal3 reach 35% only at the
rule's 0.42 um from ordinary wires, so the guard carries the timing. Trial j
became the plan. The review (design review, section 8) then changed the
near-critical list to setup paths only, added TopMetal1 wires, via pads and
a 1 um keep-out round the spare cells, and the neck removal of finding W1.

4. Timing with fill
===================

Neither sign-off nor the flow sees fill that lives only in the GDS. ``make
fill-timing`` extracts the final DEF twice with the kit's rules, once as it
is and once with every metal tile added as one grounded special net, which
the extractor takes as a neighbour of each wire beside, above or below a
tile. A floating tile couples less than a grounded one, so this is an upper
bound. Each mode is timed at both corners on both extractions, and the
change of slack at each endpoint is added to sign-off's slack of the same
endpoint (run rect-5's timing records, the same DEF). The results are given
in the table below.

======== ====== ====== ========= ========= ======== ======== =========== =============
Mode     Corner Check  Flow, no  Flow,     Change,  Change,  Sign-off    Sign-off with
                       fill (ns) fill (ns) near     any      (ns)        change (ns)
======== ====== ====== ========= ========= ======== ======== =========== =============
func     slow   setup  +0.103    +0.004    -0.344   -0.376   +0.162      +0.155
func     slow   hold   +0.312    +0.305    -0.050   -0.050   +0.356      +0.346
func     fast   setup  +1.565    +1.526    -0.050   -0.077   +1.605      +1.568
func     fast   hold   +0.102    +0.101    -0.018   -0.018   +0.120      +0.120
shift    slow   setup  +18.030   +18.010   -0.057   -0.057   +18.073     +18.054
shift    slow   hold   +0.093    +0.074    -0.026   -0.026   +0.144      +0.124
shift    fast   setup  +18.481   +18.475   -0.019   -0.019   +18.509     +18.503
shift    fast   hold   +0.003    -0.005    -0.029   -0.029   +0.032      +0.024
======== ====== ====== ========= ========= ======== ======== =========== =============

The capture mode gives the figures of the shift mode. "Near" is the worst
change at an endpoint within 1.0 ns of sign-off's worst, "any" the worst at
any endpoint that the flow listed. The worst setup endpoint stays
``u_level_bank0.rdata[15]``, and the worst hold endpoint is the
``scan_in[0]`` port path into ``u_apb.hold_addr[3]``. The flow's own
extraction reads the shift mode's hold at +0.003 ns without fill and
-0.005 ns with it. Sign-off reads that endpoint +0.032 ns without fill, so
with the change it keeps +0.024 ns. All nets together gain 6.26% of
capacitance, and the 1,882 nets of setup paths within 0.3 ns gain at most
17.2 fF (slow).

``make fill-timing-bad`` sees the comparison fail on a copy of the fill run
without the shift mode's slack and with one endpoint's slack lowered by
1 ns, and ``make fill-check-bad`` sees the keep-out check fail on a Metal2
tile inside an SRAM keep-out and on a GDS without the Metal3 no-fill shape.

5. Runs
=======

The runs of release 2.1 are given in the table below.

======== ======== ========================================= ================ ==========================================
Run      Commit   Change                                    Stage reached    Result
======== ======== ========================================= ================ ==========================================
fill-0   58a741a  2.0 GDS, density deck                     sign-off DRC     12 density rules fail (section 1)
fill-1   58a741a+ trial j of section 3                      sign-off DRC,    LVS passes (330 s); DRC fails only the
                                                            LVS              filler widths and spaces (AFil.a1 27,
                                                                             AFil.b 9, M2Fil.a1 858, M2Fil.b 633,
                                                                             M3Fil 550, M4Fil 93, M5Fil 29, TM1Fil.a
                                                                             6) and TM2.c (1,405 s)
fill-2   c0e82f8  necks removed                             stopped          frozen: "frozen.start is the final layout
                                                                             itself"; stopped after timing (51 of 51)
fill-3   1edd529  review fixes, 2.1 database as a copy of   sign-off OPEN    section 6
                  2.0's DEF, frozen item listed
======== ======== ========================================= ================ ==========================================

Run fill-1 found the diagonal necks that the review also found (finding
W1): where two squares of the opening meet at a corner, the tile is 0.27 um
wide across the diagonal. The fill step now cuts every width and space
failure of its own tiles out and opens them again. Run fill-2 named the 2.0
DEF as both the final layout and the frozen start, which sign-off refuses.
A byte-for-byte copy as 2.1's database was refused with the same words, so
sign-off's frozen check cannot hold a database that did not change. The
item is listed in ``tb/pending`` as a fault of the command, and ``make
fill-frozen`` compares the two DEFs in its place (it fails against 2.0's
DEF before the tie route).

6. Sign-off
===========

Run fill-3 (``make fill-signoff SIGNOFF_FLAGS=--record``, 1,699 s for the
DRC with the extra rules and density) gave the verdict below. Every other
check passed, and its figures equal run rect-5's: setup +0.162 ns, hold
+0.032 ns, ``power_mw`` 53.80, die area 1,645,978 um2.

::

    OPEN  frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  lvs          11 of 11 items passed, 552 s
    OPEN  drc          3 of 4 items passed, 1699 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN bude_chn_fill (not signed off): 28 passed; open: frozen, drc; not applicable: rebuilt, levels, faults, record

The DRC ran the main and the extra rules with the density deck; the only
marker is TopMetal2's global density, which the block leaves to the chip
(requirements, layers). LVS passed with the tiles and the no-fill shapes in
the GDS. The project's checks on 2.1 (``make fill-checks``) passed: the
keep-out check (132,764 tiles), the timing with fill of section 4 and the
database comparison, each failing on its bad input.

7. Release run
==============

Run release-9 took a clean checkout of the release commit ``dc56f7f`` with
an empty build folder and an empty home, and ran ``make signoff
SIGNOFF_FLAGS=--release`` (8,399 s on eight cores, beside CI for part of
it), then ``make fill-handoff`` (25 s). The verdicts are given below.

::

    SIGNOFF PASS bude_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bude_chn_sat: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_f160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN bude_chn_fill (not signed off): 29 passed; open: frozen, drc; not applicable: rebuilt, levels, faults

Releases 1.0 to 2.0 passed with the release bars, and 2.1 ran without
them with the density deck and the extra rules (DRC 1,623 s); its record
check found all 18 of fill-3's figures again. The project's scripts passed
on every layout, 2.1's fill checks among them (keep-out check, timing with
fill, database comparison, each with its bad input). The final DEFs kept
their sha256s: ``e13e36a3`` (1.0), ``281950f4`` (1.1), ``c54cfbd7`` (1.2),
``e5c0741a`` (1.3), ``7e48d666`` (1.4), ``0888aecd`` (1.5) and
``e2359fdd`` (2.0, and 2.1's copy); so did the GDS of 1.4 (``ae2419e2``),
1.5 (``bb37ce85``) and 2.0 (``0865043a``). The 2.1 package's view check
passed (19 checks, sign-off verdict OPEN read from its run), and its
manifest names ``dc56f7f`` with a clean tree and the filled GDS
``5bbcbf33...``.

The filled GDS of release-9 and of fill-3 differ in 267 records of their
7,210,214, every one a write timestamp (the library's and 266 cells'); the
fill step writes them, where the GDS merge leaves them out, so the 2.1 GDS
has no fixed sha256.

8. Picture
==========

The picture below shows a 60 x 40 um detail of the 2.1 GDS at the
north-west corner of level bank 0 (``make fill-picture``): Metal3 wires in
blue, Metal3 fill in orange, Activ fill in green, and the SRAM's outline in
white hatching. The Activ tiles stand in the SRAM's halo, and the Metal3
tiles keep 2 um from the SRAM.

.. image:: 2026-12-25-release-2.1-detail.png

9. Not done
===========

The fill's effect on the clock insertion of the timing views was not
measured; the views of release 2.0 are kept. The fill bound treats every
tile as grounded and takes no crosstalk. A metal change reruns the fill
step on every layer, so more masks change than the change itself needs.
The 2.1 GDS carries write timestamps (section 7). In a build folder kept
from an earlier commit, a change to a file that is copied into the
sources, such as ``tb/pending``, makes the 2.0 sub-make synthesize the 1.5
netlist again with the 160 MHz constraints, which gives another netlist. A
clean build is not touched (run release-9). It was met when the 2.1 package
was first built in the working build folder after run fill-3; the netlists
and stage files were taken back from run release-8's folder and the 2.0
stages run again, which gave the same final DEF (``e2359fdd...``).
