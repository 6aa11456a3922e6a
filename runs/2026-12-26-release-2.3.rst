.. -----------------------------------------------------------------------------
.. 2026-12-26-release-2.3.rst  Release 2.3, block finish after a disable
.. -----------------------------------------------------------------------------

==============================
Release 2.3, 2026-12-26
==============================

Release 2.3 corrects the scheduler of release 2.2 so that a disable finishes
a block whose 256th sample was accepted in the cycle of the disabling write
or earlier, on an engine that held no other block (interface specification
sections 2.3 and 4.2, design plan section 18). The RTL change is
``drain/rtl.patch`` and the testbench's is ``drain/tb.patch``, applied to a
copy of the 2.2 sources. The layout is an ECO on 2.2's routed database
(``drain.mk``).

Unless a figure names another run, it comes from run drain-9 (``make
drain-layout drain-views drain-checks`` with the files of commit
``ca7d522``, final DEF sha256 ``a3e2e240...``) or, for sign-off, from run
release-12, which rebuilt the same DEF bit for bit (section 5).

1. The fault
============

In 2.2 a block counted as started only when its first job issued. The block
count is made after the ring write of the block's 128th pair, and the read
sequencer and the read-ahead buffer follow it, so the first job issues five
cycles or more after the handshake of the 256th sample (five in every case
measured in the review, design review section 10). A disabling write
in those cycles sent the engine to ``ST_DRAIN`` with no block active, and
the finish flushed the complete block: no leaf sample came out and
``STATUS.BUSY`` cleared.

The testbench's new run ``test=disable`` shows it. For five masks (full
tree, pass-through, a single node, two pruned trees) it starts the stream
on an idle engine with ``s_axis_tvalid`` high in every cycle and
``m_axis_tready`` high, and places the disabling write in quarter ``clk``
cycles across the 256th sample (49 points a mask). Whenever a sample was
accepted after the 256th, block 0 must come out whole and bit-exact with
``STATUS.BUSY`` set until its last leaf sample; otherwise nothing of it may
come out. A second phase disables behind a block that a slow output keeps
in the engine, where the later block may come out whole or not at all. On
the 2.2 RTL (``make drain-disable-bad``) the run fails::

  BENCH FAIL at 117530.555 ns: disable, case full_tree, sample 257 last accepted:
  block 0 not sent in full, 0 of 256 leaf samples out

2. The correction
=================

The input flags the 256th sample of each block in the cycle after its
handshake, from the written pairs and the skid buffer's fill (one register,
``block_last``). A flag that finds the engine in ``ST_RUN``, enabled in the
cycle before and holding no block makes the block owed (``blk_owed``). The
engine leaves ``ST_RUN`` only when it is disabled, was disabled in the cycle
before (``enable_q``) and owes no block, so an owed block is read and issued
in ``ST_RUN`` and then drained as an active block. With the correction
``test=disable`` sends block 0 at 105 points and discards it at 140, on
every mask and at 6, 8 and 10 lanes (``make drain-lanes``). Every other
bench run passes in both simulators, ``test=throughput`` at 3.941 cycles a
sample.

3. Layout
=========

Laid out afresh from 2.2's settings, every 2.3 netlist missed goals that
2.2's own layout met, because the tree builder sized the register clusters
differently each time. The layout is therefore an ECO on 2.2's routed
database. The runs that led there are in the table below.

========= ================================================ ==========================================
Run       Change                                           Result
========= ================================================ ==========================================
drain-1   first RTL (a counter of accepted samples; the    full load 49.42 mW (limit 49.16), skew
          owed block read and issued in ``ST_DRAIN``),     0.263 / 0.152 ns (limits 0.25 / 0.12):
          2.2's flow afresh (``45dd6ed``)                  716 register clusters on buf_8, 2.2 437
drain-2   the same, leaf clusters on buf_4 only            skew 0.274 ns
drain-3   registers held at 2.2's global placement         full load 49.56 mW, skew 0.295 ns
drain-4   the owed flag straight from the handshake (one   full load 49.82 mW, skew 0.193 / 0.111 ns
          new register), afresh
drain-5   timing ECO then power recovery by sizing         no cell changed at a flow setup slack of
                                                           -0.052 ns; stopped
drain-6   ECO on 2.2's database, cones of the changed      new registers 250 to 355 um from their
          registers copied                                 cones, setup -2.4 to -2.8 ns
drain-7   ECO, logic cells within 12 um may give way       -1.08 ns: the state register's copied cone
                                                           doubled the drain logic across the core
drain-8   ECO, 2.2's state cone kept behind five hold      sign-off slack +0.101 / +0.054 ns; skew
          gates (``b9c6ab0``)                              0.800 ns: ``enable_q`` on an SRAM's net
drain-9   new registers on leaf clock nets, 2.2's spare    this record
          pin keep-outs while the ECO routes
========= ================================================ ==========================================

The ECO (plan section 18.2) copies the cones of the three new registers from
the patched netlist (48 cells) and puts five gates in front of the state
register's data pins, so that 2.2's cone of that register stays. No cell of
2.2 was removed. The new cells find no free sites near their cones, since
2.2's free sites are gaps of one or two sites, so the 240 logic cells within
12 um of them gave way and 568 nets were routed again; the repair stage
added 9 buffers on 7 nets and resized one cell, on sites of the fill,
which the finish stage put back. The first copy of the state
register's whole cone (runs drain-6 and drain-7) duplicated the drain
logic from the leaf router across the core and missed setup by up to
2.8 ns. The new registers' clocks join leaf nets of the tree: in run drain-8
``enable_q`` had joined a net above the leaves that carries an SRAM clock,
0.66 ns early, and the register skew read 0.800 ns. The scan chains take
one new register each, 2,092 registers apiece.

While the ECO routes, 2.2's keep-outs over the spare pins are put back but
for those within 0.33 um of a tie wire, since the tie nets were routed after
the keep-outs came off. All of them gave 20,683 spacing faults against the
tie routes, and pieces cut back from the tie wires 189. Without keep-outs
19 unused spare pins had an ECO net within one track, and with them 9 do
(``make drain-spare-check``, a listed miss)::

  FAIL spare pin access: 9 of 2,982 unused spare pins have another net's wire or via
  on Metal1 or Metal2 within one track (14 shapes, first spare_g07_buf_0 A under
  eco_drain_hold_net_run_either on Metal2)

4. Against release 2.2
======================

The figures of 2.2 (run bist-10) and 2.3 are compared in the table below.
Sign-off's figures of 2.3 are those of run release-12, which equal those of
the ``--record`` run on drain-9's layout.

================================= ============== ==============
Figure                            2.2 (bist-10)  2.3 (drain-9)
================================= ============== ==============
Synthesized cells, registers      37,119, 8,365  37,196, 8,368
Standard-cell area                922,780 um2    923,555 um2
Setup slack, slow (sign-off)      +0.228 ns      +0.171 ns
Hold slack (sign-off)             +0.056 ns      +0.056 ns
``power_mw`` (limit 56.34)        55.11          55.18
Full load, typical (limit 49.16)  48.71 mW       48.78 mW
Idle, depth three                 12.2%, 65.9%   12.2%, 65.9%
Flops behind clock gates          93.65%         93.62%
Register skew, slow / fast        0.236 / 0.090  0.233 / 0.086 ns
Read data registers from pins     45.4 um        45.4 um
Static IR drop (sign-off)         0.205%         0.21%
Memory test power, typical        47.11 mW       47.21 mW
IR drop during the memory test    0.182%         0.177%
Scan chains                       2092, 2091,    2092 each
                                  2091, 2091
Spare pins reached                0 of 2,982     9 of 2,982
================================= ============== ==============

The setup slack is smaller than 2.2's because the cells that gave way to
the new ones lengthened paths of lane 6: the worst endpoint at sign-off is
``u_lane[6].u_mac.product[29]``.

5. Release run
==============

Run release-12 took a clean clone of ``372fcc9`` (the files of release 2.2)
with an empty build folder and an empty home and ran ``make signoff
SIGNOFF_FLAGS=--release``. It was stopped at the filled 2.2's sign-off, to
leave the machine to 2.3, after about 11,900 s: releases 1.0 to 2.0 and 2.2
gave SIGNOFF PASS with the release bars, the filled 2.1 SIGNOFF OPEN on
TopMetal2's density alone, and the project's scripts passed on all those
layouts. In the same build folder it then ran, after a checkout of
``ca7d522``, ``make drain-checks`` (all passed, 2,850 s), ``make
eco-layout`` (release 1.1's ECO again with the changed ECO scripts: the
same DEF), ``make release-sums`` (every listed DEF and GDS OK but the filled
2.2's GDS, which the stopped run had not made) and ``make
drain-spare-check`` (fails, as listed). Its first sign-off of 2.3 lost its
bench and coverage builds to a process stopped on the machine, and lacked
2.3's sign-off record, so after a checkout of ``25d6727``, which adds the
record, it ran ``make drain-signoff SIGNOFF_FLAGS=--release`` and ``make
drain-handoff``::

  PASS  frozen       4 of 4 items passed, 165 s
  PASS  equiv        6 of 6 items passed, 282 s
  PASS  bench        16 of 16 items passed, 331 s
  PASS  lvs          11 of 11 items passed, 837 s
  PASS  drc          3 of 3 items passed, 1060 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... power_mw=55.184 period_ns=6.25 setup_slack_ns=0.17126 hold_slack_ns=0.056384 ...
  SIGNOFF PASS bude_chn_drain: 31 passed; not applicable: rebuilt, levels, faults
  check_views: PASS, 19 checks
  commit  25d672746faba8495e25ef75d333525b6e7c173c
  tree    clean

6. After the release commit
===========================

6.1 Listed misses
-----------------

The two misses of the project's scripts that had been left outside ``make
signoff`` came back into it as listed misses: 2.3's spare check (section 3)
and the filled 2.2's clock tree check with the tiles (run record of release
2.2, section 7). Each has a row in ``tb/pending`` under a key without a
colon, with its figure and cause: ``bude_chn_drain_spare_pins`` (9 of 2,982
unused spare pins reached) and ``bude_chn_bist_fill_clock`` (register skew
0.252 ns at the slow corner). ``scripts/listed_miss.py`` runs the check and
lets make go on, printing ``OPEN``, only when every FAIL line is the listed
item and the row holds the measured figure. ``make listed-miss-bad``, in
``make signoff`` and in CI, shows it failing on a pass with the row still
there, a miss with no row, another miss, another figure (10 of 2,982; 9 of
2,982 against a row of 19 of 2,982; 0.252 ns against a row of 0.251 ns), a
run that ends with exit status 2 or with no FAIL line, and a key with a
colon. ``make drain-checks`` runs 2.2's bad spare layouts on the ECO's
layout too, which had not run on it: the failing check stopped make before
them.

6.2 A block queued behind another
---------------------------------

Interface section 4.2 now leaves the outcome of a block completed behind
another free only when the disabling write comes before the last leaf
sample of the block before; from that sample on, the block has started by
section 2.3 and is finished. ``test=disable`` gained a phase for it: block 1
completes while block 0 is still being sent through an ``m_axis`` ready in
20% of cycles, and the write starts after the last leaf sample of block 0,
at six leads from 0 to 6.25 cycles, for the full tree, pass-through and
depth three. Block 1 must come out whole and bit-exact with ``STATUS.BUSY``
set until its last leaf sample. On the 2.3 RTL every point sent block 1,
in both simulators and at 6, 8 and 10 lanes::

  disable after block 0: 18 points, block 1 sent 18, dropped 0, partial 0

``make drain-bad-finish``, in ``drain-checks``, runs the phase on RTL that
discards a queued block at every disable (``drain/bad/finish.patch``) and
requires it to fail::

  disable after block 0, case full_tree, lead 0.00 cycles, write between cycles 2
  and 16 after the last leaf sample of block 0: block 1 dropped
  disable after block 0, case pass_through, ...: block 1 ended after 32 of 256 leaf samples

The run's simulated time grew by 24.5%, and its figures ``disable_sent``
(105) and ``disable_discarded`` (140) are unchanged. The RTL comment on the
owed block now gives five or more cycles to the first job (design review
section 10, V3); synthesis gave the same netlist, sha256 ``e7418fb2...``, so
the ECO's cones and layout stand.

6.3 Run release-12c
-------------------

Run release-12c ran these checks in release-12's build folder after
checkouts of ``ffba8a4``, ``3346621`` and ``c69f4fd``. With ``ffba8a4``,
``make listed-miss-bad drain-checks`` passed (1,870 s) with::

  FAIL spare pin access: 9 of 2,982 unused spare pins have another net's wire or via
  on Metal1 or Metal2 within one track (14 shapes, first spare_g07_buf_0 A under
  eco_drain_hold_net_run_either on Metal2)
  OPEN bude_chn_drain_spare_pins: listed in tb/pending: 9 of 2,982 unused spare pins ...

and the wire added over a clear spare pin gave ``FAIL spare pin access: 11
of 2,982``. With ``3346621``, ``make bist-fill-gds bist-fill-checks`` built
the filled 2.2, which release-12 had not reached, with the listed sha256
(``0f2670c6...``), and passed (352 s) with::

  clk slow: 8393 sinks, insertion 1.604 to 1.856 ns (mean 1.704), skew 0.252 ns (limit 0.25)
  OPEN bude_chn_bist_fill_clock: listed in tb/pending: register skew 0.252 ns ...

``make release-sums`` then found all 16 listed files with their sha256s,
the filled 2.2's GDS among them. ``make drain-signoff
SIGNOFF_FLAGS=--release`` with the two rows in ``tb/pending``, whose keys
are the project's own, gave release-12's verdict and figures (1,551 s),
and ``make bist-fill-signoff SIGNOFF_FLAGS=--release``, which runs without
the bars, gave release-11's (2,375 s)::

  SIGNOFF PASS bude_chn_drain: 31 passed; not applicable: rebuilt, levels, faults
  figures: ... power_mw=55.184 ... setup_slack_ns=0.17126 hold_slack_ns=0.056384 ...
  SIGNOFF OPEN bude_chn_bist_fill (not signed off): 29 passed; open: drc; not applicable:
  frozen, rebuilt, levels, faults
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]

With ``c69f4fd`` (the new phase of ``test=disable`` and the RTL comment),
``make drain-signoff SIGNOFF_FLAGS=--release`` gave ``SIGNOFF PASS`` with
31 checks and the same figures again (1,480 s, record 20 of 20), and
``make listed-miss-bad drain-checks`` passed (2,066 s): the spare miss
listed as before, ``make drain-bad-finish`` failing the bad RTL as
required, and the queued block sent at 18 of 18 points in both simulators
and at 6 and 10 lanes::

  disable after block 0: 18 points, block 1 sent 18, dropped 0, partial 0
  disable behind a block: block 1 sent 0, dropped 16, incomplete at the write 8

CI (``.ci/run`` on a clean clone of ``c69f4fd`` with an empty home, seven
cores beside the sign-off) passed 17 steps in 1,019 s, and on a clean
clone of ``8a373b4``, alone on eight cores, in 962 s. It now runs the
bench, coverage and mutants of 2.3 alone, whose RTL holds every earlier
release's, and the lock and design checks of the others; the same CI on
``ffba8a4``, with the function checks of 1.0 and 1.5 still in it, took
1,553 s beside a check run.

7. Not checked and open
=======================

* 2.3 is not signed off: its spare check misses (9 of 2,982 unused spare
  pins have an ECO net within one track, section 3), a miss listed in
  ``tb/pending``, and ``make signoff`` has not run in one piece with its
  files; release-12 and release-12c ran its parts in one build folder
  after checkouts.
* 2.3 is not filled; the 2.1 fill step has not run on its GDS.
* When the write comes before the last leaf sample of the block before,
  the 2.3 RTL dropped the queued block at every point of ``test=disable``;
  the whole outcome, which the bench accepts, was seen only on bad RTL
  that runs on into the queued block. The rule of that phase assumes that
  ``s_axis_tready`` is still high in the cycle after the disabling write,
  which the RTL holds and the specification allows.
* Two checks of ``test=disable`` were not seen failing on a bad design.
  A partial queued block in the phase behind a block: three bad designs
  that run on into the queued block gave it whole or dropped. A leaf
  sample of a discarded block before the bench's decision in the sweep:
  the decision comes about five cycles after ``s_axis_tready`` falls and a
  first job issues five or more cycles after the 256th sample, so such a
  sample comes after the decision, where a design that sends one anyway
  fails the check of an ``m_axis`` transfer with no complete input block.
* The phase after the block before starts its write after the last leaf
  sample of block 0, so it holds interface section 2.3's bound from one
  side only: a design that starts block 1 a few cycles after that sample
  passes, since its block has started by the time the write is performed.
* Sign-off's bench takes at most 12 runs, so 2.3's list leaves out the
  second random seed; ``make drain-checks`` runs all 13 runs in both
  simulators.
* 2.3's setup slack at sign-off is +0.171 ns against 2.2's +0.228 ns
  (section 4).
