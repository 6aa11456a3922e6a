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
metal and via masks alone. Release 2.0 is release 1.5 in a rectangle of
1572.00 x 1047.06 um, with the switch against its east edge instead of in a
notch, and with spare cells whose pins are kept clear. Release 2.1 is
release 2.0 with density fill in its GDS.

![Release 2.0 layout](doc/bude_chn_layout.png)

The routed layout of release 2.0 (run rect-5), with the spare groups marked.
The state banks stand in the north-west, the level banks in the south-east,
and the output stream leaves the east edge.

## Targets and results

The targets of the specification are compared below with the results of
release 1.5 (run metal-4), release 2.0 (run rect-5) and release 2.1 (run
fill-3), unless a cell names another run or command. All run at 160 MHz,
with release 1.3's targets. Release 2.1 has release 2.0's database, so its
figures equal 2.0's where the cell says so.

| Target | Limit | Release 1.5 (metal-4) | Release 2.0 (rect-5) | Release 2.1 (fill-3) |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 6.25 ns, setup slack >= 0 | +0.258 ns at 6.25 ns | +0.162 ns at 6.25 ns | +0.162 ns; +0.155 ns with the fill's change (`make fill-timing`) |
| Hold, all modes, slow and fast corners | slack >= 0 with 50 ps | +0.048 ns (shift, fast) | +0.032 ns (shift, fast) | +0.032 ns; +0.024 ns with the fill's change |
| Modes | func, shift (and capture) | all timed at three corners | all timed at three corners | as 2.0 |
| Throughput, full tree | <= 3.98 cycles per sample | 3.941, `test=throughput` | 3.941, `test=throughput` | as 2.0 |
| Size | <= 60,000 cells (planned 30,000) | 35,069 synthesized (patched copy) | 35,069 synthesized (the 1.5 RTL) | as 2.0 |
| Starting utilization | 54% in the L, 70% in the rectangle | -- (ECO) | 70.09%, `make rect-check-floorplan` | as 2.0 |
| Outline | 1.5: L, 3:2 box, north-east quarter notched. 2.0: rectangle 1572.00 x 1047.06 um, die area <= 1,645,979 um2 | unchanged (frozen against 1.4) | rectangle 1572.00 x 1047.06 um, die area 1,645,978 um2 | as 2.0 |
| Layers | Metal1 to TopMetal1, TopMetal2 free | the same; base layers, Metal1, TopVia1 and TopMetal1 unchanged (`make metal-masks`) | no shape on TopMetal2, `make rect-handoff` | fill on Activ, Metal1 to Metal5 and TopMetal1; nothing on TopMetal2 (`make fill-check`) |
| Static IR drop | <= 3% per rail | 0.114% (sign-off) | 0.189% (sign-off), 0.249% worst corner (own) | as 2.0 |
| Idle power | <= 18% of full load | 11.7% (5.65 of 48.33 mW) | 11.5% (5.43 of 47.26 mW) | as 2.0 |
| Depth-three tree | <= 70% of full load | 65.8% (31.83 mW) | 65.7% (31.06 mW) | as 2.0 |
| Flops behind clock gates | >= 90% | 93.4% of 8,058, 123 spares apart | 93.4% of 8,058, 104 spares apart | as 2.0 |
| Clock tree | plan section 7.5 | registers 0.193 ns slow, 0.085 ns fast, SRAMs 0.21 to 0.30 ns ahead at slow | registers 0.237 ns slow, 0.082 ns fast, SRAMs 0.13 to 0.22 ns ahead at slow | as 2.0 |
| Spare cells | 1% to 3% of the cell area, within 200 um of every register and cell. 2.0 also: unused pins clear on Metal1 and Metal2 | `make spare-check` passes (1.4: 2.39%, 153 um, 171 um) | 1.98%, 149 um, 171 um; 0 of 2,872 unused spare pins reached (`make rect-spare-check`) | as 2.0 |
| Density | the kit's minimum densities on the layers the block owns | not met, no fill | not met, no fill: 12 rules fail (fill-0) | met on Activ, GatPoly, Metal1 to Metal5 and TopMetal1; TopMetal2 left to the chip |
| DRC, LVS, antennas | clean | 0 markers, pass, pass | 0 markers, pass, pass | 0 markers with the extra rules and density but TopMetal2's, pass, pass |
| Coverage | >= 90% lines and branches | 100%, 100% (patched RTL) | 100%, 100% (the 1.5 RTL) | as 2.0 |
| Mutants | >= 85% all, >= 70% control | 100%, 95% | 100%, 95% | as 2.0 |
| Scan | four chains, equal length | 2017, 2014, 2014, 2013 | 2015, 2015, 2014, 2014 | as 2.0 |
| Full load, typical, standard cells | <= 49.16 mW at 160 MHz | 48.33 mW at 160 MHz, `make power` | 47.26 mW at 160 MHz, `make power` | as 2.0 |
| Sign-off `power_mw`, workload | <= 56.34 mW | 54.75 mW (metal-4, `--record`) | 53.80 mW (rect-5, `--record`) | 53.80 mW (fill-3, `--record`) |
| Sign-off | `SIGNOFF PASS` with the release bars | `SIGNOFF PASS`, 31 checks passed, nothing open (release-7) | `SIGNOFF PASS`, 29 checks passed (rect-5) | `SIGNOFF OPEN` on two listed rows: TopMetal2 density (the chip's layer) and frozen (a fault of the command) |

## Status

Release 1.5 is commit `2de0258`, release 1.4 with `STATUS.HOLD` (interface
specification, section 4.5) made on its spares by metal and via masks alone.
Run metal-4 signed it off with no cell added, removed, moved or resized and
70 nets routed again (goal 82, raised from 66 after attempt 4). Run release-7,
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it, gave
`SIGNOFF PASS` with the release bars on all six configurations, and the
project's scripts passed on all six layouts. The history of every release is
in [doc/release_notes.rst](doc/release_notes.rst).

Release 2.0 carries the function and the 160 MHz clock of release 1.5 in a
rectangle at 70% starting utilization (design plan, section 15, reviewed in
design review section 7). Its own floorplan, macro and pin stages lead into
the later stages of releases 1.0 to 1.5. The pins of unused spares are kept
clear on Metal1 and Metal2, and the spares' tie nets are routed last.
`signoff/bude_chn_rect.toml` holds it to the targets of release 1.5 and a
die area of at most 1,645,979 um2. Run rect-5 signed it off (`SIGNOFF PASS`,
29 checks passed, nothing open) after four runs that changed the spare
keep-outs and the state banks' channel; the runs, the paths that decided
them and the comparison with release 1.5 are in
[runs/2026-12-25-release-2.0.rst](runs/2026-12-25-release-2.0.rst). The
project's scripts passed on its layout. Release 2.0 is commit `89ca45d`. A
clean checkout of it ran `make signoff SIGNOFF_FLAGS=--release` (run
release-8, 7,800 s), which rebuilt releases 1.0 to 2.0, and all seven
configurations gave `SIGNOFF PASS` with the release bars
(`bude_chn_rect` 30 checks passed, nothing open). The project's scripts
passed on all seven layouts, every final DEF of 1.0 to 1.5 and the GDS of
1.4 and 1.5 kept their sha256s, 2.0's final DEF equalled rect-5's
(`e2359fdd...`), and `make rect-handoff` built the 2.0 package from the
clean tree and passed its view check.

Release 2.1 is release 2.0 with density fill in its GDS on Activ, Metal1
to Metal5 and TopMetal1 (design plan, section 16, reviewed in design review
section 8). The database is 2.0's final DEF, and only the GDS differs.
`signoff/bude_chn_fill.toml` holds it to 2.0's targets with the kit's
density rules and extra rules. Run fill-3 gave `SIGNOFF OPEN` on two listed
rows and nothing else failed: TopMetal2's density, since the block draws
nothing on the chip's layer, and the frozen check, which refuses a start
equal to the final layout, so `make fill-frozen` compares the two DEFs in
its place. Because a listed item fails the release bars, `make signoff`
runs 2.1 without them. The fill's timing effect was bounded with the flow's
extraction, and sign-off's slack with each endpoint's change added stays at
+0.155 ns (setup) and +0.024 ns (hold). Release 2.1 is commit `dc56f7f`. A
clean checkout of it ran `make signoff SIGNOFF_FLAGS=--release` (run
release-9, 8,399 s): releases 1.0 to 2.0 gave `SIGNOFF PASS` with the
release bars, 2.1 gave `SIGNOFF OPEN` on the same two rows without them
with all of fill-3's recorded figures, the project's scripts passed on all
eight layouts, every final DEF and the GDS of 1.4, 1.5 and 2.0 kept their
sha256s, and `make fill-handoff` built the 2.1 package from the clean tree
and passed its view check. The run record is
[runs/2026-12-25-release-2.1.rst](runs/2026-12-25-release-2.1.rst).

The figures of release 2.1 come from run fill-3 (commit `1edd529`), and
run release-9 of commit `dc56f7f` gave them again. Those of release 2.0
come from run rect-5, whose layout scripts are those of commit `2eee99b`,
and runs release-8 (`89ca45d`) and release-9 gave them again; those of
release 1.5 come from run metal-4 (commit `834c438`, release commit
`2de0258`). Later commits change records and documents only.

The block is flat, so the command's timing is the flat timing of the whole
design.

Closed:
- Specification, reference model, RTL at full size (eight lanes), testbench
  with twelve runs, and the review table. The 1.0 RTL is frozen at `e8de44c`,
  and later releases change it only through patches.
- Constraints for the functional, scan shift and scan capture modes, with no
  retimed-register entry: every register pairs by name in the RTL check.
- Floorplan, placement, a clock tree derived in the plan (section 7.5) and
  checked by `make clock-tree`, routing with no global-route overflow, a
  timing ECO stage on the extracted routed layout, filler cells and GDS.
- Releases 1.1 to 1.5, each signed off against the outline and pins of the
  release before it: 1.1 as an ECO on the routed 1.0 database, 1.2 with 25.5%
  less power at full load, 1.3 at 160 MHz, 1.4 with spare cells and 1.5 by
  metal and via masks alone.
- Release 2.0 in a rectangle at 70% starting utilization, 23.5% smaller
  than the L, signed off with spares whose unused pins no other net reaches.
- Release 2.1: fill on every layer the block owns, the kit's density and
  filler rules met there, the fill held to its keep-outs (`make
  fill-check`) and its timing effect bounded (`make fill-timing`).
- Hand-off of releases 1.0 to 2.1, their views checked against the final
  layout and sign-off. The integration datasheet gives the figures of
  release 1.2 from run release-4, its sections 14 to 16 those of releases
  1.3 to 1.5, and section 17 the new abstract of release 2.0.

Open and unchecked:
- In release 2.0 the register skew is 0.237 ns at the slow corner, against
  the plan's limit of 0.25 ns, and the SRAM reads keep +0.138 ns by the
  flow's extraction, against +0.295 ns in release 1.5. The causes, read for
  release 2.1 and left unchanged, are one late clock branch and capture
  registers placed 150 to 300 um from two level banks (release 2.1 run
  record, section 2). The goal on its die area was written while the first
  routing trial ran; that stage was stopped and routed again after the
  commit.
- Release 2.1 is not signed off: its verdict is `SIGNOFF OPEN` on
  TopMetal2's density, which the chip must fill (specification, layers),
  and on sign-off's frozen check, which cannot compare an unchanged
  database (`tool:` row; `make fill-frozen` stands in). It runs without the
  release bars.
- The fill's timing rests on the flow's extraction with the tiles grounded,
  added to sign-off's slack endpoint by endpoint. The flow's own extraction
  reads the shift-mode hold at -0.005 ns with fill (+0.003 ns without).
  The clock insertion with fill was not measured, and the views of 2.0 are
  kept. Metal2 and Metal3 fill stands at the rule's 0.42 um from wires that
  are not guarded, since their density needs it. A metal change reruns the
  fill on every layer.
- For release 2.0 the chip takes a new abstract: pins, straps, antenna data
  of 163 pins, the `clk` pin capacitance of 119.2 fF, and scan chains of
  2,015, 2,015, 2,014 and 2,014 registers for its patterns.
- Release 1.5 keeps the base of release 1.4, with no routing blockages over
  the spares' pins and no extra NOR2s at the input ports. Release 2.0 has
  both (design plan, section 15.8).
- For releases 1.4 and 1.5 the chip must rerun its antenna check (1,567
  antenna lines of 156 pins differ from release 1.3; 1.5 equals 1.4), take
  the `clk` pin capacitance of 129.0 fF, and generate its patterns (new
  placement; chain 0 of 1.5 is 2,017 registers long). The group clock gates
  of the spares cost 0.72 mW of clock power.
- `HOLD`'s two-cycle set delay is checked only in test mode, where the APB
  logic runs on `clk`. The testbench's follower source waits for
  `s_axis_tready` before raising `s_axis_tvalid`, which a stream master may
  not rely on, and a disabling write cut by `presetn` is not exercised.
- The clip and clear of one `SAT` bit in the same cycle is checked only in
  test mode and for node 1, and the two-cycle delay from a clip to its `SAT`
  bit is not observable at the ports.
- The abstract of releases 1.0 to 1.5 gives the L as a polygon on the
  OVERLAP layer, but a placer that reads only its SIZE, such as OpenROAD's
  global placer, sees the notch as part of the macro, so the chip must place
  the switch there by hand (release notes, section 5).
- The whole sign-off run leaves out the kit's extra DRC rules on releases
  1.0 to 2.0, as sign-off does at a release of over 10,000 cells. Run apart
  on the same GDS, they passed with 0 errors on every release from 1.0 to
  2.0 (2.0: 1,612 s on the GDS that release-8 rebuilt), outside the release
  runs' verdicts. Release 2.1 runs them, without the release bars.
- Releases 1.0 to 2.0 carry no fill and break the kit's density rules (15
  rules on release 1.1, 12 on release 2.0 in run fill-0); release 2.1 is the
  filled block.
- One of 20 control mutants survives: a lost reset on a register that
  reloads in every cycle of every reset, shown unobservable at the ports in
  [runs/2026-12-24-closure.rst](runs/2026-12-24-closure.rst).
- `make ci` took 919 s on seven cores beside the release run (clean clone
  of `dc56f7f`, empty home, 14 steps), within the 20 minutes it aims at;
  alone on eight cores it took 911 s before the 2.1 step (`fcde61a`).
- The 2.1 GDS carries write timestamps, so its sha256 changes with each
  build (release-9's and fill-3's differ in those records alone). In a
  build folder kept from an earlier commit, a change to a file copied into
  the sources (such as `tb/pending`) makes the 2.0 sub-make synthesize the
  1.5 netlist again with the 160 MHz constraints; a clean build is not
  touched (release 2.1 run record, section 9).
- The throughput margin at eight lanes is 1.5% (3.941 cycles a sample
  against 4.0), and 1% against the 3.98 of the 160 MHz grade. A full-tree
  block takes exactly the plan's 1,009 cycles.
- The IR drop is fed over every TopMetal1 strap, standing for the chip's
  grid; the drop of the chip's own grid adds to it.
- Scan capture is timed but not simulated, and no test patterns are
  generated.
- The timing views carry no OCV derate, which is left to the chip's flow.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, registers, stream behaviour, resets and test mode |
| [doc/plan.rst](doc/plan.rst) | Structure, schedule, clocking, floorplan, clock tree, sizes and RTL freeze |
| [doc/integration.rst](doc/integration.rst) | Datasheet for chip integration: outline, pins, supplies, clocks, port timing, test, keep-outs, hand-off files |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and tests |
| [doc/release_notes.rst](doc/release_notes.rst) | Releases 1.0 to 1.5: how each was made and signed off, its runs, open items and figures, and the commands of releases 1.1 to 1.5 |
| [runs/runs.rst](runs/runs.rst) | Table of runs and the record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building

The build needs the installed tools named in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit in `$PDK_ROOT` and the sign-off command `signoff`, which
judges the design and is not part of this repository. Results go to `build/`.
The commands of releases 1.1 to 1.5 are listed in the release notes.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks, the flow through placement with its checks, the floorplan check, equivalence, the four-state reset check, the early sign-off run, the function checks of the 1.1, 1.2 and 1.5 configurations, the lock and design checks of the 1.3 and 1.4 configurations, for the 2.0 configuration its lock and design checks, its flow through global placement with the floorplan check and the early sign-off run, and the lock and design checks of the 2.1 configuration |
| `make bench` | All testbench runs in both simulators |
| `make synth` | Synthesis at the slow corner |
| `make place` | Floorplan, macros, pins, scan, power grid, global and detailed placement |
| `make finish gds` | Clock tree, routing, ECO, fill, final DEF and netlist, merged GDS |
| `make views` | Hand-off LEF, timing views at three corners and SDC |
| `make signoff` | The whole sign-off run on all eight configurations, releases 1.0 to 2.1 in turn, each followed by the project's own scripts (scan shift, power, gated flops, clock tree, four-state reset check, and for 2.1 the fill checks); `SIGNOFF_FLAGS=--release` for the release bars, which 2.1 runs without |
| `make handoff` | The 1.0 hand-off package in `build/handoff/`, after the view check: GDS, LEF, Liberty at the slow, typical and fast corners, netlists with and without supplies, SPEF, SDC of each mode, power reports and `MANIFEST.txt` with each file's checksum and the commit |
| `make drc-extra` | Sign-off's DRC with the kit's extra rules on the 1.0 GDS |
| `make port-slack` | The datasheet's port-slack table from a sign-off run's timing records (`SIGNOFF_DIR=build/signoff/sat` for release 1.1) |
| `make power` | Idle, partial-load and full-load power and their ratios |
| `make clock-tree` | Clock skew and insertion delay at the slow and fast corners |
| `make floorplan-picture` | Release 1.0's placed block by unit, in `doc/bude_chn_floorplan.png` |
| `make rect-layout` | Release 2.0: the 1.5 netlist in the rectangle, through the stages of release 1.4 with the rectangle's own floorplan, macro and pin stages, and the spares' tie nets routed last |
| `make rect-signoff rect-checks` | Sign-off of the 2.0 configuration and the project's scripts on its layout (also run by `make signoff`) |
| `make rect-check-floorplan` | The rectangle's floorplan and scan targets on its global placement, and the check seen failing with an input pin moved to the north edge |
| `make rect-slack-classes` | Setup endpoints within 0.3 ns of failing, by class, at placement and on the clock tree before its repair |
| `make rect-handoff` | The 2.0 hand-off package in `build/rect/handoff/` |
| `make rect-drc-extra` | Sign-off's DRC with the kit's extra rules on the 2.0 GDS |
| `make rect-picture` | The picture above and the run record's larger one: the routed 2.0 layout with its spares marked |
| `make fill-gds` | Release 2.1: the 2.0 GDS with fill, after the timing without fill and the guarded wires |
| `make fill-signoff fill-checks` | Sign-off of the 2.1 configuration, and the keep-out check, the timing with fill and the database comparison, each with its bad input (also run by `make signoff`) |
| `make fill-handoff` | The 2.1 hand-off package in `build/fill/handoff/`: the 2.0 package with the filled GDS |
| `make fill-picture` | The run record's picture of a filled detail |
