.. -----------------------------------------------------------------------------
.. 2026-12-24-release.rst  Release 1.0 sign-off and hand-off package
.. -----------------------------------------------------------------------------

==============================
Release 1.0, 2026-12-24
==============================

Release 1.0 is commit ``c8efda4``. A clean checkout of it ran
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` (run
release-1). The build rebuilt the block from the RTL to GDS, and the final
DEF came out byte-identical to that of signoff-5. The merged GDS differs from
signoff-5's only in the dates of its structure headers (1,068 bytes of the
same 68,483,686).

1. Sign-off
===========

The command's verdict with the release bars was::

    PASS  drc          3 of 3 items passed, 705 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bude_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: there is no ``signoff/pending``. The main figures are given
in the table below.

================================ ====================================================
Figure                           release-1
================================ ====================================================
Setup slack, func, slow          +0.329 ns, ``u_router.read_ptr[1]`` to
                                 ``u_router.m_axis_tdata[30]``
Hold slack, shift, fast          +0.055 ns, ``scan_in[0]`` to ``u_apb.hold_addr[5]``
Slack items                      51 of 51, three modes at three corners
Clock insertion, skew            1.545 ns, 0.144 ns (port registers 0.049 ns)
Clock-pin slew, typical          67.7 ps (limit 150)
Throughput                       3.941 cycles per sample (limit 4.0)
Cells                            35,965 synthesized, 866,176 um2 placed and routed
Die area                         2,867,456 um2 (goal at most 2,867,456)
Power, workload                  58.96 mW, of which the clock 12.62 mW
IR drop                          0.122% on VDD, 0.092% on VSS
DRC, LVS, antennas               0 markers (main rules), pass, 0 nets
Coverage                         100% of 642 lines, 100% of 281 branches
Mutants                          30 of 30, and 19 of 20 in control logic
RTL check                        7,786 of 8,018 next states proved, 232 of 25,309
                                 points on random runs
================================ ====================================================

2. Own scripts
==============

``make signoff`` ran the project's scripts after the command, and all passed:

* Scan shift: ``SCAN PASS: 4 of 4 chains shifted 2517 bits in 4522 cycles``,
  chains of 2005, 2005, 2004 and 2004 registers.
* Power at the typical corner: idle 4.943 mW (9.2% of 53.863), depth three
  34.890 mW (64.8%). Flops behind clock gates: 93.38% of 8,018.
* Clock tree: ``clk`` 1.657 ns mean insertion and 0.148 ns skew at the slow
  corner, 0.696 and 0.069 ns at the fast corner; ``pclk`` 0.929 and 0.041 ns,
  0.388 and 0.015 ns.
* The four-state reset check on the final netlist.

3. Hand-off package
===================

``make handoff`` ran the view check (``check_views: PASS, 19 checks``) and the
pin-table comparison, and wrote ``build/handoff/MANIFEST.txt``::

    commit  c8efda453894fbdc16cf72d1873a2abd1daa2d2b
    tree    clean
    final   build/flow/11_finish.def sha256 e13e36a3e778ebf4eed79046bae914bcfbcefe20a1e4e17c04b9e9b759cf7ce4

    054e67edfc6dd36baebf85a19e9a5695f8f7b7f2b085e33084e42d2da8098209  bude_chn.gds
    fe6e3e27781bec7a9b3acf016e6fc41086c2f72eafb9efc89e635bcce8d5c580  bude_chn.lef

The package holds the GDS, the LEF, Liberty at the slow, typical and fast
corners, the netlist with and without supplies, the SPEF at the three
corners, the SDC of each mode, the three power reports, the clock insertion
and IR tables and the record of the view check. ``make check-views-bad`` had
failed as required on a LEF with one pin moved and one obstruction removed
(signoff-5's build).

4. Not run
==========

The whole run leaves out the kit's extra DRC rules. They ran apart with
``make drc-extra`` in the release checkout, on the release GDS (sha256
``054e67ed``), and the check passed::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 8052.55 seconds
    PASS  drc          3 of 3 items passed, 9140 s
            note: density was not checked

The same run on the GDS of signoff-5, whose shapes are the release's, had
passed with 0 errors too (9,490 s).

Density was not checked. Scan capture is timed but not simulated, and no test
patterns were generated.
