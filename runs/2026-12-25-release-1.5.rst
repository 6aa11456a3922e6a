.. -----------------------------------------------------------------------------
.. 2026-12-25-release-1.5.rst  Release 1.5, HOLD as a metal-only ECO
.. -----------------------------------------------------------------------------

==============================
Release 1.5, 2026-12-25
==============================

Release 1.5 adds ``STATUS.HOLD`` (interface specification, section 4.5) to
release 1.4 by rewiring its spare cells, on the metal and via masks alone.
Every cell of release 1.4 keeps its master and place, and the base layers
are unchanged. The RTL, testbench and design description changes are patches
in ``metal/`` applied to a copy of the 1.2 sources; the model has no register
file, so it has no patch. The gate-level change is written by hand in
``metal/hold_change.tcl`` and mapped onto spares by ``flow/metal_1_patch.tcl``
on the final DEF of release 1.4, which must have the sha256 of release 1.4's
release run (``metal/spare_release.sha256``). Only the changed nets are routed
(``flow/metal_route.tcl``), with every other net held, and their routes are
spliced into the patched DEF (``flow/metal_splice.py``).
``signoff/bude_chn_metal.toml`` signs it off against the 1.4 final DEF,
keeping ports, pins, pin order, outline and base layers, with TopVia1 and
TopMetal1 held.

Unless a figure names another run, it comes from run metal-4 at commit
``834c438`` (``make metal-layout metal-finish metal-checks metal-gds``,
``make metal-masks metal-masks-bad`` and
``make metal-signoff SIGNOFF_FLAGS=--record``).

1. Targets and results
======================

=============================== ===================== ===================
Figure                          Target                Release 1.5 (metal-4)
=============================== ===================== ===================
Period of ``clk`` (sign-off)    <= 6.25 ns            6.25 ns
Setup slack, slow, 5% OCV       >= 0                  +0.258 ns
Hold slack, fast, every mode    >= 0                  +0.048 ns (shift)
Throughput, full tree           <= 3.98 cycles a      3.941
                                sample
Sign-off ``power_mw``           <= 56.34 mW           54.75 mW
Full load, typical              <= 49.16 mW           48.334 mW
Idle and depth-three shares     <= 18%, <= 70%        11.7%, 65.8%
Flops behind clock gates        >= 90%                93.41% of 8,058,
                                                      123 spares apart
Cells added, removed, moved,    0                     0, 0, 0, 0
resized
Nets routed again               <= 82 (first          70
                                estimate 66)
Base layers, TopVia1,           unchanged             unchanged
TopMetal1
=============================== ===================== ===================

2. Review
=========

The change was reviewed before its RTL patch was written (design review,
section 6). The review's two serious rows changed the plan: one clock gate
for all three flops, all at the input ports (R1), and the spare plan itself
(R2). Its minor rows changed the gate's enable (R3), the mask of the read OR
(R4), two sentences of the specification (R5, R6), and added a timing budget
(R8). Row R7, the chain balance, was kept as it is: chain 0 grows to 2,017.

The testbench patch (``metal/tb.patch``) was written from the specification
by another author, before the RTL patch existed, and failed all twelve runs
on the unpatched RTL. On the patched RTL its first form failed two
cycle-exact checks in test mode, because it had read section 4.2's "in the
next cycle" as cycle D+1 for ``s_axis_tready`` after a disabling write. The
specification's section 3.1 now gives D+1 and D+2, and the bench allows both.
The locked testbench's one check of the reserved bit, in ``check_outcome``,
now covers bits 31:2 of ``STATUS``, and bit 1 goes to the ``HOLD`` check.

Sign-off's mutant runs then failed the bench with no mutant on: in its step
"rst_n alone while held off", ``m_axis_tvalid`` was still high half a
nanosecond after ``rst_n`` fell. The same sources passed in the simulator, and
in Verilator the reset's first gate kept its old value while every register
was held still by the stalled output. The step now lets the output run for
eight cycles before the reset falls, which leaves ``HOLD`` set, and the
mutant runs pass (2 of 2).

3. Estimate and attempts
========================

Before the first ECO run, the nets to be routed again were estimated from
the gate list at about 55: 22 new nets, 17 existing nets that gain or lose a
pin, and 16 tie nets of the used spares. The estimate went into the
configuration as a goal of 66 (20% over) after the mapping step had run once,
before the first routing and the first sign-off. Each
attempt was judged on its routed database before sign-off. The attempts are
given in the table below. The mask counts of metal-2 and metal-3 follow
from the layers of their routed nets; those of metal-1 and metal-4 come
from the GDS comparison of section 7.

======= ==================================== ==== ===== ============ ====================
Run     Change                               Nets Masks Setup (flow) Verdict
======= ==================================== ==== ===== ============ ====================
metal-1 First base, before the spare flops   56   8     +0.104 ns    frozen and equiv
        were held in reset; OR in front of                           passed; base then
        ``rsp_rdata[1]``                                             rebuilt
metal-2 Rebuilt 1.4 base, same method        54   8     -0.114 ns    bit 1's read path
                                                                     missed; equiv failed
                                                                     (polarity)
metal-3 Metal5 and Via4 held: D rebuilt from 75   6     -0.002 ns    two flops 185 and
        its gate's inputs, spares under                              240 um from their
        Metal5 wires avoided                                         gate; over 66 nets
metal-4 Metal5 allowed; bit 1's last read    70   8     +0.041 ns    chosen
        gate taken over by an OAI; write's
        polarity traced; complete spare
        sets kept in every group
======= ==================================== ==== ===== ============ ====================

Two causes were found on the way. First, the router could not reach a used
spare's pin where another net's Metal1 or Metal2 wire lay over it, and
stopped. Those nets are now routed again too: 7 in metal-1, 15 in metal-4.
The estimate had left them out, and the goal was raised by the most seen
(16) to 82 after attempt 4; against the first estimate's goal of 66, the ECO
is 4 nets over. Second, repair had put an inverter pair into the ``write``
net of release 1.4, so that the synthesized net ``_02954_`` no longer carried
not ``write``. Sign-off's equivalence caught it in metal-2, and the change now
names every existing signal by a register pin, a port or a traced chain of
buffers and inverters with its polarity checked.

Holding Metal5 and Via4 (metal-3) cost 21 more nets than metal-2, put two of
the three flops 185 and 240 um from their clock gate, since the spares at the
input ports lie under Metal5 routes, and left the read path without margin.
Metal5 and Via4 therefore change. The choice of spares keeps a complete set of
gate kinds in every group, so that ``make spare-check`` still passes on 1.5.

4. Mapping
==========

Each function of the gate list, the spare it took, its place and its
distance from the function's anchor are given in the table below
(``reports/metal_mapping.txt``). The anchors are the input ports (40, 162),
the ``cfg_enable`` register (823, 223) and the old last gate of bit 1's read
path (359, 57). An AOI21 with both AND inputs joined stands in for a NOR2.

========================= ====== ==================== ========= ========= ============
Function                  Kind   Spare                   x (um)    y (um)  Anchor (um)
========================= ====== ==================== ========= ========= ============
cfg_n                     inv    spare_g16_inv_1         780.00    317.52        137.5
enable_set                and2   spare_g10_and2_0        915.36    162.54        152.8
cfg_far                   buf    spare_g10_buf_0         936.48    162.54        173.9
enable_far                buf    spare_g16_buf_0         781.44    317.52        136.1
armed_hold                nor2   spare_g57_nor2_0         21.60    154.98         25.4
armed_next                nor2   spare_g07_nor2_0         13.92    162.54         26.6
flag_hold                 aoi21  spare_g57_aoi21_0        30.24    154.98         16.8
flag_next                 aoi21  spare_g07_aoi21_0        22.56    162.54         18.0
waiting_n                 nand2  spare_g57_nand2_1        19.68    154.98         27.3
stalled                   nor2   spare_g61_nor2_1         15.84     11.34        174.8
hold_cycle                and2   spare_g57_and2_0         25.44    154.98         21.6
keeping_n                 nand2  spare_g07_nand2_1        12.00    162.54         28.5
gate_select               mux2   spare_g57_mux2_0         38.88    154.98          8.1
gate_enable               or2    spare_g07_or2_0          20.16    162.54         20.4
hold_gate                 icg    spare_g07_icg_0          43.68    158.76          6.9
``u_regs.hold_armed``     flop   spare_g07_flop_1         26.88    158.76         16.8
``u_regs.hold_seen``      flop   spare_g07_flop_0         10.08    158.76         33.6
``u_regs.hold_flag``      flop   spare_g57_flop_0         17.76    151.20         33.5
flag_far                  buf    spare_g07_buf_0          38.88    162.54          1.7
status_n                  nand2  spare_g55_nand2_0       385.92    120.96         90.9
flag_read_n               nand2  spare_g01_nand2_1       444.48     11.34        131.1
read_flag_n               or2    spare_g55_or2_0         396.00    120.96        101.0
rdata_1_next              oai21  spare_g55_oai21_0       400.80    120.96        105.8
========================= ====== ==================== ========= ========= ============

The old last gate of bit 1's read path, ``_51700_``, keeps its place with its
inputs tied low by ``spare_g55_low_1`` and its output on a net with no load.
The new registers take their reset from ``net8209`` and their scan enable
from ``net3374``, and the gate's test enable from ``net3305``, each with room
under the fanout limit of 8.

5. Clock and scan
=================

The three flops hang on the output of ``spare_g07_icg_0``, which the tree of
release 1.4 already clocks beside the registers at the input ports. The
third flop, from group 57, moved its clock pin to that gate's output.
``make clock-tree`` gave a register skew of 0.193 ns at the slow corner
(limit 0.25 ns; release 1.4 0.167 ns) and 0.085 ns at the fast corner (limit
0.12 ns). The earliest sink is the unused flop of group 57, whose gate now
drives it alone.

The flops were stitched into chain 0 between
``u_axis_in.ring_wr_word[2]`` and ``u_axis_in.ring_wr_word[3]``, 16 um from
the input anchor: the chain's wire from the first now feeds ``hold_armed``,
the new flops follow each other, and ``hold_flag`` drives the second. Chain 0
is 2,017 registers long, the others 2,014, 2,014 and 2,013.
``make scan-shift`` shifted 2,529 bits through each chain in 4,546 cycles.

6. Timing
=========

The worst sign-off paths into the new and changed registers at the slow
corner in the functional mode are given in the table below (run metal-4).

================================== ================================ ==========
Endpoint                           Startpoint                       Slack (ns)
================================== ================================ ==========
``u_regs.rsp_rdata[1]`` D          ``u_regs.word_addr[1]``          +0.258
``spare_g07_icg_0`` GATE (gate)    ``u_regs.write``                 +0.498
``hold_seen`` (spare_g07_flop_0) D ``s_axis_tvalid``                +0.839
``hold_flag`` (spare_g57_flop_0) D ``u_regs.write``                 +0.854
new flops' RESET_B (recovery)      ``u_core_reset.stage2``          +1.344
================================== ================================ ==========

The read path of bit 1 is the worst path of the whole block, as it was in
release 1.4 at +0.312 ns: the OAI that took over its last gate stands in
the spare group 106 um from the old NOR's place, and a three-input gate is
slower than the NOR it replaced. The input port path to
``hold_seen`` keeps 0.84 ns of the budget of plan section 14.3, and the long
wires from the register file's ``cfg_enable`` (about 0.8 mm) to the input
ports run through two spare 8x buffers.

7. Masks
========

``make metal-masks`` compared the GDS of release 1.4 and 1.5 layer by layer
(``scripts/gds_masks.py``). The cells, the top cell, the outline and every
base layer are unchanged. The changed masks are Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5; Metal1, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are unchanged. The chip orders those eight masks. The comparison
was seen to fail on a copy of a GDS with one cell moved by one site, naming
Activ, GatPoly, Cont and pSD (``make metal-masks-bad``).

Sign-off's own frozen check counts a Via1 on a cell's pin as a change of
Metal1 as well, since the via's lower enclosure is Metal1 (38 such changes
in metal-2), so its held layers are TopVia1 and TopMetal1. In the GDS, every
such enclosure lies inside its pin, and Metal1 is unchanged.

8. Power
========

The power of the three loads at the typical corner is 5.653, 31.825 and
48.334 mW (idle 11.7%, depth three 65.8%), against 5.652, 31.818 and
48.324 mW of release 1.4: the new registers' gate stays closed while the
input keeps up.

9. Sign-off
===========

Run metal-4 gave::

    PASS  equiv        6 of 6 items passed, 105 s
    PASS  frozen       7 of 7 items passed, 210 s
    PASS  slack        51 of 51 items passed, 592 s
    PASS  rtl          7 of 7 items passed, 679 s
    PASS  mutants      2 of 2 items passed, 680 s
    PASS  goals        10 of 10 items passed, 0 s
            note: clock_power_mw = 9.8425, with no bound
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bude_chn_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen figures are ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved``
0, ``cells_resized`` 0 and ``nets_rerouted`` 70, and the frozen check held
ports, pins, pin order, outline, base layers, TopVia1 and TopMetal1. The RTL
check rests on random cycles for 233 of 26,389 points of the multipliers, as
in every earlier release. The new registers' output nets carry the RTL's
register names (``u_regs.hold_armed``, ``u_regs.hold_seen`` and
``u_regs.hold_flag``), by which sign-off names a register.

Run release-7 is a clean clone of the release commit ``2de0258`` with an
empty ``build/`` folder and an empty home, which ran
``make signoff SIGNOFF_FLAGS=--release`` (4,973 s, beside the extra DRC rules
and CI) and then ``make spare-handoff`` and ``make metal-handoff`` (205 s).
It rebuilt releases 1.0 to 1.4, made the ECO of release 1.5 on the rebuilt
1.4 DEF after checking its sha256, and signed off all six with the release
bars::

    SIGNOFF PASS bude_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bude_chn_sat: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_f160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bude_chn_spare: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bude_chn_metal: 31 passed; not applicable: rebuilt, levels, faults

The project's scripts passed on all six layouts, on release 1.5 as follows::

    SCAN PASS: 4 of 4 chains shifted 2529 bits in 4546 cycles
    PASS gated flops: 93.41% of 8058 flops behind clock gates, 123 unused spare flops apart
    PASS power
    clk slow: 8101 sinks, insertion 1.627 to 1.820 ns (mean 1.738), skew 0.193 ns (limit 0.25), ...
    XCHECK PASS: 850 samples of the control outputs, none unknown
    PASS spare gates: worst _32814_ at 170.46 um from group 22, 0 of 45,680 cells beyond 200.00 um of a complete gate set
    PASS gds masks: 8 masks changed (Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5); base layers, held masks, cell instances, top cell and die outline unchanged
    FAIL gds masks: cell instances differ, ... base layers changed: Activ, GatPoly, Cont, pSD, NWell; held masks changed: Metal1

The last line is the comparison's bad case, which must fail. The final DEFs
came out with the sha256s ``e13e36a3...`` (1.0), ``281950f4...`` (1.1),
``c54cfbd7...`` (1.2), ``e5c0741a...`` (1.3), ``7e48d666...`` (1.4, as in
release-6) and ``0888aecd...`` (1.5, as in run metal-4). The GDS files, now
written without dates, have the sha256s ``ae2419e2...`` (1.4) and
``bb37ce85...`` (1.5), the same as the working tree's builds. The sign-off
figures of release 1.5 equal those of run metal-4 (104 figures, the RTL
simulation's run time aside). Both packages passed their view check (20
checks), and their manifests name ``2de0258`` with a clean tree.

CI on a clean clone of ``2de0258`` with an empty home (``.ci/run``, on three
cores beside release-7) gave ``ci: 12 passed, 0 failed`` in 1,227 s.

Beside the release run, sign-off's DRC ran with the kit's extra rules on the
1.5 GDS (the command of ``make metal-drc-extra``), whose sha256
``bb37ce85...`` equals release-7's: ``PASS drc 3 of 3 items passed``,
``Number of DRC errors for maximum rule set: 0``, in 6,483 s on two cores.
Density was not checked.

10. Layout picture
==================

The routed layout with the ECO's 70 nets marked (``make metal-picture``):

.. image:: 2026-12-25-release-1.5.png

11. Open
========

- The nets routed again (70) exceed the first estimate's goal of 66. The goal
  was raised to 82 after attempt 4, with the cause above.
- Metal5 and Via4 change. Holding them was tried (metal-3) and cost timing
  margin and the flops' locality.
- The next base would keep Metal1 and Metal2 blockages over the spares' pins,
  so that an ECO reaches them without routing neighbours again, and two
  NOR2s more in the groups at the input ports.
- The stretch from a hold cycle to ``HOLD`` (two cycles) is checked only in
  test mode, where the APB logic runs on ``clk``; in functional mode a read's
  window is wider than the difference.
- The testbench's follower source waits for ``s_axis_tready`` before raising
  ``s_axis_tvalid``, which a stream master may not rely on; it is needed to
  fill the buffer without a hold cycle.
- A disabling write cut by ``presetn`` is not exercised.
- The chip must take the new scan length of chain 0 (2,017) and generate
  its test patterns for 1.5. The abstract equals that of release 1.4, line
  for line (``make metal-lef-diff``, runs/2026-12-25-release-1.5-lef.txt).
