# Bude-CHN

Bude-CHN is the nonuniform tree channelizer of one uplink beam of a
transparent satellite payload processor. It splits a complex baseband stream
(AXI4-Stream, 16-bit I and Q) into subbands of unequal width with a five-level
binary tree of 23-tap half-band filters, chosen by a 31-bit split mask written
over APB, and sends each subband sample out on AXI4-Stream with a 6-bit tag.
Eight multiply-accumulate lanes are shared across the tree's nodes, and six
SRAMs hold the samples between levels and the filter histories. The block is
hardened flat as `bude_chn` on IHP SG13G2 at 137.5 MHz, in an L-shaped outline
with its north-east quarter left to the subband switch, and release 1.3 is a
160 MHz speed grade of it in the same abstract. Release 1.4 adds spare cells
to the 1.3 grade, and release 1.5 adds a status bit on them by a change of
metal and via masks alone.

![Floorplan by unit](doc/bude_chn_floorplan.png)

The picture shows the placed block by unit, drawn by `make floorplan-picture`
from the placed DEF. Registers carry their unit's name; the colour of a
gate without one is inferred from the registers it connects to. The routed
layout is in [runs/bude_chn_route.png](runs/bude_chn_route.png).

## Status

Release 1.5 is commit `2de0258`: release 1.4 with `STATUS.HOLD`
(interface specification, section 4.5), which tells software that the
digitizer was held off since the block was last enabled, made on spare cells
of release 1.4 by a change of metal and via masks alone. Every cell of
release 1.4 keeps its master and place, and the base layers are unchanged.
The RTL, testbench and design description changes are patches in `metal/`,
reviewed before the RTL patch was written (design review, section 6). The
gate-level change in `metal/hold_change.tcl` is mapped onto the nearest
unused spares by `flow/metal_1_patch.tcl`, only the 70 changed nets are
routed, around every other net held as it was, and the routes are spliced
into the patched DEF; the stage starts only from the final DEF of release
1.4's release run. `signoff/bude_chn_metal.toml` signs it off against that
DEF with ports, pins, pin order, outline and base layers kept and TopVia1
and TopMetal1 held. The masks that changed, from a layer-by-layer comparison
of the two GDS files (`make metal-masks`), are Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5; the abstract equals that of release 1.4. Run
metal-4 signed it off (`SIGNOFF PASS`, 30 checks passed) with setup
+0.258 ns, hold +0.048 ns and `power_mw` 54.75 mW, no cell added, removed,
moved or resized, and 70 nets routed again. Those exceed the first
estimate's goal of 66; the goal was raised to 82 after attempt 4, with the
cause in [runs/2026-12-25-release-1.5.rst](runs/2026-12-25-release-1.5.rst),
which holds the attempts, the mapping and the figures. A clean checkout of the release commit ran
`make signoff SIGNOFF_FLAGS=--release`, which rebuilt releases 1.0 to 1.4
and made the ECO on the rebuilt 1.4 DEF, and all six configurations gave
`SIGNOFF PASS` with the release bars (`bude_chn_metal` 31 checks passed,
nothing open). The project's scripts passed on all six layouts, the mask
comparison among them, and `make spare-handoff` and `make metal-handoff`
built both packages and passed their view checks. That is run release-7 in
[runs/runs.rst](runs/runs.rst): it rebuilt every final DEF with its sha256,
1.4's `7e48d666...` included, and gave release 1.5's figures of run metal-4
again. Commits after `2de0258` change records, documents and pictures, the
picture option of release 1.4 and a comment of the spare check; none of them
changes a layout.

Release 1.4 is commit `7e2791c`: release 1.3 with 63 groups of spare cells
in its base layers (design plan, section 13), laid out anew from the 1.3
netlist with the settings of `flow/spare.tcl` and signed off by
`signoff/bude_chn_spare.toml` against the outline, pins and pin order of
release 1.3. A group holds two scan flops with reset, a clock gate, twelve
gates and its tie cells; the groups stand on a staggered grid of 155 um, with
extra groups at the register file, the APB pins and both streams, and
fill-in groups where the macros pushed the grid aside. The spares take 2.39%
of release 1.3's cell area, every register lies within 153 um of an unused
spare flop and every cell within 171 um of a complete group
(`make spare-check`, which `make spare-check-bad` shows failing). Run
spare-3 signed it off (`SIGNOFF PASS`, 30 checks passed) with setup
+0.312 ns, hold +0.048 ns, `power_mw` 54.86 mW against 56.34 mW, 48.32 mW at
full load against 49.16 mW and 3.941 cycles a sample; the spares cost
0.80 mW, through their clock gates on the tree. The plan's runs, the cost
and the figures are in
[runs/2026-12-25-release-1.4.rst](runs/2026-12-25-release-1.4.rst). A
clean checkout of the release commit ran
`make signoff SIGNOFF_FLAGS=--release`, which rebuilt releases 1.0 to 1.4,
and all five configurations gave `SIGNOFF PASS` with the release bars
(`bude_chn_spare` 31 checks passed, nothing open). The project's scripts
passed on all five layouts, and `make spare-handoff` built the 1.4 package
and passed the view check. That is run release-6 in
[runs/runs.rst](runs/runs.rst): it rebuilt the final DEFs of releases 1.0 to
1.3 with their sha256s, gave release 1.4's final DEF the sha256
`7e48d666...` and its figures of run spare-3 again.

Release 1.3 is commit `b422ae8`, a speed grade of release 1.2 with the core
clock at 160 MHz (6.25 ns) instead of 137.5 MHz, so that one beam carries
about 40.6 MS/s instead of 34.9. It has the function, registers, outline,
pins and LEF geometry of release 1.2 and lays out the 1.2 netlist anew with
the settings of `flow/f160.tcl` and the functional SDC
`constraints/bude_chn_f160_func.sdc`; `signoff/bude_chn_f160.toml` signs it
off against the outline, pins and pin order of release 1.2. A study of the
1.2 netlist at 6.25 ns sorted the paths by class: the SRAM reads bound the
grade, as the SRAMs' access takes 87% of the period, so each SRAM now takes
its clock one tree level ahead of the registers (plan section 12.3). No RTL
changed. Run f160-4 signed it off (`SIGNOFF PASS`, 30 checks passed) with
setup +0.264 ns, hold +0.044 ns, `power_mw` 54.06 mW against 56.34 mW,
47.43 mW at full load against 49.16 mW (`make power`) and 3.941 cycles a
sample against 3.98. The study, the trials and the figures are in
[runs/2026-12-25-release-1.3.rst](runs/2026-12-25-release-1.3.rst); the
figures of release 1.3 below come from run f160-4. A clean checkout of the
release commit ran `make signoff SIGNOFF_FLAGS=--release`, which rebuilt
releases 1.0, 1.1, 1.2 and 1.3, and all four configurations gave
`SIGNOFF PASS` with the release bars (`bude_chn_f160` 31 checks passed,
nothing open). The project's scripts passed on all four layouts, and
`make f160-handoff` built the 1.3 package and passed the view check. That is
run release-5 in [runs/runs.rst](runs/runs.rst): it rebuilt the final DEFs of
releases 1.0 to 1.2 with their sha256s and gave release 1.3's figures of run
f160-4 again. Commits after `b422ae8` change records and documents and add
the check target `make slack-classes-bad`; none of them changes a layout.

Release 1.2 is commit `6ea31bc`. It has the function, clock, outline and pins
of release 1.1 and draws 25.5% less standard-cell power at full load: 40.24
against 54.02 mW at the typical corner (`make power`), and 46.11 against
59.10 mW by sign-off's own measure. A lane now holds its taps for the job
instead of shifting them, through a patch in `lp/` applied on top of the 1.1
patches, and the clock tree aims at a slower edge at the registers. It is a
new layout of the patched sources, built by the stages of release 1.0 with
the settings of `flow/lp.tcl` and signed off by `signoff/bude_chn_lp.toml`
against the outline, pins and pin order of release 1.1. The power breakdown
that chose the changes, the trials and the figures are in
[runs/2026-12-24-power-breakdown.rst](runs/2026-12-24-power-breakdown.rst)
and [runs/2026-12-24-release-1.2.rst](runs/2026-12-24-release-1.2.rst). A
clean checkout of the release commit ran `make signoff SIGNOFF_FLAGS=--release`,
which rebuilt releases 1.0, 1.1 and 1.2, and all three configurations gave
`SIGNOFF PASS` with the release bars (`bude_chn_lp` 31 checks passed, nothing
open). The project's scripts passed on all three layouts, and
`make lp-handoff` built the 1.2 package and passed the view check. That is run
release-4 in [runs/runs.rst](runs/runs.rst); the figures of release 1.2 below
come from it. Commits after `6ea31bc` change records and documents, add
report targets of release 1.2 (picture, extra DRC rules, LEF comparison) and
add the full-load power check; none of them changes a layout. The release 1.3
work then changed SDC, flow and sign-off files that release 1.2 shares,
without changing its layout (the same final DEF in run release-5).

Release 1.1 is commit `46269ef`. It adds the `SAT` register (node clip
status at 0x0C, interface specification section 4.4) as an ECO on release
1.0, which stays its base: the RTL, model and testbench changes are patches in
`eco/` applied to a copy, `flow/eco_*.tcl` patch the routed 1.0 database, and
the configuration `signoff/bude_chn_sat.toml` holds a `[frozen]` table against
the 1.0 final DEF and goals on the ECO's size. A clean checkout of the release
commit ran `make signoff SIGNOFF_FLAGS=--release`, which rebuilt release 1.0
and the ECO on it, and both configurations gave `SIGNOFF PASS` with the
release bars (`bude_chn` 30 checks passed, `bude_chn_sat` 31, nothing open).
The project's own scripts passed on both layouts: scan shift through all four
chains, the power ratios, the gated-flop share, the clock tree limits and the
four-state reset check. `make eco-handoff` and `make handoff` then built the
1.1 and 1.0 packages with a clean tree and passed the view check. That is run
release-2 in [runs/runs.rst](runs/runs.rst), recorded in
[runs/2026-12-24-release-1.1.rst](runs/2026-12-24-release-1.1.rst); the
figures of release 1.1 below come from it. The ECO added 872 cells, removed
476, moved none, and rerouted 2,346 nets. Run release-3 repeated release-2 on
a replaced machine with empty caches: the same verdicts, the same final DEFs
and the same script results (run record, section 12).

Release 1.0 is commit `c8efda4`, run release-1
([runs/2026-12-24-release.rst](runs/2026-12-24-release.rst)). Run release-2
rebuilt its final DEF with the same sha256 (`e13e36a3...`).

Commits between `46269ef` and the release 1.2 work change documents, add
scripts that report without changing the layout (port-slack table, placer
trial, density run) and key the first ECO stage on the fixed 1.0 final DEF,
which left the layout unchanged (run record of release 1.1, section 8).

The block is flat, so the command's timing is the flat timing of the whole
design.

Closed:
- Release 1.4: spare cells in the base layers of the 160 MHz grade, within
  1% to 3% of its cell area and 200 um of every register and cell, signed
  off against the outline and pins of release 1.3.
- Release 1.5: `STATUS.HOLD` on the spares of release 1.4 by metal and via
  masks alone, with no cell added, removed, moved or resized.
- Specification, reference model, RTL at full size (eight lanes), testbench
  with twelve runs, and the review table. The 1.0 RTL is frozen at `e8de44c`;
  release 1.1 changes it only through `eco/rtl.patch`.
- Constraints for the functional, scan shift and scan capture modes, with no
  retimed-register entry: every register pairs by name in the RTL check.
- Floorplan, placement, a clock tree derived in the plan (section 7.5) and
  checked by `make clock-tree`, routing with no global-route overflow, a
  timing ECO stage on the extracted routed layout, filler cells and GDS.
- Release 1.1 as an ECO on the routed 1.0 database, signed off against the
  frozen 1.0 layout (ports, pins, pin order, outline, placement, clock tree).
- Release 1.2 as a new layout of the 1.1 sources with held lane taps,
  signed off against the outline and pins of release 1.1, with 25.5% less
  power at full load.
- Release 1.3 at 160 MHz as a new layout of the 1.2 netlist with the SRAMs'
  clock scheduled ahead, signed off against the outline and pins of release
  1.2, within its power and throughput targets.
- Hand-off: `make metal-handoff` (release 1.5), `make spare-handoff`
  (release 1.4), `make f160-handoff` (release 1.3), `make lp-handoff` (release 1.2), `make eco-handoff` (release 1.1)
  and `make handoff` (release 1.0)
  build the GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each
  mode and power reports with a manifest, and check the views against the
  final layout and sign-off. The integration datasheet,
  [doc/integration.rst](doc/integration.rst), gives the figures of release
  1.2 from run release-4, and its sections 14 to 16 those of releases 1.3 to
  1.5.

Open and unchecked:
- Release 1.5 routed 70 nets again against the first estimate's goal of 66:
  the estimate left out the nets whose wires lie over a used spare's pins,
  and the goal was raised to 82 after attempt 4. Metal5 and Via4 change with
  it; holding them was tried and cost the read path's margin and the new
  flops' locality (run record of release 1.5).
- The next base would keep routing blockages over the spares' pins, and more
  NOR2s at the input ports; release 1.4 has neither.
- The kit's extra DRC rules passed on the 1.4 GDS (0 errors for the maximum
  rule set, 7,100 s; run record of release 1.4) and on the 1.5 GDS of
  release-7 (0 errors, 6,483 s; run record of release 1.5), outside the
  release runs' verdicts.
- Density was not checked on the 1.4 and 1.5 GDS, and neither carries fill.
- For releases 1.4 and 1.5 the chip must rerun its antenna check (1,567
  antenna lines of 156 pins differ from release 1.3; 1.5 equals 1.4), take
  the `clk` pin capacitance of 129.0 fF, and generate its patterns (new
  placement; chain 0 of 1.5 is 2,017 registers long). The group clock gates
  of the spares cost 0.72 mW of clock power.
- `HOLD`'s two-cycle set delay is checked only in test mode, where the APB
  logic runs on `clk`. The testbench's follower source waits for
  `s_axis_tready` before raising `s_axis_tvalid`, which a stream master may
  not rely on, and a disabling write cut by `presetn` is not exercised.
- Release 1.3's SRAM reads keep the least setup margin, +0.264 ns at the
  slow corner; a faster grade would need a register after the read data and
  a cycle more of latency. Its throughput margin is 1% of its target (3.941
  against 3.98 cycles a sample).
- For release 1.3 the chip must rerun its antenna check (1,599 antenna lines
  of 159 pins differ from release 1.2), generate its patterns (new scan
  order) and take the `clk` pin capacitance of 113.8 fF. The kit's extra DRC
  rules passed on its GDS (`make f160-drc-extra`, 862 rules, 0 errors for
  the maximum rule set, 7,868 s), outside the release run's verdict. Density
  was not checked on it.
- `make clock-tree` holds the skew limits of plan section 7.5 for the
  registers alone in release 1.3, and the SRAMs to an advance window (plan
  section 12.3); sign-off's own `clock_skew_ns` (0.183 ns) counts them all.
- Release 1.2's lane patch was reviewed after it was drafted, not before
  (review table, section 4). Its trial layouts (runs `lpv-*`) used temporary
  settings that the flow does not keep, so they cannot be rebuilt.
- Release 1.2 keeps the LEF geometry of release 1.1, but its pins' antenna
  data and the `clk` pin capacitance (100.8 against 93.9 fF) changed, and its
  scan chains hold the registers in another order, so the chip must rerun its
  antenna check and generate its patterns for 1.2. Its idle share rose from
  9.2% to 10.7% and its depth-three share from 64.8% to 65.4%.
- `make power` holds release 1.2's full load to its 48.61 mW target only
  from commit `f15e617` on, after the release run; on the release layout it
  passed at 40.238 mW (run record of release 1.2, section 8).
- The kit's extra DRC rules passed on the 1.2 GDS (`make lp-drc-extra`,
  0 errors for the maximum rule set in each of six parts, 3,371 s), outside
  the release run's verdict; density was not checked on it.
- The clip and clear of one `SAT` bit in the same cycle is checked only in
  test mode and for node 1, since a check at the ports cannot steer the two
  into one cycle in functional mode. The two-cycle delay from a clip to its
  `SAT` bit is not observable at the ports.
- The `clk` skew of the ECO layout is 0.179 ns at the slow corner (limit
  0.25 ns in the plan, section 7.5; release 1.0 0.148 ns) and 0.098 ns at the
  fast corner (limit 0.12 ns; 0.069 ns). The ECO joined the `SAT` clock gate
  to the tree net `clknet_4_0__f_clk`, whose load rose from 86 to 133 fF, and
  the coefficient registers' gated branches below it arrive up to 73 ps later.
- The worst setup path of release 1.1 runs through the copied read
  multiplexer of the response registers, `u_regs.word_addr[0]` to
  `rsp_rdata[13]`: +0.260 ns against +0.329 ns of release 1.0.
- The abstract gives the L as a polygon on the OVERLAP layer (checked by
  `make check-views`), and a placer that reads only its SIZE still sees the
  notch as part of the macro. OpenROAD's global placer is one: in
  `make eco-placer-trial` it counted the whole SIZE (2,867,456 um2, against
  2,150,592 um2 of L) as fixed area and would not place a switch stand-in
  that fits only in the notch, so the chip must place the switch there by
  hand. No other placer was tried.
- The whole sign-off run leaves out the kit's extra DRC rules
  (`[decks] extra_rules = false`), as sign-off does at a release of over
  10,000 cells; they took over two hours on one core for release 1.0. They are
  run apart on the same GDS by `make drc-extra` (release 1.0) and
  `make eco-drc-extra` (release 1.1). On the GDS of release-1 the DRC check
  with them passed (`Number of DRC errors for maximum rule set: 0`, 9,140 s).
  On the GDS of release 1.1 it passed as well (0 errors for the maximum rule
  set in each of the deck's six parts, 862 rules, 2,853 s with sign-off 1.6d;
  run record, section 7). The extra rules are therefore checked, but outside
  the release run's verdict.
- The block carries no fill, and its GDS breaks the kit's density rules.
  `make eco-density` ran sign-off's DRC with `density = true` on the ECO's
  GDS and failed 15 rules: the global minimum densities of Activ, GatPoly,
  Metal1 to Metal5, TopMetal1 and TopMetal2, and the 800 x 800 um window
  coverage of Activ and Metal1 to Metal5 (6 to 15 windows each). The
  macro's area must be filled before tape-out, by the chip's fill step inside
  the L or by the block in a later release; neither is done.
- One of 20 control mutants survives: a lost reset on a register that
  reloads in every cycle of every reset, shown unobservable at the ports in
  [runs/2026-12-24-closure.rst](runs/2026-12-24-closure.rst).
- The throughput margin at eight lanes is 1.5% (3.941 cycles a sample
  against 4.0), and a full-tree block takes exactly the plan's 1,009 cycles.
- The IR drop is fed over every TopMetal1 strap, standing for the chip's
  grid; the drop of the chip's own grid adds to it.
- Scan capture is timed but not simulated, and no test patterns are
  generated.
- The timing views carry no OCV derate, which is left to the chip's flow.

## Targets and results

The targets of the specification are compared with the results of the
six releases in the table below. Every figure of release 1.5 comes from run
metal-4, of release 1.4 from run spare-3, of release 1.3 from run
f160-4, of release 1.2 from run release-4, of release 1.1 from run release-2
and of release 1.0 from run release-1, unless the cell names another run or
command. Release 1.3's targets are its own where the limit names them; the
two power rows at the end hold the targets of releases 1.2 and 1.3.

| Target | Limit | Release 1.5 (metal-4) | Release 1.4 (spare-3) | Release 1.3 (f160-4) | Release 1.2 (release-4) | Release 1.1 (release-2) | Release 1.0 (release-1) |
|---|---|---|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 7.27 ns (1.3: 6.25 ns), setup slack >= 0 | +0.258 ns at 6.25 ns | +0.312 ns at 6.25 ns | +0.264 ns at 6.25 ns | +0.474 ns | +0.260 ns | +0.329 ns |
| Hold, all modes, slow and fast corners | slack >= 0 with 50 ps | +0.048 ns (shift, fast) | +0.048 ns (shift, fast) | +0.044 ns (shift, fast) | +0.061 ns (shift, fast) | +0.056 ns (shift, fast) | +0.055 ns (shift, fast) |
| Modes | func, shift (and capture) | all timed at three corners | all timed at three corners | all timed at three corners | all timed at three corners | all timed at three corners | all timed at three corners |
| Throughput, full tree | <= 4.0 cycles per sample (1.3: <= 3.98) | 3.941, `test=throughput` | 3.941, `test=throughput` | 3.941 (40.6 MS/s), `test=throughput` | 3.941, `test=throughput` | 3.941 (34.9 MS/s), `test=throughput` | 3.941, `test=throughput` |
| Size | <= 60,000 cells (planned 30,000) | 35,069 synthesized (patched copy) | 35,097 synthesized (the 1.2 netlist) | 35,097 synthesized (the 1.2 netlist) | 35,097 synthesized (patched copy) | 36,199 synthesized (patched copy) | 35,965 synthesized |
| Starting utilization of the L | 54% | -- (ECO) | -- (outline of 1.3) | -- (outline of 1.2) | -- (outline of 1.1) | -- (ECO) | 53.9% (place-2) |
| Outline | L, 3:2 box, north-east quarter notched | unchanged (frozen against 1.4) | unchanged (frozen against 1.3) | unchanged (frozen against 1.2) | unchanged (frozen against 1.1) | unchanged (frozen) | 2072.64 x 1383.48 um box, die area 2,867,456 um2 |
| Layers | Metal1 to TopMetal1, TopMetal2 free | the same; base layers, Metal1, TopVia1 and TopMetal1 unchanged (`make metal-masks`) | the same, `make check-views` | the same, `make check-views` | the same, `make check-views` | no shape on TopMetal2, none in the notch, `make check-views` | the same |
| Static IR drop | <= 3% per rail | 0.114% (sign-off) | 0.114% (sign-off) | 0.116% (sign-off), 0.152% worst corner (own) | 0.095% (sign-off), 0.121% worst corner (own) | 0.122% (sign-off), 0.184% worst corner (own) | 0.122%, 0.184% |
| Idle power | <= 18% of full load | 11.7% (5.65 of 48.33 mW) | 11.7% (5.65 of 48.32 mW) | 10.8% (5.13 of 47.43 mW) | 10.7% (4.31 of 40.24 mW) | 9.2% (4.96 of 54.02 mW, typical), `make power` | 9.2% (4.94 of 53.86 mW) |
| Depth-three tree | <= 70% of full load | 65.8% (31.83 mW) | 65.8% (31.82 mW) | 65.5% (31.08 mW) | 65.4% (26.33 mW) | 64.8% (34.99 mW), `make power` | 64.8% (34.89 mW) |
| Flops behind clock gates | >= 90% | 93.4% of 8,058, 123 spares apart | 93.4% of 8,055, 126 spares apart | 93.4% of 8,055 | 93.4% of 8,055 | 93.4% of 8,055, `make gated-flops` | 93.4% of 8,018 |
| Clock tree | plan section 7.5 | registers 0.193 ns slow, 0.085 ns fast, SRAMs 0.21 to 0.30 ns ahead at slow | 0.166 ns skew (sign-off); registers 0.167 ns slow, 0.085 ns fast, SRAMs 0.21 to 0.30 ns ahead at slow | 1.568 ns insertion, 0.183 ns skew (sign-off); registers 0.183 ns slow, 0.092 ns fast, SRAMs 0.16 to 0.21 ns ahead at slow | 1.544 ns insertion, 0.171 ns skew (sign-off); 0.171 ns slow, 0.087 ns fast | 1.550 ns insertion, 0.156 ns skew (sign-off); 0.179 ns slow, 0.098 ns fast (`make clock-tree`) | 1.545 ns, 0.144 ns; 0.148 ns, 0.069 ns |
| DRC, LVS, antennas | clean | 0 markers, pass, pass | 0 markers, pass, pass | 0 markers, pass, pass | 0 markers, pass, pass | 0 markers (main rules), pass, pass | 0 markers, pass, pass |
| Coverage | >= 90% lines and branches | 100%, 100% (patched RTL) | 100%, 100% (1.2 RTL) | 100% of 670, 100% of 293 (1.2 RTL) | 100%, 100% (patched RTL) | 100% of 663, 100% of 291 (patched RTL) | 100% of 642, 100% of 281 |
| Mutants | >= 85% all, >= 70% control | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% |
| Scan | four chains, equal length | 2017, 2014, 2014, 2013 | 2014, 2014, 2014, 2013 | 2014, 2014, 2014, 2013 | 2014, 2014, 2014, 2013 | 2014, 2014, 2014, 2013, `make scan-shift` | 2005, 2005, 2004, 2004 |
| Full load, typical, standard cells | release 1.2: <= 48.61 mW (10% below 1.1); 1.3: <= 49.16 mW at 160 MHz | 48.33 mW at 160 MHz, `make power` | 48.32 mW at 160 MHz, `make power` | 47.43 mW at 160 MHz, `make power` | 40.24 mW, `make power` | 54.02 mW | 53.86 mW |
| Sign-off `power_mw`, workload | release 1.2: <= 53.19 mW (10% below 1.1); 1.3: <= 56.34 mW | 54.75 mW (metal-4, `--record`) | 54.86 mW (spare-3, `--record`) | 54.06 mW (f160-4, `--record`) | 46.11 mW (lp-2, `--record`) | 59.10 mW (eco-1) | 58.96 mW (signoff-5) |

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, registers, stream behaviour, resets and test mode |
| [doc/plan.rst](doc/plan.rst) | Structure, schedule, clocking, floorplan, clock tree, sizes and RTL freeze |
| [doc/integration.rst](doc/integration.rst) | Datasheet for chip integration: outline, pins, supplies, clocks, port timing, test, keep-outs, hand-off files |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and tests |
| [runs/runs.rst](runs/runs.rst) | Table of runs and the record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building

The build needs the installed tools named in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit in `$PDK_ROOT` and the sign-off command `signoff`, which
judges the design and is not part of this repository. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks, the flow through placement with its checks, the floorplan check, equivalence, the four-state reset check, the early sign-off run, the function checks of the 1.1, 1.2 and 1.5 configurations, and the lock and design checks of the 1.3 and 1.4 configurations |
| `make bench` | All testbench runs in both simulators |
| `make synth` | Synthesis at the slow corner |
| `make place` | Floorplan, macros, pins, scan, power grid, global and detailed placement |
| `make finish gds` | Clock tree, routing, ECO, fill, final DEF and netlist, merged GDS |
| `make views` | Hand-off LEF, timing views at three corners and SDC |
| `make signoff` | The whole sign-off run on releases 1.0 to 1.5 in turn, each followed by the project's own scripts (scan shift, power, gated flops, clock tree, four-state reset check); `SIGNOFF_FLAGS=--release` for the release bars |
| `make handoff` | The hand-off package with its manifest in `build/handoff/`, after the view check |
| `make drc-extra` | Sign-off's DRC with the kit's extra rules on the same GDS |
| `make eco-drc-extra` | The same on the ECO's GDS (release 1.1) |
| `make port-slack` | The datasheet's port-slack table from a sign-off run's timing records (`SIGNOFF_DIR=build/signoff/sat` for release 1.1) |
| `make power` | Idle, partial-load and full-load power and their ratios |
| `make clock-tree` | Clock skew and insertion delay at the slow and fast corners |
| `make floorplan-picture` | The picture above |
| `make eco-layout` | Release 1.1: the patched copy, its synthesis and the ECO stages on the 1.0 database |
| `make eco-signoff eco-checks` | Sign-off of the ECO configuration and the project's scripts on the ECO layout (also run by `make signoff`) |
| `make eco-handoff` | The hand-off package from the ECO's final database in `build/eco/handoff/` |
| `make eco-bench` | The patched testbench in both simulators |
| `make eco-density` | Sign-off's DRC with the kit's density rules on the ECO's GDS (fails: the block has no fill) |
| `make eco-placer-trial` | A trial of OpenROAD's global placer on the abstract's L outline (not a check) |
| `make f160-layout` | Release 1.3: the 1.2 netlist laid out at 6.25 ns with `flow/f160.tcl` |
| `make f160-signoff f160-checks` | Sign-off of the 1.3 configuration and the project's scripts on its layout (also run by `make signoff`) |
| `make f160-handoff` | The 1.3 hand-off package in `build/f160/handoff/`, with its SDC at 6.25 ns |
| `make f160-drc-extra` | Sign-off's DRC with the kit's extra rules on the 1.3 GDS |
| `make f160-clock-tree-bad` | Runs the clock tree check with an SRAM advance window that no SRAM meets, and requires it to fail |
| `make f160-lef-diff` | Lists every line of the 1.3 abstract that differs from release 1.2's |
| `make slack-classes-bad` | Requires the slack-class script of the 1.3 study to stop on a line without a slack |
| `make spare-layout` | Release 1.4: the 1.3 netlist laid out with the spare groups of `flow/spare.tcl` |
| `make spare-signoff spare-checks` | Sign-off of the 1.4 configuration and the project's scripts on its layout, the spare check among them (also run by `make signoff`) |
| `make spare-check spare-check-bad` | Spare area and distances on a layout, and the check seen failing on a layout without south-west spares and on one with a spare flop used |
| `make spare-handoff` | The 1.4 hand-off package in `build/spare/handoff/` |
| `make spare-drc-extra` | Sign-off's DRC with the kit's extra rules on the 1.4 GDS |
| `make metal-layout` | Release 1.5: the HOLD change mapped onto spares of the released 1.4 layout, only the changed nets routed |
| `make metal-signoff metal-checks` | Sign-off of the 1.5 configuration and the project's scripts on its layout (also run by `make signoff`) |
| `make metal-masks metal-masks-bad` | The masks that 1.5 changed, from a layer-by-layer comparison of the 1.4 and 1.5 GDS, and the comparison seen failing on a GDS with one cell moved |
| `make metal-handoff` | The 1.5 hand-off package in `build/metal/handoff/`, with the mask comparison |
| `make metal-bench` | The 1.5 testbench in both simulators |

`make handoff` writes the GDS, the LEF, the Liberty views at the slow,
typical and fast corners, the netlist with and without supplies, the SPEF,
the SDC of each mode, the idle, partial-load and full-load power reports and
`MANIFEST.txt` with the checksum of each file and the commit it was built
from. The chip's use of each file is described in
[doc/integration.rst](doc/integration.rst).
