.. -----------------------------------------------------------------------------
.. 2026-12-25-release-2.0.rst  Release 2.0, release 1.5 in a rectangle
.. -----------------------------------------------------------------------------

==============================
Release 2.0, 2026-12-25
==============================

Release 2.0 carries the function and clocks of release 1.5 in a rectangle
of 1572.00 x 1047.06 um at 70% starting utilization, with the subband switch
against the east edge instead of in a notch (plan section 15). It is a new
layout of the 1.5 RTL, synthesized anew, built by the shared stages with the
rectangle's own floorplan, macro and pin stages and the settings of
``flow/rect.tcl``, and signed off by ``signoff/bude_chn_rect.toml``, which has
no ``[frozen]`` table. It carries spare groups whose unused pins no other net
reaches on Metal1 or Metal2.

Unless a figure names another run, it comes from run rect-5, whose layout
scripts and settings are those of commit ``2eee99b`` (``make rect-layout``,
``make rect-checks`` and ``signoff run signoff/bude_chn_rect.toml --record``).

1. Targets and results
======================

The targets of release 2.0 and the results of run rect-5 are given in the
table below.

=============================== ===================== =========================
Figure                          Target                Release 2.0 (rect-5)
=============================== ===================== =========================
Die area (sign-off)             <= 1,645,979 um2      1,645,978 um2
Starting utilization            70%                   70.09%
Period of ``clk`` (sign-off)    <= 6.25 ns            6.25 ns
Setup slack, slow, 5% OCV,      >= 0                  +0.162 ns
uncertainty 0.218 ns
Hold slack, fast, every mode,   >= 0                  +0.032 ns
50 ps
Throughput, full tree           <= 3.98 cycles a      3.941
                                sample
Sign-off ``power_mw``           <= 56.34 mW           53.80 mW, clock 9.37 mW
Full load, typical,             <= 49.16 mW           47.264 mW
``make power``
Idle and depth-three shares     <= 18%, <= 70%        11.5%, 65.7%
Flops behind clock gates        >= 90%                93.41% of 8,058, 104
                                                      spares apart
Clock tree, registers           skew <= 0.25 ns slow, 0.237 ns, 0.082 ns
                                <= 0.12 ns fast
SRAM clock advance              0.05 to 0.35 ns slow, 0.133 to 0.224 ns,
                                0.02 to 0.20 ns fast  0.059 to 0.104 ns
Clock-pin slew, typical         <= 150 ps             99.6 ps
Static IR drop                  <= 3% per rail        0.189%
Spare area                      1% to 3%              1.978%
Register to unused spare flop   <= 200 um             148.7 um worst
Cell to a complete gate set     <= 200 um             170.5 um worst
Unused spare pins reached by    none                  0 of 2,872
other nets on Metal1, Metal2
=============================== ===================== =========================

2. Outline: plan and layout
===========================

The floorplan stage derives the outline from the synthesized netlist as
plan section 15.1 does, and the figures agree. The plan's figures and the
layout's are given in the table below.

================================ ===================== =====================
Item                             Plan                  Layout (rect-5)
================================ ===================== =====================
Standard cells with scan flops   769,313 um2           769,313 um2
Die                              1572.00 x 1047.06 um  1572.00 x 1047.06 um
Starting utilization             70.1%                 70.09%
Band between the macro groups    357 um                357 um
Rows after placement repair      near 77%              63.0% to 78.3% by
                                                       quarter
Spare groups                     about 48 to 52        52 (44 grid, 4 extra,
                                                       4 fill-in)
Spare area                       about 2.1%            1.978%
Scan chains                      8,058 registers, one  2015, 2015, 2014,
                                 apart                 2014
Farthest sink from ``clk``       1.9 mm                ``clk`` at x 697.92 um
Insertion, slow                  at most 1.63 to       1.568 to 1.805 ns
                                 1.82 ns
Static IR drop                   below 0.3%            0.189%
================================ ===================== =====================

The area saved is 504,614 um2 (23.5%) against the L's drawn 2,150,592 um2,
and 1,221,478 um2 (42.6%) against the 2,867,456 um2 of its bounding box,
which sign-off counts as the die area of releases 1.0 to 1.5.

3. Runs that decided the floorplan
==================================

The runs are given in the table below. The setup and hold figures are the
flow's own extraction at the end of the layout, except where sign-off is
named.

======== ======== ========================================= ================ ==========================================
Run      Commit   Change                                    Stage reached    Result
======== ======== ========================================= ================ ==========================================
rect-0   b1e3a12  plan as written: state banks flush west,  final layout     overflow 0; setup +0.104 ns, hold
         less V1  clock and enable pins of spares open                       +0.047 ns; 46 of 2,872 unused spare
                                                                             pins reached by other nets
rect-1   b1e3a12  clock gate's SCE kept covered (review V1) final layout     the same final DEF as rect-0
rect-2   d3e8f1d  closed pockets around the spares' clock   sign-off FAIL    0 of 2,872 pins reached; sign-off setup
                  and enable pins                                            +0.159 ns, hold +0.060 ns; clock slew
                                                                             332 ps, capacitance 332 fF
rect-3   89e8259  state banks 100 um in from the west edge  final layout     setup -0.859 ns, 3 limit violations
rect-4   89e8259+ partial blockage of 25% over the state    detailed place   1,092 cells in the channel
                  bank channel                                               after legalization; stopped
rect-5   2eee99b  channel blocked but for the four rows     sign-off PASS    section 1
                  below bank 0
======== ======== ========================================= ================ ==========================================

Runs rect-0 and rect-1 were the first trials of the new stage scripts, made
while the plan was under review. The review's finding V1 (design review,
section 7) left the routing unchanged: no net of rect-0 used the part of the
clock gate's SCE pin that the fix covered, and rect-1's final DEF has the
same sha256 (``5eaf65cd...``). The spare check's new pin access measure then
found 46 unused spare pins under other nets, every one of them a pin on a
group's clock or enable net, which the keep-outs had left open so that the
tree and the enable could reach them. Run rect-2 gives each of those pins a
pocket of 0.36 um, closed all round by the obstruction, so that only a net
with a pin inside can reach it, and no pin was reached.

Sign-off failed rect-2 on two nets. Both ran from below the state banks into
the 60 um channel between them, which opened only to the east because the
banks stood flush with the west core edge, and round the banks' east end.

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap34450/X 332.2 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 332.27 ps (at most 150), u_window.g_bank[1].g_slot[4].value[44]$_DFF_P_/CLK; 12 of 8163 pins over

The buffer ``max_cap34450`` (``sg13g2_buf_1`` at 518, 724 um) drove five
loads at x 311 to 384 um, y 875 to 883 um, inside the channel, over 0.32 pF
of wire. The clock leaf buffer at 448, 716 um drove two registers in the
channel at y 890 um over 0.27 pF. The channel held 1,256 cells, of which 272
were bank 0's capture registers and ties. The rest were window registers,
repair buffers and spares, which the legalizer had put into its free rows.

Run rect-3 moved the banks 100 um east, so that the channel opened at both
ends. The channel's middle still lay 400 um from either mouth, and the
layout failed again on nets into it (``u_state_bank0.rdata[23]`` drove
0.33 pF, ``_50333_`` to ``_50334_`` in the channel broke the slew limit),
with the scheduler's load-address paths at -0.859 ns behind a weak gate on a
0.15 pF wire. Run rect-4 added a partial blockage of 25% over the channel.
The global placer kept out (325 cells there, only 55 of bank 0's 269 among
them), but the legalization after repair filled the rows again to 1,092, so
the run was stopped before the tree. Run rect-5 blocks the channel but for
the four rows below bank 0, which its capture registers and ties need
(about 4.5k um2 of 11.9k um2), and spare groups keep out of hard blockages.
The channel then held 614 cells, 266 of them bank 0's, and the ECO ended
with no setup, hold or limit miss.

4. Judging rect-5 before detailed routing
=========================================

The placed density of each quarter after repair is given in the table below
(``place_density.rpt``); the plan's bar is 85%.

============ ============== ============== ========
Quarter      Cells (um2)    Rows (um2)     Density
============ ============== ============== ========
south-west   294,684        376,179        78.3%
north-west   160,974        211,145        76.2%
south-east   140,984        186,244        75.7%
north-east   231,615        367,437        63.0%
============ ============== ============== ========

The setup endpoints within 0.3 ns of failing, by class
(``make rect-slack-classes``), are given in the table below for the
placement and for the tree before its repair, with placement parasitics.

=================== ================== ========================
Class               Placement          Tree, before repair
                    count, worst (ns)  count, worst (ns)
=================== ================== ========================
Ports               --                 13, -0.409
Leaf router         3, +0.036          4, -0.050
Lane MAC            48, +0.159         92, +0.028
Input unit          1, +0.223          2, +0.056
Round and saturate  2, +0.271          12, +0.138
SRAM read           253, +0.135        124, +0.153
Tap window          --                 16, +0.194
=================== ================== ========================

The port class on the tree is ``s_axis_tvalid`` into the input unit's skid
gates, whose enables are due by the gates' earlier clock. The tree's repair
met it, as it met the leaf router's output multiplexer.

Global routing overflowed nowhere (``Total 1598260 411453 25.74% 0 / 0 /
0``). The worst setup slack after global routing was +0.111 ns before the
stage's repair and +0.178 ns after it, against the bar of -0.31 ns; rect-3
had read -2.002 ns before the repair, on an ``sg13g2_o21ai_1`` driving
0.277 pF, and +0.208 ns after it. After detailed routing rect-5 read
+0.041 ns, and after the ECO +0.103 ns.

5. Against release 1.5
======================

Release 2.0 against release 1.5 (run metal-4, sign-off figures from its
``--record`` run) is given in the table below. The timing classes are the
worst slack of each class on the final layout with the flow's slow
extraction.

============================== ====================== ======================
Figure                         Release 1.5 (metal-4)  Release 2.0 (rect-5)
============================== ====================== ======================
Die area (sign-off)            2,867,456 um2 (box)    1,645,978 um2
Cell area (sign-off)           886,068 um2            877,125 um2
Signal wire length (sign-off)  3,305,060 um           3,011,840 um
Register skew, slow and fast   0.193, 0.085 ns        0.237, 0.082 ns
Setup slack (sign-off)         +0.258 ns              +0.162 ns
Hold slack (sign-off)          +0.048 ns              +0.032 ns
Lane MAC                       +0.096 ns              +0.103 ns
SRAM read                      +0.295 ns              +0.138 ns
SRAM write                     +0.230 ns              +0.117 ns
Tap window                     +0.103 ns              +0.128 ns
Round and saturate             +0.103 ns              +0.182 ns
Ports                          +0.106 ns              +0.233 ns
Leaf router                    +0.136 ns              +0.192 ns
Register file                  +0.041 ns              above +0.3 ns
Sign-off ``power_mw``          54.75 mW               53.80 mW
Clock network                  9.84 mW                9.37 mW
Full load, typical             48.334 mW              47.264 mW
Static IR drop                 0.114%                 0.189%
============================== ====================== ======================

The wires are 9% shorter in a die 43% smaller than the L's box, and the
sign-off power falls by 0.95 mW, 0.47 mW of it in the clock network. The SRAM
reads and writes keep less margin than in release 1.5 (68 read endpoints
within 0.3 ns, against one), and the register skew rises by 0.044 ns within
its limit. The cause of the SRAM margins was not studied.

6. Spares
=========

The spare figures of rect-5 (``make rect-spare-check``) are given in the
table below.

=========================================== =================================
Figure                                      Rect-5
=========================================== =================================
Groups                                      52: 44 on the grid, 4 extra (register
                                            file, APB pins, input and output
                                            pins), 4 fill-in
Cells and area                              1,096 cells, 17,011.8 um2, 1.978%
                                            of the layout's 860,113 um2 without
                                            them
NOR2 gates in the input port groups         4 each (2 elsewhere)
Worst register to an unused spare flop      148.74 um
Worst cell to a complete gate set           170.46 um
Unused spare pins reached by other nets     0 of 2,872
Tie nets routed last                        260, with 0 rule check violations
=========================================== =================================

The pin access measure fails, as it must, on release 1.4's layout (1,017 of
3,465 pins reached) and on a copy of rect-5's layout with one Metal2 wire of
``s_axis_tvalid`` added across ``spare_g00_and2_0`` pin A.

7. Releases 1.0 to 1.5 after the shared changes
===============================================

The shared stages, the stage rule of the Makefile and the spare script gained
the rectangle's settings. Run regress-1 built releases 1.0 to 1.5 from a
clean clone of commit ``b1e3a12`` with an empty build folder, and every final
DEF kept its sha256: ``e13e36a3...`` (1.0), ``281950f4...`` (1.1),
``c54cfbd7...`` (1.2), ``e5c0741a...`` (1.3), ``7e48d666...`` (1.4) and
``0888aecd...`` (1.5), and the GDS of 1.4 (``ae2419e2...``) and 1.5
(``bb37ce85...``) too. Later commits change the shared files again only in
the rectangle's branches, and run release-8 rebuilt all of them once more
(section 8).

8. Release run
==============

Run release-8 is a clean clone of the release commit ``89ca45d`` with an
empty build folder and an empty home, which ran
``make signoff SIGNOFF_FLAGS=--release`` in 7,800 s on eight cores (the
project's simulations on four cores of their own), beside the extra DRC
below. It rebuilt releases 1.0 to 1.5 and 2.0 and signed off all seven
configurations with the release bars.

::

    SIGNOFF PASS bude_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bude_chn_sat: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_f160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's scripts passed on all seven layouts, the spare check with its
pin access and bad layouts and the rectangle's floorplan check among them.
The final DEFs kept their sha256s: ``e13e36a3...`` (1.0), ``281950f4...``
(1.1), ``c54cfbd7...`` (1.2), ``e5c0741a...`` (1.3), ``7e48d666...`` (1.4),
``0888aecd...`` (1.5) and ``e2359fdd...`` (2.0, equal to rect-5's), and so
did the GDS of 1.4 (``ae2419e2...``), 1.5 (``bb37ce85...``) and 2.0
(``0865043a...``). Release 2.0's 99 sign-off figures equal rect-5's, the RTL
simulation time aside. ``make rect-handoff`` then built the 2.0 package from
the clean tree: its view check passed (19 checks, the LEF's rectangle and
pins among them), and its manifest names ``89ca45d`` with a clean tree.

The kit's extra DRC rules ran on the 2.0 GDS of rect-5, whose sha256
``0865043a...`` equals release-8's, by ``make rect-drc-extra``: ``PASS drc 3
of 3``, ``Number of DRC errors for maximum rule set: 0`` in every part,
1,612 s. Density was not checked.

CI (``.ci/run``) on a clean clone of ``fe1c074`` with an empty home gave
``ci: 13 passed, 0 failed`` in 1,191 s on seven cores, beside the release
run, and on a clean clone of ``fcde61a``, run alone on eight cores, in
911 s. The 2.0 steps (synthesis, stages 1 to 6, floorplan check and early
sign-off run) are part of it.

9. Picture
==========

The routed layout of rect-5 is shown below, with the spare groups marked.

.. image:: 2026-12-25-release-2.0.png

10. Not checked
===============

- Density was not checked, and the block carries no fill.
- The kit's extra DRC rules are left out of the whole sign-off run.
- Runs rect-0, rect-1 and rect-4 ran on working trees; rect-4's partial
  blockage was replaced before it was committed.
- The goal on the die area was written while run rect-0's routing stage
  was under way; that stage was stopped, and routed again after the commit.
