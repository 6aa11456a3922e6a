# Bude-CHN

Bude-CHN is the nonuniform tree channelizer of one uplink beam of a
transparent satellite payload processor. It splits a complex baseband stream
(AXI4-Stream, 16-bit I and Q) into subbands of unequal width with a five-level
binary tree of 23-tap half-band filters, chosen by a 31-bit split mask written
over APB, and sends each subband sample out on AXI4-Stream with a 6-bit tag.
Eight multiply-accumulate lanes are shared across the tree's nodes, and six
SRAMs hold the samples between levels and the filter histories. The block is
hardened flat as `bude_chn` on IHP SG13G2 at 137.5 MHz, in an L-shaped outline
with its north-east quarter left to the subband switch.

![Floorplan by unit](doc/bude_chn_floorplan.png)

The picture shows the placed block by unit, drawn by `make floorplan-picture`
from the placed DEF. Registers carry their unit's name; the colour of a
gate without one is inferred from the registers it connects to. The routed
layout is in [runs/bude_chn_route.png](runs/bude_chn_route.png).

## Status

Release 1.0 is commit `c8efda4`. A clean checkout of it ran
`make signoff SIGNOFF_FLAGS=--release` and gave `SIGNOFF PASS` with the
release bars (30 checks passed, nothing open; frozen, rebuilt, levels and
faults not applicable). The project's own scripts passed after it: scan shift
through all four chains, the power ratios, the gated-flop share, the clock
tree limits and the four-state reset check. `make handoff` then built the
package with a clean tree and passed the view check. That is run release-1 in
[runs/runs.rst](runs/runs.rst), recorded in
[runs/2026-12-24-release.rst](runs/2026-12-24-release.rst), and the figures
below come from it unless a row names another run. Later commits change
documents only.

Release 1.1 adds the `SAT` register (node clip status at 0x0C, interface
specification section 4.4) as an ECO on the release 1.0 database, which stays
its base: the RTL, model and testbench changes are patches in `eco/` applied to
a copy, and `flow/eco_*.tcl` patch the routed 1.0 layout. Its own sign-off
configuration, `signoff/bude_chn_sat.toml`, holds a `[frozen]` table against
the 1.0 final DEF and goals on the ECO's size. Run eco-1 (commit `21bdf7f`,
[runs/2026-12-24-eco-sat.rst](runs/2026-12-24-eco-sat.rst)) gave
`SIGNOFF PASS bude_chn_sat` with 30 checks passed, and the project's scripts
passed on the ECO layout. Release 1.1 itself is not made yet: its clean-checkout
run with the release bars was stopped before it ended. CI on a clean clone of
commit `dc72baa` passed (`ci: 8 passed, 0 failed`, 6.8 minutes).

The block is flat, so the command's timing is the flat timing of the whole
design.

Closed:
- Specification, reference model, RTL at full size (eight lanes), testbench
  with twelve runs, and the review table. The RTL is frozen at `e8de44c`.
- Constraints for the functional, scan shift and scan capture modes, with no
  retimed-register entry: every register pairs by name in the RTL check.
- Floorplan, placement, a clock tree derived in the plan (section 7.5) and
  checked by `make clock-tree`, routing with no global-route overflow, a
  timing ECO stage on the extracted routed layout, fill and GDS.
- Hand-off: `make handoff` builds the GDS, LEF, Liberty at three corners,
  netlists, SPEF, SDC of each mode and power reports with a manifest, and
  checks the views against the final layout and sign-off. The integration
  datasheet is [doc/integration.rst](doc/integration.rst).

Open and unchecked:
- Release 1.1 is not made: `make signoff SIGNOFF_FLAGS=--release` and
  `make eco-handoff` have not run on a clean checkout. The ECO's hand-off
  package was built once from the working tree, the datasheet's figures
  still come from signoff-5, and the DRC with the kit's extra rules was not
  run on the ECO's GDS.
- The ECO's clock skew is 0.179 ns at the slow corner (limit 0.25 ns,
  release-1 0.148 ns), after its gated branches were balanced by script.
- The whole sign-off run leaves out the kit's extra DRC rules
  (`[decks] extra_rules = false`), as sign-off does at a release of over
  10,000 cells, because they run on one core for about two hours. They are
  run apart on the same GDS by `make drc-extra`. On the release GDS of release-1 the DRC check with them passed
  (`Number of DRC errors for maximum rule set: 0`, 9,140 s), as it did on the
  GDS of signoff-5.
  Density was not
  checked.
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
- The abstract gives the L as a polygon on the OVERLAP layer (checked by
  `make check-views`), and a placer that reads only its SIZE still sees the
  notch as part of the macro. No chip placer was tried on it.

## Targets and results

The targets of the specification are compared with the results in the table
below.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 7.27 ns, setup slack >= 0 | +0.329 ns | release-1 |
| Hold, all modes, slow and fast corners | slack >= 0 with 50 ps | +0.055 ns (shift, fast) | release-1 |
| Modes | func, shift (and capture) | all timed at three corners | release-1 |
| Throughput, full tree | <= 4.0 cycles per sample | 3.941 (34.9 MS/s) | release-1, `test=throughput` |
| Size | <= 60,000 cells (planned 30,000) | 35,965 synthesized | release-1 |
| Starting utilization of the L | 54% | 53.9% | place-2 |
| Outline | L, 3:2 box, north-east quarter notched | 2072.64 x 1383.48 um box, die area 2,867,456 um2 | release-1 |
| Layers | Metal1 to TopMetal1, TopMetal2 free | no shape on TopMetal2, none in the notch | release-1, `make check-views` |
| Static IR drop | <= 3% per rail | 0.122% (sign-off), 0.184% worst corner (own) | release-1 |
| Idle power | <= 18% of full load | 9.2% (4.94 of 53.86 mW, typical) | release-1, `make power` |
| Depth-three tree | <= 70% of full load | 64.8% (34.89 mW) | release-1, `make power` |
| Flops behind clock gates | >= 90% | 93.4% | release-1, `make gated-flops` |
| Clock tree | plan section 7.5 | 1.545 ns insertion, 0.144 ns skew, 8 levels | release-1 |
| DRC, LVS, antennas | clean | 0 markers, pass, pass | release-1 |
| Coverage | >= 90% lines and branches | 100%, 100% | release-1 |
| Mutants | >= 85% all, >= 70% control | 100%, 95% | release-1 |
| Scan | four chains, equal length | 2005, 2005, 2004, 2004 | release-1, `make scan-shift` |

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
| `make ci` | The test command: sign-off's function checks, the flow through placement with its checks, the floorplan check, equivalence, the four-state reset check, the early sign-off run and the ECO configuration's function checks |
| `make bench` | All testbench runs in both simulators |
| `make synth` | Synthesis at the slow corner |
| `make place` | Floorplan, macros, pins, scan, power grid, global and detailed placement |
| `make finish gds` | Clock tree, routing, ECO, fill, final DEF and netlist, merged GDS |
| `make views` | Hand-off LEF, timing views at three corners and SDC |
| `make signoff` | The whole sign-off run on the routed block, then the project's own scripts (scan shift, power, gated flops, clock tree, four-state reset check); `SIGNOFF_FLAGS=--release` for the release bars |
| `make handoff` | The hand-off package with its manifest in `build/handoff/`, after the view check |
| `make drc-extra` | Sign-off's DRC with the kit's extra rules on the same GDS |
| `make power` | Idle, partial-load and full-load power and their ratios |
| `make clock-tree` | Clock skew and insertion delay at the slow and fast corners |
| `make floorplan-picture` | The picture above |
| `make eco-layout` | Release 1.1: the patched copy, its synthesis and the ECO stages on the 1.0 database |
| `make eco-signoff eco-checks` | Sign-off of the ECO configuration and the project's scripts on the ECO layout (also run by `make signoff`) |
| `make eco-handoff` | The hand-off package from the ECO's final database in `build/eco/handoff/` |
| `make eco-bench` | The patched testbench in both simulators |

`make handoff` writes the GDS, the LEF, the Liberty views at the slow,
typical and fast corners, the netlist with and without supplies, the SPEF,
the SDC of each mode, the idle, partial-load and full-load power reports and
`MANIFEST.txt` with the checksum of each file and the commit it was built
from. The chip's use of each file is described in
[doc/integration.rst](doc/integration.rst).
