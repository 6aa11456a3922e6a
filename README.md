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

![Routed block](runs/bude_chn_route.png)

## Status

The block is signed off. `make signoff` on a clean checkout of commit
`5c499e7` rebuilt the block from the RTL to GDS and gave `SIGNOFF PASS` (30
checks passed, the record check included; frozen, rebuilt, levels and faults
not applicable), and the project's own scripts passed: scan shift through all
four chains, the four-state reset check on the final netlist, the power
ratios and the gated-flop share. That is run signoff-2 in
[runs/runs.rst](runs/runs.rst), and the figures below come from it unless a
row names another run. The RTL is frozen at commit `e8de44c`. Later commits
change documents only.

The block is flat, so the command's timing is the flat timing of the whole
design.

Closed:
- Specification, reference model, RTL at full size (eight lanes), testbench
  with twelve runs, and the review table.
- Constraints for the functional, scan shift and scan capture modes.
- Floorplan, placement, clock tree, routing, GDS and hand-off views (LEF,
  Liberty at three corners, netlist, SPEF, SDC).
- Sign-off, power figures, scan shift simulation, RTL freeze.

Open and unchecked:
- The whole sign-off run leaves out the kit's extra DRC rules
  (`[decks] extra_rules = false`), because they run on one core for about two
  hours at this area. A separate sign-off run of the DRC alone with the extra
  rules on the same GDS (outside CI, from a scratch copy of the configuration)
  passed with 0 errors for the maximum rule set; density was not checked.
- Two of 20 control mutants survive: a stuck enable that delays one history
  load by a cycle (the full tree then takes 3.973 cycles a sample, still
  within the limit) and a lost reset on a register that reloads every cycle.
- The throughput margin at eight lanes is 1.5%.
- The IR drop is fed over every TopMetal1 strap, standing for the chip's
  grid; the drop of the chip's own grid adds to it.
- Scan capture is timed but not simulated, and no test patterns are
  generated.

## Targets and results

The targets of the specification are compared with the results in the table
below.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV | 7.27 ns, setup slack >= 0 | +0.677 ns | signoff-2 |
| Hold, all modes, slow and fast corners | slack >= 0 with 50 ps | +0.081 ns (shift, fast) | signoff-2 |
| Modes | func, shift (and capture) | all timed, 51 of 51 slack items | signoff-2 |
| Throughput, full tree | <= 4.0 cycles per sample | 3.941 (34.9 MS/s) | signoff-2, `test=throughput` |
| Size | <= 60,000 cells (planned 30,000) | 35,965 synthesized, 46,627 placed | signoff-2 |
| Starting utilization of the L | 54% | 53.9% | place-2 |
| Outline | L, 3:2 box, north-east quarter notched | 2072.64 x 1383.48 um box | place-2 |
| Layers | Metal1 to TopMetal1, TopMetal2 free | no wire on TopMetal2 | signoff-2 |
| Static IR drop | <= 3% per rail | 0.11% | signoff-2 |
| Idle power | <= 18% of full load | 9.5% (4.83 of 50.93 mW, typical) | power-1 |
| Depth-three tree | <= 70% of full load | 65.0% (33.10 mW) | power-1 |
| Flops behind clock gates | >= 90% | 93.4% | power-1 |
| DRC, LVS, antennas | clean | 0 markers, pass, pass | signoff-2 |
| Coverage | >= 90% lines and branches | 100%, 100% | signoff-2 |
| Mutants | >= 85% all, >= 70% control | 100%, 90% | signoff-2 |
| Scan | four chains, equal length | 2005, 2005, 2004, 2004 | signoff-2 layout, `make scan-shift` |

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, registers, stream behaviour, resets and test mode |
| [doc/plan.rst](doc/plan.rst) | Structure, schedule, clocking, floorplan, sizes and RTL freeze |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and tests |
| [runs/runs.rst](runs/runs.rst) | Table of runs and the record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building

The build needs the installed tools named in [tools/README.rst](tools/README.rst),
the IHP SG13G2 kit in `$PDK_ROOT` and the sign-off command `signoff`, which
judges the design and is not part of this repository. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks, the flow through placement with its checks, the floorplan check, equivalence, the four-state reset check and the early sign-off run |
| `make bench` | All testbench runs in both simulators |
| `make synth` | Synthesis at the slow corner |
| `make place` | Floorplan, macros, pins, scan, power grid, global and detailed placement |
| `make finish gds` | Clock tree, routing, fill, final DEF and netlist, merged GDS |
| `make views` | Hand-off LEF, timing views at three corners and SDC |
| `make signoff` | The whole sign-off run on the routed block, then the project's own sign-off scripts |
| `make power` | Idle, partial-load and full-load power, their ratios and the gated-flop share |
| `make scan-shift` | Scan shift simulation through the four chains |

The hand-off views are written by `make views` and `make power` to
`build/flow/`: the GDS `bude_chn.gds`, the DEF `10_finish.def`, the netlist
`bude_chn.v` (and `bude_chn_pg.v` with supplies), the parasitics
`9_route.spef`, and in `views/` the LEF `bude_chn.lef`, the timing views
`bude_chn_slow.lib`, `bude_chn_typ.lib` and `bude_chn_fast.lib` and the
written SDC. The constraints by mode are in `constraints/`. The idle,
partial-load and full-load power reports are `build/power/idle.rpt`,
`partial.rpt` and `full.rpt`.
