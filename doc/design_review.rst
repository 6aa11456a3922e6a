.. -----------------------------------------------------------------------------
.. design_review.rst  Review findings against the plan
.. -----------------------------------------------------------------------------

==========================
Bude-CHN design review
==========================

The plan was reviewed before design work against concrete cases: ordinary
operation, limits and mode changes, and the budgets. A second review worked
further cases through the plan after the specification was written. Every
fault that was shown is listed below with the fix and the test or run that
covers it. Test names are the runs of the top-level testbench (``test=NAME``).

1. First review
===============

The findings of the first review are given in the table below.

===== ======== =========================================== ============================================== ==============================
Case  Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ==============================
R1    serious  A tree with only node 1 split read its      Write-back completes before any read of the    ``test=masks`` (masks
               history before the previous write-back      same node's history. A node followed by itself 0x00000001 and 0x00000003,
               landed, so outputs 0 to 10 of leaves 2 and  keeps its window bank.                         four blocks or more)
               3 were wrong from block 1 on.
R2    serious  A source with valid held high overwrote     Ring of 352 samples, a writer that never       ``test=backpressure``
               the input ring before node 1 read it.       passes the read position, and tready low when
                                                           the skid buffer is full.
R3    serious  Hand-overs from a parent to its child       Result writes take the level pair first, a     ``test=throughput``
               overloaded the single-port banks, and the   read-ahead buffer of eight entries runs ahead
               block took up to 1,048 cycles.              of issue, and LANES is ten if eight lanes miss
                                                           4.0 cycles per sample.
R4    minor    The scoreboard covered only the low child,  The scoreboard works on job sequence numbers   ``test=masks`` (0x40004045,
               so a high child run right after its parent  and covers every child stream.                 0x0000808B, 0x0001008B)
               read stale samples.
R5    minor    A level-4 node switch needs 14 cycles of    The budget carries the history traffic of      ``test=throughput``
               state-bank time against a 12-cycle node.    every level-4 node.
R6    serious  Clearing enable and writing the mask in     Disable takes effect at the block boundary,    ``test=config``
               mid-block gave one block from two trees.    BUSY stays set until the last leaf has left,
                                                           and configuration writes are refused while
                                                           enabled or busy.
R7    serious  A write in flight at an APB reset could be  Hold registers without reset, captured once    ``test=apbreset``
               lost or write an address never sent.        by the core, so a write is complete or absent.
R8    serious  An APB write during a long core reset       The core reset is synchronized into the APB    ``test=resets``
               waited and then wrote freshly reset         domain and every access during it ends with
               registers.                                  ``apb_pslverr``.
R9    minor    The reset pins had no case analysis in      ``rst_n`` and ``presetn`` held at 1 in         ``signoff run --early``,
               scan shift.                                 ``shift``.                                     both modes
R10   minor    Leaving test mode with the resets released  ``test_mode`` changes only while both resets   Scan shift simulation
               was unsafe.                                 are low.
R11   minor    With mask bit 0 clear no path led to the    Pass-through from the input ring to the leaf   ``test=masks`` (0x00000000)
               output.                                     buffer with tag 1.
R12   minor    A 21-sample history lost one sample at      The history holds 22 samples.                  Every bit-exact run spans
               each block boundary for the even phase.                                                    three blocks or more
R13   serious  Multiply and accumulate in one cycle took   Two lane stages: multiply into a product       Placed timing at the slow
               11.8 ns against 7.05 ns.                    register, then the accumulate loop.            corner, lane paths reported
R14   serious  The standard-cell area was underestimated.  Outline derived from the first synthesis with  First synthesis and
                                                           scan flops at 54% utilization.                 placement density
R15   minor    A 16-entry leaf buffer cost throughput.     32 entries.                                    ``test=throughput``
===== ======== =========================================== ============================================== ==============================

2. Second review
================

The second review found the cases in the table below.

===== ======== =========================================== ============================================== ==============================
Case  Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ==============================
S1    serious  A level-4 node that wrote back only its 8   Every write-back stores all 11 words, and the  Gate-level ``test=workload``
               new words left 3 words from before enable,  history-valid bits are cleared at enable.      from random SRAM contents,
               which its second block then read.                                                          and the four-state runs
S2    serious  An input burst during a node that writes    Result writes have the highest priority at     ``test=throughput`` (input
               pair A overflowed four-entry write queues.  the level pair, so they never wait. The input  always valid), assertion on
                                                           writer waits instead and its skid buffer       pair collisions
                                                           lowers ``s_axis_tready``.
S3    serious  No mode timed scan capture between the      A capture mode (``test_mode`` 1, ``scan_en``   Sign-off timing in mode
               ``pclk`` and ``clk`` trees.                 0, ``clk`` 40 ns) is timed with all paths      ``capture``
                                                           between the two trees.
S4    serious  Disable did not say what happens to a       Disable finishes every block whose processing  ``test=config``,
               complete block waiting in the ring or to    has started and discards every other sample.   ``test=disable``
               enable written again while busy.            Enabling while busy is refused with
                                                           ``apb_pslverr``.
===== ======== =========================================== ============================================== ==============================

3. Review of release 1.1
========================

The change that adds ``SAT`` (plan section 10) was reviewed before its patch
was committed, against the requirements, the specification and the change's
plan only. The findings are given in the table below. The row H1 comes from
a reading of the release 1.0 hand-off.

===== ======== =========================================== ============================================== ==============================
Case  Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ==============================
T1    serious  The plan did not tie ``sat_valid`` to a     ``sat_valid`` loads the clip flag and a valid  Bit-exact runs with a final
               valid sum, so a held sum that clipped could sum, so it returns to 0 in the cycle after the clear of ``SAT`` after the
               set its bit again after every clear.        last sum (plan 10.1).                          case (``test=extremes``)
T2    minor    The enable of the ``SAT`` clock gate was    The gate opens for ``sat_valid``, a write of   Clips with the APB idle in
               not given, so a clip with no write could be 0x0C and reset (plan 10.1).                    every clipping run
               lost.
T3    serious  A new gate with one buffer below it clocks  Each gated branch is measured after the patch  ``make clock-tree`` on the ECO
               its flops up to 0.4 ns before the tree's    and given delay stages or an earlier clock net layout, skew within the limits
               other flops, over the 0.25 ns skew limit.   until it is within 0.06 ns of the mean arrival at slow and fast
                                                           (plan 10.3).
T4    serious  A new gate on a full leaf net breaks the    Every anchored pin joins the nearest net of    Sign-off ``electrical`` on the
               fanout limit of 8.                          its signal with fewer than 8 loads.            ECO layout
T5    serious  An access in flight when ``rst_n`` falls    The specification (section 5.1) states that    ``test=resets`` with the reset
               can complete normally if the core has       such an access may complete normally, with     in each phase of a ``SAT``
               already performed it, which the             the data from before the reset. The response   access
               specification did not allow.                registers keep no reset.
T6    minor    A write of ``SAT`` during a core reset had  "Outside a core reset" in section 4.4 and the  ``test=resets``
               two outcomes in the specification.          access outcome table.
T7    minor    "No clip is lost" and "clears exactly those Section 4.4 states that a clip on a set bit    ``test=extremes``
               bits" claimed too much, since a clip on a   merges into it, and that a read after a
               set bit after a read is cleared by the      block's last leaf can show the next block's
               write of the value read.                    clips.
T8    minor    The cycle in which a bit sets and the cycle Section 4.4 states the read window in port     Assertions of the testbench
               of a read could not be seen at the ports.   terms. The cycle figure moved to the plan.
T9    minor    Removing the whole old cone would remove    Only cells left without a load are removed.    Sign-off ``equiv`` and ``rtl``
               logic that unchanged registers share.                                                      on the ECO netlist
T10   minor    The copied clip logic duplicates the        The plan states the copy, and the slack of     Sign-off ``slack`` on the ECO
               rounding and loads the sum registers.       both stages is read from the extracted timing. layout
T11   minor    The set path's budget cited a figure that   Budget derived in plan 10.2, the gate enable   Sign-off ``slack``
               the plan does not hold.                     listed as a second endpoint.
T12   minor    Stitching by place could put ``clk`` flops  New flops go only between two ``clk`` tree     Scan shift simulation of the
               into the ``pclk`` part of chain 0, ahead of registers.                                     ECO netlist, shift-mode hold
               its lockup latch, and miss hold in shift.
T13   minor    Section 4.4 came before 4.3 and left out    Sections reordered, core reset named.          Document build
               the core reset.
H1    serious  The abstract gave the bounding box as SIZE  The abstract carries the L as a polygon on the ``make check-views-bad``
               and no outline, so a chip placer read the   OVERLAP layer, and the view check fails on an
               notch as part of the block.                 abstract without it or with it moved.
===== ======== =========================================== ============================================== ==============================

4. Review of release 1.2
========================

The lane change of release 1.2 (plan section 11.1) was reviewed after its
patch was drafted and before the release run, against the requirements, the
specification and the patch. The review worked through the new gate's enable
against the gate's earlier clock, scan shift and capture through the gate,
each reset alone and in a job, captures in every step, and the tap that each
multiply takes. It compared the old and new lane in a formal miter (k-induction
at depth 4, with the product replaced by its two operands) and in 400,000
random cycles for each of three capture patterns, with no difference at the
lane's outputs. The findings are given in the table below.

===== ======== =========================================== ============================================== ==============================
Case  Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ==============================
L1    minor    The lane's comment said a capture loads all Comment corrected: taps 1 to 5 are held, and   Review of the patch
               six taps into hold registers, while tap 0   tap 0 goes to the tap register.
               goes straight to the tap register.
L2    minor    Plan sections 3.3 and 7.5 still described   Section 3.3 points to section 11.1, which      Gate count of the synthesized
               shifted operand registers and 147 clock     gives the held taps and the 157 gates of       netlist against plan 11.2
               gates on ``clk``.                           ``clk`` with their sink classes.
===== ======== =========================================== ============================================== ==============================

5. Release 1.3
==============

Release 1.3 runs the RTL of release 1.2 unchanged at 6.25 ns (plan section
12), so it has no RTL patch and no RTL review. Its timing study found no
class that needed a change of latency or a new register, and it adds no
multicycle or false path. The clock schedule of the SRAMs is a layout change,
checked by ``make clock-tree`` against the windows of plan section 12.3 and
by sign-off's timing at every corner.

6. Review of release 1.5
========================

The change that adds ``HOLD`` (interface specification section 4.5, plan
section 14) was reviewed before its RTL patch was written, against the
requirements, the specification and the plan only. The review worked through
back-pressure in the middle of a block with ``m_axis_tready`` low, a sample
waiting at the enabling write, the disabling write and the cycles after it,
enabling again, a read in the cycle that the bit sets, each reset alone and
both, scan shift and capture, and the new clock gate. It ran the planned
registers in a copy of the 1.2 sources against a cycle model of section 4.5,
in 40 random enable and disable rounds, and found the logic of plan 14.1
correct. The findings are given in the table below.

===== ======== =========================================== ============================================== ==============================
Case  Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ==============================
R1    serious  One clock gate drove flops in two spare     All three flops and their gate take the spare  ``make clock-tree`` on the 1.5
               groups 0.4 to 0.7 mm apart with no buffer,  groups at the input ports; ``hold_flag`` goes  layout, sign-off ``clocks``
               and a size-1 gate's edge there exceeds the  to the register file as data (plan 14.2).      and ``electrical``
               150 ps clock-pin slew limit.
R2    serious  The plan named spares that did not exist:   Plan section 13 gives the spare content, grid  ``make spare-check`` on 1.4
               no section gave their content or places.    and checks before the 1.4 layout.              and 1.5
R3    minor    The gate opened in every cycle of the idle  The gate opens while ``cfg_enable`` is set     Testbench mutant without the
               run, since the block stays enabled there.   only unless ``hold_armed`` and ``in_ready``     term; idle power of 1.5
                                                           are both set (plan 14.1).
R4    minor    The OR in front of ``rsp_rdata[1]`` was not Its input is ``hold_flag`` and not ``write``   Testbench write of ``STATUS``;
               masked by ``write``, so a write of          and the STATUS decode, from the decode's two   sign-off ``equiv`` on the
               ``STATUS`` returned 0x2.                    halves in the netlist (plan 14.2).             1.5 layout
R5    minor    The read rule of section 4.5 left out the   "And the last core reset" added.               ``test=resets``
               core reset.
R6    minor    Section 3.1 said ``s_axis_tready`` is low   Section 3.1 gives cycles D+1 and D+2.          Testbench disable-edge check
               from the cycle after a disabling write; it                                                 in test mode
               can be high in cycle D+1.
R7    minor    Three new flops in one chain break the      Kept in one chain: a spread would take two     Scan shift of the 1.5 netlist
               chains' balance of plan 10.3.               scan wires across the core. Plan 14.2 and the  with the new lengths
                                                           datasheet give 2,017.
R8    minor    No timing budget for the new paths.         Plan section 14.3.                             Sign-off ``slack``
===== ======== =========================================== ============================================== ==============================

The testbench patch was written from the specification by a different author
than the RTL patch, before the RTL patch existed. It failed every run on the
unpatched RTL, and 14 hand mutants of the ``HOLD`` logic, each run outside the
repository, all failed it. Two of its cycle-exact checks in test mode first
read section 4.2's "in the next cycle" as cycle D+1. The bench was corrected
to the cycles of section 3.1 after the RTL had run, and the record of release
1.5 says so.

7. Review of release 2.0
========================

Plan section 15 was reviewed against the requirements and the plan while
the new stage scripts ran their first trial (run rect-0), and its findings
were applied before the first run that was judged (rect-1). The review
recomputed
the outline, the rows left beside the macro halos, the pin counts and
pitches on each edge, the tracks across the lane band and the state bank
channel, the port budgets, the clock pin's distance to the farthest sink
against the SRAM read margins of section 12.3, the IR drop with the grid of
section 7.4, and the spare groups' count, area, tie fanout and pin
obstructions, replaying the obstruction geometry of the lower spare row in
both row orientations. The findings are given in the table below.

===== ======== =========================================== ============================================== ==============================
Case  Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ==============================
V1    minor    The clock gate's SCE pin lies within a      A covered pin's own shape stays obstructed;    ``make rect-spare-check`` with
               track of its GATE pin, so cutting GATE's    only the margins of open pins are cut from     pin access on the 2.0 layout,
               margin out of the obstructions left 0.157   the covered margins (plan 15.8).               and its bad layout with a wire
               of SCE's 0.165 um2 open on Metal1 and                                                      over a spare pin
               Metal2 in every group.
V2    minor    Rows after the halos hold 1,143,787 um2.    Plan 15.7 gives 77% and bars the placed        ``place_density.rpt`` of each
               With 12% growth for repair and the tree     density per quarter after repair at 85%.       placement run
               and the spares, the rows end at 77%, not
               the 75% from which the placement density
               was set.
V3    minor    The pin spans of plan 15.3 were the         Plan 15.3 gives the placed spans and the       Port slack of the 2.0
               constraint windows, not the placed pins,    regions' extents, and the 150 um claim is      sign-off (datasheet)
               and the claim that every port register      dropped; the port budgets are judged by
               lies within 150 um of its pin was not       sign-off's port timing.
               checked (up to 457 um in the router's
               region).
===== ======== =========================================== ============================================== ==============================

The review also found three figures of the plan off by a little: the level
group is 853.44 um wide, the L's drawn area is 2,150,592 um2 where section
7.1 gives the 2,150,585 um2 of its derivation, and with Metal1 to Metal4
blocked over the SRAMs the rectangle has 0.71 of the L's tracks, not 0.77.
Section 15 was corrected.

8. Review of release 2.1
========================

Plan section 16 was reviewed against the requirements and the plan on a
trial fill made with its settings, before the first sign-off of release
2.1. The review worked five cases through it: a density window over an
SRAM, the window over the densest lane rows, a near-critical net beside
fill, a TopMetal1 strap beside fill and a spare pin beside fill. It
measured the tiles against the kit's filler rules with its own KLayout
scripts and the kit's decks on clips of the trial GDS. The findings are
given in the table below.

===== ======== =========================================== ============================================== ==============================
Case  Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ==============================
W1    major    The opened free area leaves diagonal necks  The fill step cuts out every width and space   Sign-off's DRC with the extra
               where two squares of the opening meet at a  failure of its own tiles and opens again, on   rules in each 2.1 run
               corner: about 1,330 width and space         the 5 nm grid, and drops what still fails.
               failures of the filler rules (Metal2 at     Tiles are written as polygons, not as boxes
               1362.9, 783.0 um: a 0.27 um neck).          of their trapezoids.
W2    major    Nothing marks the block as filled, so a     The fill step draws the kit's no-fill shape    ``make fill-check``; datasheet
               chip's fill step would fill the SRAM        (datatype 23) over the die on every layer it   section 18.2
               keep-outs, the gaps of the SRAMs' metal     fills. GatPoly gets none, since its no-fill
               and the guards round critical wires.        area may not exceed 400 x 400 um (GFil.i).
W3    minor    The guard ignores TopMetal1 wires: 3,693    ``fill_guard.py`` reads TopMetal1 wires, and   ``make fill-timing``
               um2 of Metal5 fill lie under TopMetal1      fails on a wire of any other layer.
               clock wires.
W4    minor    The guard reads no via pads, so Metal2      The guard adds each via's metal shapes from    ``make fill-timing``
               tiles come within 0.81 um of them against   the technology LEF, and fails on an unknown
               the plan's 1.0 um.                          via.
W5    minor    The near-critical list stops at 2,000       The list holds the nets of every setup path    ``make fill-timing``
               paths a group and takes hold paths, which   within 0.3 ns at both corners. Fill only
               fill can only help through their data.      slows data, and every clock net is guarded,
                                                           so hold paths are not listed (plan 16.4).
W6    minor    The timing bound covers endpoints within    The window is 1.0 ns, and the comparison       ``make fill-timing-bad``
               0.5 ns of sign-off's worst; a change of     fails when the largest change at any listed
               -0.385 ns was seen outside it.              endpoint could reach beyond it.
W7    minor    The capacitance figures ignore the SPEF's   ``fill_timing.py`` scales by ``*C_UNIT`` and   ``make fill-timing``
               ``*C_UNIT`` of each corner.                 fails on a unit it cannot read.
W8    minor    Metal2 fill lies over 573 of 832 spare-pin  Metal1 and Metal2 fill keeps 1 um from every   ``make fill-check``
               keep-out areas, and the plan does not say   spare cell; plan 16.3 and datasheet 18.2 say
               what a later metal change does with fill.   that a metal change reruns the fill step.
===== ======== =========================================== ============================================== ==============================

Windows over the SRAMs reach at least 32.3% on Metal2 to Metal5, the lane
rows' window 39% to 40% on Activ and 38% to 39% on Metal1, and the
TopMetal1 tiles keep their spaces to the straps; no fault was found there.

9. Review of release 2.2
========================

Plan section 17 was reviewed against the requirements, the interface
specification (section 7) and the plan, with the patched RTL and a trial
layout of 2.2 (run bist-6), before the layout that was signed off. The
review worked the cases of interface section 7.5 in the testbench at
6.25 ns, scan shift and capture with the test registers in the chains, a
forced miscompare at the last compare of the test (macro 5, address 255,
background 6, element 5), the compare and test input paths beside the state
banks at the slow corner, and the level channel's utilization with the
level banks' test logic in it. Each case that worked was checked by a bench
run, a timing path or a measurement on the trial layout. The faults it
showed are given in the table below.

===== ======== =========================================== ============================================== ==============================
Case  Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ==============================
M1    major    Three macros' clock pins shared one leaf    The tree stage counts both clock pins: where   Sign-off's fanout check in
               net; after the advance, both clock pins of  the advanced net would pass the fanout limit   every 2.2 run; ``make
               each moved to ``clknet_leaf_38``, and its   of 8, both pins go to the sibling net of the   clock-tree`` reads both pins
               buffer drove 10 loads against the limit of  same level with the fewest loads               (run bist-8: 0 nets over)
               8 (trial run bist-6).                       (``flow/8_cts.tcl``).
M2    minor    The south-west quarter is placed to 86.2%   Not met. A lower placement density (0.76)      Global route overflow 0 and
               after repair, against the bar of 85% of     gave 86.7%, and a region for the controller    0 router violations in run
               plan section 15.9 (2.0: 78.3%). The         87.9%; the scheduler's cells follow the level  bist-8; listed open in the run
               scheduler's cells there grew from 291 to    banks' read data registers. The quarter        record
               14,808 um2 and the controller adds 7,239    routes without overflow.
               um2.
M3    minor    Plan 17.1 derives 17,926 cycles from        Plan 17.1 counts two cycles to the first       The bench's DONE bounds
               17,920 accesses and two idle cycles, which  access, 17,920 accesses and four result        (throughput and masks runs)
               make 17,922.                                stages.
M4    minor    Plan 17.2 says 13 signals a macro cross     17 signals in and one fail bit out.            Plan 17.2
               from the controller; the wrappers take 17.
M5    minor    Plan 17.7 quotes 2.0's level channel at 65% The measured fill and the rows it covers are   Plan 17.7
               to 69%; its rows between the halos held     quoted: 76.9% after global placement, 81.8%
               81.8% after detailed placement and 86.3%    after detailed placement, 86.3% final.
               in the final DEF.
===== ======== =========================================== ============================================== ==============================

The test logic met every case of interface section 7.5, the last compare's
failure reached ``MBSTATUS`` and ``MBFAIL`` by the first cycle with
``DONE`` set, and the paths from the read data registers through the
compare kept at least 1.557 ns at the slow corner on the trial layout. In
scan shift the test registers take random values, so the macros take random
writes, which interface section 7.7 allows; both clock pins of each macro
are on one net, so the macro's input switch passes no short clock pulse.

10. Review of release 2.3
=========================

Plan section 18 and interface sections 2.3, 3.1 and 4.2 were reviewed
against the requirements, with the patched RTL and the ECO's netlist, after
the ECO layout of run drain-9 had been made. The review worked the
disabling write in the cycle of the 256th sample and in the cycles before
and after it, a block completed behind another, pass-through, a flush
raising the flag, a new enable and a core reset during the drain, in the
testbench at eight lanes with a monitor of the owed flag and the first
issue, and enumerated the state register's hold against the patched next
state (no mismatch; two with the hold's ``blk_owed`` term left out). The
faults it showed are given in the table below.

===== ======== =========================================== ============================================== ==============================
Case  Severity Failing case                                Fix                                            Covered by
===== ======== =========================================== ============================================== ==============================
V1    serious  A complete block queued behind another,     Interface section 4.2: such a block is         ``test=disable`` (the queued
               with the disable before the earlier         finished or discarded whole, and which of the  block whole or not at all)
               block's last leaf sample: section 2.3 gave  two is free.
               only a bound, so neither outcome could be
               checked.
V2    minor    Plan 18.1 said a queued block is finished   Plan 18.1: by cycle D+2 (D+1 in 2.2), since    Not tested: no point of
               only if its first job issued by the         the engine stays in ``ST_RUN`` through D+2.    ``test=disable`` reaches the
               disable; it is D+2.                                                                        finished outcome
V3    minor    "Five to seven cycles" from the 256th       Plan 18.1 and the RTL comment: five cycles or  The design holds the owed
               sample to the first job was not derived;    more, five in every case measured.             block until it is active,
               every case measured took five.                                                             whatever the delay
V4    minor    Interface section 3.1 allowed               Sections 3.1 and 4.2: ready in the first       Interface sections 3.1, 4.2
               ``s_axis_tready`` only while                cycle after a disabling write; the enable
               ``CTRL.ENABLE`` is set, and 4.2 cleared it  bit clears from D+1.
               "at once", against section 4.5.
V5    minor    "In flight" in the ``STATUS.BUSY`` clause   Section 4.2: when no block's processing had    ``test=disable`` (BUSY polled)
               was undefined.                              started by cycle D.
V6    minor    Plan 18 said 2.2's figures stand but for    Plan 18: the cells that give way are named,    ``make drain-checks``
               the new cells, and did not say why the new  the figures are measured again, and the spare
               flops are not spare flops.                  groups are kept for mask-only changes.
V7    minor    The new registers' scan and clock gating    Plan 18.2: ungated scan flops, one in each of  ``make drain-checks`` (scan
               were not stated.                            three chains (2,092 registers each).           shift, gated flops 93.62%)
V8    minor    The requirements put an ECO's patch in      Plan 18.2: each release's patches stand in     Plan 18.2
               ``eco/``; 2.3's is in ``drain/``.           its own folder, and ``eco/`` holds 1.1's.
===== ======== =========================================== ============================================== ==============================

The plan held for a disabling write in the cycle of the 256th sample and up
to five cycles after it (the block was finished) and one cycle before it
(discarded, ``STATUS.BUSY`` clear by about D+4), for pass-through, and for a
flag raised by a finish, which comes in ``ST_IDLE`` and is ignored there.
In every run, the next queued block's first job issued 17 to 191 cycles
before the previous block's last leaf sample, within interface section
2.3's bound. The review did not run six or ten lanes, the ECO's netlist or
layout, an APB reset alone while a block is owed, or an owed block behind a
long-stalled output.
