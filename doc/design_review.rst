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
S4    serious  Disable did not say what happens to a       Disable finishes only the block in flight and  ``test=config``
               complete block waiting in the ring or to    discards every other sample. Enabling while
               enable written again while busy.            busy is refused with ``apb_pslverr``.
===== ======== =========================================== ============================================== ==============================
