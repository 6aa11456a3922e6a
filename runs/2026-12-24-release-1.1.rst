.. -----------------------------------------------------------------------------
.. 2026-12-24-release-1.1.rst  Release 1.1 sign-off and hand-off packages
.. -----------------------------------------------------------------------------

==============================
Release 1.1, 2026-12-24
==============================

Release 1.1 is commit ``46269ef``. Run release-2 is a clean clone of it, with
an empty ``build/`` folder, that ran ``make signoff SIGNOFF_FLAGS=--release``
(27 min 25 s) and then ``make eco-handoff``, ``make handoff`` and
``make eco-picture``. ``make signoff`` rebuilt release 1.0 from the RTL to
GDS and signed it off, ran the project's scripts on it, built the ECO on it,
signed off the ECO configuration and ran the project's scripts on the ECO
layout. The working tree stayed clean throughout.

The release 1.0 final DEF came out with the sha256 of the release-1 manifest,
``e13e36a3e778ebf4...``. The ECO's final DEF has the sha256
``281950f49894231e...``, the same as in run eco-1.

1. Sign-off
===========

Both configurations gave ``SIGNOFF PASS`` with the release bars. The last
lines of each were::

    signoff run signoff/bude_chn.toml --release
    PASS  drc          3 of 3 items passed, 585 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bude_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/bude_chn_sat.toml --release
    PASS  frozen       7 of 7 items passed, 214 s
            note: placement: frozen.except allows 476 changes
            note: clock_tree: frozen.except allows 47 changes
    PASS  drc          3 of 3 items passed, 562 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 643 s
            note: survivor 105 (control): ...chn_sched.sv:716: u_sched.hl_back2 is never reset
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bude_chn_sat: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open. The project's ``tb/pending`` holds the one row of the
locked list, ``*``, which allows any item of a release after 1.0 to be listed
as pending; the release bars accepted it because no item failed, so the row
was kept.

The record check compared each configuration's main figures with
``runs/signoff.csv``: the rows of ``bude_chn`` were written by signoff-5 and
those of ``bude_chn_sat`` by eco-1, both with ``--record``. Run release-2 ran
without ``--record`` and did not renew the file.

2. ECO size
===========

The ``[frozen]`` figures of the ECO configuration against the estimate of
run eco-1 are given in the table below.

=========================== ============= ========= ==========
Figure                      Estimate      eco-1     release-2
=========================== ============= ========= ==========
Cells added                 at most 900   872       872
Cells removed               about 480     476       476
Cells resized               --            0         0
Cells moved                 0             0         0
Nets rerouted               at most 2,600 2,346     2,346
=========================== ============= ========= ==========

The ECO layout has 45,206 placed cells (release 1.0: 44,810), 871,846 um2 of
cells (866,176), 8,055 registers (8,018) and 3,587 mm of wire (3,502 mm).

3. Worst paths
==============

The worst setup and hold paths of each layout are given in the table below.

============== ============================================ ========= =========
Check          Path                                         1.0       1.1
============== ============================================ ========= =========
Setup, func,   1.0: ``u_router.read_ptr[1]`` to             +0.329    +0.260
slow           ``m_axis_tdata[30]``. 1.1:
               ``u_regs.word_addr[0]`` to
               ``rsp_rdata[13]``, through the copied read
               multiplexer of the response registers
Hold, shift    ``scan_in[0]`` to ``u_apb.hold_addr[5]``     +0.055    +0.056
and capture,
fast
Hold, func,    ``u_window.g_bank[0].g_slot[4].value[29]``   +0.068    +0.068
fast           to ``u_state_bank0`` ``A_DIN[29]``
============== ============================================ ========= =========

4. Layout picture
=================

``make eco-picture`` drew the ECO layout over release 1.0 with the added
cells marked (added clock cells 8, registers 39, logic 825; removed 476;
kept 44,334). The picture came out byte-identical to the one committed with
run eco-1, so that file stands:

.. image:: 2026-12-24-eco-sat.png
   :width: 100%

5. Project's scripts
====================

``make signoff`` ran the project's scripts on both layouts, and all passed.
Their lines are given below.

Release 1.0::

    SCAN PASS: 4 of 4 chains shifted 2517 bits in 4522 cycles     (2005, 2005, 2004, 2004)
    PASS gated flops: 93.38% of 8018 flops behind clock gates
    clk slow: 7944 sinks, mean 1.657, skew 0.148 ns (limit 0.25)
    clk fast: 7944 sinks, mean 0.696, skew 0.069 ns (limit 0.12)
    pclk slow: skew 0.041 ns (limit 0.15); pclk fast: skew 0.015 ns (limit 0.08)
    XCHECK PASS: 850 samples of the control outputs, none unknown

Release 1.1::

    SCAN PASS: 4 of 4 chains shifted 2526 bits in 4540 cycles     (2014, 2014, 2014, 2013)
    PASS gated flops: 93.41% of 8055 flops behind clock gates
    clk slow: 7981 sinks, mean 1.661, skew 0.179 ns (limit 0.25)
    clk fast: 7981 sinks, mean 0.697, skew 0.098 ns (limit 0.12)
    pclk slow: skew 0.041 ns (limit 0.15); pclk fast: skew 0.015 ns (limit 0.08)
    XCHECK PASS: 850 samples of the control outputs, none unknown

The ``clk`` skew of 1.1 is larger because the ECO joined the ``SAT`` clock
gate to the tree net ``clknet_4_0__f_clk``. A comparison of the register
clock arrivals of the two layouts at the slow corner, made for this record
with an OpenROAD script that is not kept, found the load of that net up from
86 to 133 fF and the coefficient registers' gated branches below it up to
73 ps later. The latest register is now ``u_regs.g_coef[11].value[4]`` at
1.760 ns (release 1.0: 1.729 ns). The 37 new registers arrive between 1.595
and 1.626 ns.

The power of both layouts at the typical corner (``make power``, standard
cells only) is given in the table below, with release-1's figures.

=============== ========== ========== ========== =========
Load            release-1  release-2  release-2  Change
                           1.0        1.1        1.1-1.0
=============== ========== ========== ========== =========
Idle            4.943 mW   4.943 mW   4.963 mW   +0.020
Depth three     34.890 mW  34.890 mW  34.992 mW  +0.102
Full            53.863 mW  53.863 mW  54.015 mW  +0.152
Idle share      9.2%       9.2%       9.2%
Depth share     64.8%      64.8%      64.8%
=============== ========== ========== ========== =========

The power run of eco-1 had given 4.965, 34.993 and 54.017 mW on the same
ECO layout; that run was made in a working build, and the difference was not
traced.

6. Hand-off packages
====================

``make eco-handoff`` ran the view check on the ECO layout
(``check_views: PASS, 20 checks``, the OVERLAP outline among them, largest
arc difference 0.326 ns at slow against 0.362 ns allowed) and the pin-table
comparison, and wrote ``build/eco/handoff/MANIFEST.txt``::

    commit  46269ef2ef43d93ba28ae12bd08256a31d967c1f
    tree    clean
    final   build/eco/flow/eco_3_finish.def sha256 281950f49894231ea6512888f9fabdbb8232fca0fa2ffec216c705836df9c461

    e34f3aad48348e4e7b77cef96eed8b683021680c3831f6b1b1ec8f61dbdf936f  bude_chn.gds
    23790ef06f0f4d30a36d4df42dd1af38166407bc959e4f5f685eab848a303fda  bude_chn.lef

``make handoff`` built the release 1.0 package in the same checkout (view
check PASS, 20 checks)::

    commit  46269ef2ef43d93ba28ae12bd08256a31d967c1f
    tree    clean
    final   build/flow/11_finish.def sha256 e13e36a3e778ebf4eed79046bae914bcfbcefe20a1e4e17c04b9e9b759cf7ce4

    26b0eaf4320bbb6ca84b768308419acfa50244d25cd56885b87f8a054dc2ad09  bude_chn.gds
    23790ef06f0f4d30a36d4df42dd1af38166407bc959e4f5f685eab848a303fda  bude_chn.lef

Against the release-1 manifest, every file of the 1.0 package has the same
sha256 except three. The GDS differs only in the dates of its library and
structure headers (all 7,297,046 GDS records equal once those dates are
left out). The LEF gained the two lines of the OVERLAP outline, added after
release-1. The view check's record gained that check. The two packages share
the LEF, since the ECO changed no pin or obstruction.

7. Extra DRC rules
==================

The whole run leaves out the kit's extra DRC rules. ``make eco-drc-extra``
runs sign-off's DRC with them on the ECO's merged GDS, from a copy of the ECO
configuration with ``extra_rules = true``, as ``make drc-extra`` does on the
1.0 GDS.

``make eco-drc-extra`` was started in the release checkout beside run
release-2, on core 13, and a second copy in the working build on core 14.
Neither had ended when the machine was replaced, and both were lost.

On the replaced machine, ``make eco-drc-extra CPUS=8-14`` ran in an empty
build of commit ``813abad``, started beside run release-3 (section 12). It
built release 1.0 and the ECO and ran sign-off 1.6d's DRC with the extra
rules on the ECO's merged GDS, whose records equal release-3's apart from
the header dates. The deck ran in six parts side by side, and every part
printed ``Number of DRC errors for maximum rule set: 0``::

    signoff run build/eco/signoff/bude_chn_sat.toml --only drc --out build/eco/signoff/drc_extra
    PASS  drc          3 of 3 items passed, 2853 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

    gds/wires  0 shapes of the database are missing from the GDS
    gds/cells  0 cells differ between the GDS and the database
    deck       ran 862 KLayout rules

The run read the ECO's final DEF with the sha256 ``281950f49894231e...``.
Density is left out here as in the 1.0 run; section 11 gives it.

8. Defect found in the run
==========================

The ECO's stage ``eco_1_patch`` was keyed on ``FINAL_DEF``, which the ECO's
check and hand-off runs point at the ECO's own final DEF. Each alternation
between the top-level make and those runs rewrote the key and reran the
stage. Its result was the same each time, so the stages after it did not run
again and the layout did not change, but two makes could write the stage's
files at once. Commit ``4ccf5c6``, after the release commit, keys the stage on
the fixed 1.0 final DEF. A copy of this run's build, made with that commit,
ran ``make eco-layout``, ``eco-handoff``, ``eco-checks`` and ``eco-handoff``
again without rerunning the stage, and the ECO's final DEF kept its sha256.

The ECO's check and hand-off runs print make's warnings of overridden recipes
for the ECO's netlist and GDS: those rules of ``eco.mk`` replace the 1.0 rules
of the same targets on purpose, and ``eco.mk`` says so.

9. CI
=====

``.ci/run`` on a clean clone of commit ``7d6492b``, with an empty home,
printed ``ci: 8 passed, 0 failed`` and took 414 s (6.9 minutes). On a clean
clone of commit ``0fcfb3d``, after the make targets of the placer trial and
the density run were added, it printed the same in 457 s (7.6 minutes).
On the replaced machine (section 12), a clean clone of commit ``813abad``
printed the same in 444 s, and a clean clone of commit ``8c1549b``, which
adds the records of run release-3 and of the extra-rules DRC, in 397 s
(6.6 minutes).

10. Placer trial
================

``make eco-placer-trial``, run in the working build on the ECO's abstract
(the same file as release-2's), fixed the macro in a die 100 um larger than
its bounding box to the east and north, and asked OpenROAD's global placer to
place a 1000.32 x 660.24 um stand-in for the switch, which fits only in the
notch::

    OVERLAP shapes of the macro      2, 2150592 um2 (the L)
    SIZE of the macro                2867456 um2
    Switch not placed: GPL-0301
    [INFO GPL-0017] Fixed instances area:       2867455.987 um^2
    [ERROR GPL-0301] Utilization 239.908 % exceeds 100%.

The placer reads the OVERLAP shapes into its database but counts the whole
SIZE as blocked. On a copy of the abstract without the OVERLAP shapes the
trial script stops with ``has no OVERLAP shape`` and exit status 1 (run by
hand).

11. Density
===========

``make eco-density`` (the same configuration copy, run by hand before the
target was written, in the working build on a GDS whose records equal the
release GDS apart from the header dates) ran sign-off's DRC with
``density = true`` in 1,429 s and failed::

    FAIL  drc          3 of 18 items passed, 1429 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M1Fil.h: 8 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...: 25.00'
            (M2.j to M5.j, M2Fil.h to M5Fil.h with 14 or 15 windows, TM1.c and TM2.c the same way)

The block has no fill of its own, so every minimum density fails; no maximum
density rule fired. The TopMetal2 rule belongs to the chip, which owns that
layer. This is a finding of the run, not a check of the release bars, which
leave density out; it is listed as open in the README and the datasheet.

12. Repetition on a replaced machine (run release-3)
====================================================

The machine that ran release-2 was replaced and its build caches were lost.
Run release-3 repeated release-2 there: a clean checkout of the release
commit ``46269ef``, with an empty ``build/`` folder, ran
``make signoff SIGNOFF_FLAGS=--release`` (29 min 8 s, sign-off 1.6d),
``make eco-handoff`` and ``make handoff``. Both configurations gave the
verdicts of section 1::

    SIGNOFF PASS bude_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bude_chn_sat: 31 passed; not applicable: rebuilt, levels, faults

The release 1.0 final DEF had the sha256 ``e13e36a3e778ebf4...`` and the
ECO's ``281950f49894231e...``, as in release-2, and the 1.1 package's
manifest named that DEF and the LEF ``23790ef06f0f4d30...``. The project's
scripts printed the lines of section 5: scan shift of 2,526 bits in 4,540
cycles through chains of 2,014, 2,014, 2,014 and 2,013, 93.41% of 8,055
flops gated, ``clk`` skew 0.179 ns at slow and 0.098 ns at fast, typical
power 4.963, 34.992 and 54.015 mW, and the four-state check's pass line.

The stage ``eco_1_patch`` ran again at each change between ``make signoff``
and the hand-off runs, as section 8 describes for the release commit. In the
empty build of commit ``813abad``, which carries the fix of section 8,
``make eco-drc-extra`` built the 1.0 layout and the ECO and ran the stage
once; its GDS equals release-3's record for record apart from the dates in
the library and structure headers (7,425,824 records compared).

13. Not done
============

No fill was added to the block, so the density rules fail (section 11).
Scan capture is timed but not
simulated, and no test patterns were generated. The clip and clear of one
``SAT`` bit in the same cycle is checked only in test mode and for node 1.
No placer other than OpenROAD's was tried on the OVERLAP outline.
