# Bude-CHN

Bude-CHN is the nonuniform tree channelizer of one uplink beam of a
transparent satellite payload processor. It splits a complex baseband stream
(AXI4-Stream, 16-bit I and Q) into subbands of unequal width with a five-level
binary tree of 23-tap half-band filters, chosen by a 31-bit split mask written
over APB, and sends each subband sample out on AXI4-Stream with a 6-bit tag.
Eight multiply-accumulate lanes are shared across the tree's nodes, and six
SRAMs hold the samples between levels and the filter histories. The block is
hardened flat as `bude_chn` on IHP SG13G2. Releases 1.0 to 1.5 stand in an
L-shaped outline (137.5 MHz, then a 160 MHz grade, spare cells and a metal
revision); release 2.0 is release 1.5 in a rectangle of 1572.00 x 1047.06 um,
and release 2.1 is 2.0 with density fill. Release 2.2 adds a built-in
self-test of the six SRAMs, laid out again in 2.0's outline with 2.0's pins,
and is filled as 2.1 is.

![Release 2.2 layout](doc/bude_chn_layout_2.2.png)

The routed layout of release 2.2 (run bist-10), with the spare groups
marked. The state banks stand in the north-west, the level banks in the
south-east, and the output stream leaves the east edge.

## Targets and results

The targets of the specification are compared below with release 2.0 (run
rect-5), release 2.1 (run fill-3) and release 2.2 (run bist-10, filled:
run bist-fill-1), all at 160 MHz with release 1.3's targets. Releases 1.0
to 1.5 are in [doc/release_notes.rst](doc/release_notes.rst).

| Target | Limit | 2.0 (rect-5) | 2.1 (fill-3) | 2.2 (bist-10) |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 at 6.25 ns | +0.162 ns | +0.155 ns with the fill's change | +0.228 ns; +0.212 ns with the fill's change |
| Hold, all modes, both corners | slack >= 0 | +0.032 ns | +0.024 ns with the fill's change | +0.056 ns; +0.062 ns with the fill's change |
| Throughput, full tree | <= 3.98 cycles a sample | 3.941 | as 2.0 | 3.941, after a memory test |
| Outline and pins | 2.2: 2.0's, by sign-off's frozen check | 1572.00 x 1047.06 um | as 2.0 | as 2.0: frozen check 0 changes |
| Register skew, slow / fast | 0.25 / 0.12 ns | 0.237 / 0.082 ns | 0.243 / 0.085 ns with fill, flow's extraction | 0.236 / 0.090 ns; with fill 0.252 / 0.091 ns, flow's extraction (missed by 2 ps) |
| Read data registers from their pins | near 1.5's 49.8 um | 77.5 um | as 2.0 | 45.4 um (`make bist-capture`) |
| Flops behind clock gates | >= 90% | 93.4% | as 2.0 | 93.65%, test logic included |
| Idle, depth three | <= 18%, <= 70% of full load | 11.5%, 65.7% | as 2.0 | 12.2%, 65.9% |
| Full load, typical, standard cells | <= 49.16 mW | 47.26 mW | as 2.0 | 48.71 mW |
| Sign-off `power_mw` | <= 56.34 mW | 53.80 mW | 53.80 mW | 55.11 mW |
| Static IR drop | <= 3% | 0.189% | as 2.0 | 0.205%; 0.182% during a memory test |
| Power during a memory test | stated | -- | -- | 47.11 mW typical, SRAMs 73.1% |
| Memory test | finds injected faults | -- | -- | 54 of 54 found with the right macro, address, background and element (`make bist-faults`) |
| Scan | four chains, equal length | 2015, 2015, 2014, 2014 | as 2.0 | 2092, 2091, 2091, 2091 |
| Spare cells | 1% to 3%, within 200 um, pins clear | 1.98%, 0 of 2,872 pins reached | as 2.0 | 1.95%, 0 of 2,982 pins reached |
| Coverage, mutants | >= 90%; >= 85% and >= 70% | 100%, 100%; 100%, 95% | as 2.0 | 100%, 100%; 100%, 95% |
| Density | the kit's minimum on the block's layers | not met, no fill | met but TopMetal2 (the chip's) | 2.2 unfilled: none; filled: met but TopMetal2 |
| Sign-off | `SIGNOFF PASS` with the release bars | PASS (release-8, -9, -11) | OPEN on TopMetal2 density alone (fill-4, release-11) | 2.2: PASS with the release bars, 31 checks; filled: OPEN on TopMetal2 density alone (release-11) |

## Status

Release 2.2 is commit `3df0c26`. Run release-11, a clean checkout of it
with an empty build folder and an empty home, ran `make signoff
SIGNOFF_FLAGS=--release` in 10,278 s: `SIGNOFF PASS` with the release bars
on releases 1.0 to 2.0 and 2.2, the filled 2.1 and 2.2 `SIGNOFF OPEN` on
TopMetal2's density alone, the project's scripts passed on every layout,
and every listed DEF and GDS kept its sha256. Figures of 2.2 come from run
bist-10 (files of commit `32ca4e8`), which release-11 gave again, and from
run bist-fill-1 for the filled 2.2; those of 2.1 from run fill-3, those of
2.0 from run rect-5. Later commits, up to the one that holds this README,
add the checks named below, a fill trial (run bist-fill-5) and documents. The runs are in
[runs/runs.rst](runs/runs.rst); 2.2's record is
[runs/2026-12-25-release-2.2.rst](runs/2026-12-25-release-2.2.rst).

Closed:
- Releases 1.0 to 2.2 rebuilt and signed off from a clean checkout of
  2.2's release commit (run release-11); the 2.2 packages, with and without
  fill, built from the clean tree and view-checked.
- Release 2.1 corrected: no frozen table (the check is for a changed
  layout; `make fill-frozen` records that its DEF is 2.0's), a GDS without
  timestamps held with every released DEF and GDS to
  [runs/release.sha256](runs/release.sha256) by `make release-sums`, and
  netlists keyed on their RTL's content, so that a changed `tb/pending`
  reruns sign-off alone.
- Release 2.2: interface specification section 7, plan section 17 and its
  review (design review section 9), the RTL and bench patches in `bist/`,
  fault runs on the project's own SRAM model, the layout in 2.0's outline
  with the read data registers back at their pins and the register skew
  within its limit, and the 2.1 fill step with its checks on 2.2's GDS.
- After the release commit (run release-11c): the clock tree check counts
  the SRAM test clock pins and fails on a pin off its net and on one moved
  to a register leaf net; `make fill-clock` measures the tree with the
  tiles on the flow's extraction (2.1 within its limits, in `make signoff`).

Open and unchecked:
- The filled 2.1 and 2.2 stay `SIGNOFF OPEN` on TopMetal2's density, which
  the chip fills (listed in `tb/pending`), and run without the release bars.
- The filled 2.2 has 0.252 ns of register skew at the slow corner by the
  flow's extraction, against the plan's 0.25 ns; `make bist-fill-clock`
  fails, a listed miss outside `make signoff`. Wider guards on every clock
  net broke the kit's 35% global density on Metal2 to Metal4; a guard
  widened on the 18 nets of the late branch alone (`make
  bist-fill-late-trial`, run bist-fill-5) gives 0.239 ns with the densities
  kept and the kit's DRC open on TopMetal2 alone, but is not applied to the
  released fill.
- 2.2's south-west quarter is placed to 86.2% against the plan's judging
  bar of 85%; it routes without overflow (design review, finding M2).
- Fill timing rests on the flow's extraction with the tiles grounded, added
  to sign-off's slack per endpoint; the flow's own extraction reads
  -0.009 ns of setup slack on the filled 2.2.
- The SRAM share of the memory test's power rests on the macros' typical
  Liberty. The test does not find retention, stuck-open or read-disturb
  faults, nor faults in the macros' functional inputs (datasheet section 19).
- The bench cannot see that every read is forced under `MBFORCE`
  `ELEMENT` = 7, and times `DONE` only to about 25 cycles. The view check
  does not compare port arcs whose worst path ends at a clock gate enable
  (one in 2.2).
- The older open items of releases 1.0 to 2.1 stand, listed in the release
  notes: the L's abstract as an OVERLAP polygon, the extra DRC rules run
  apart from the release runs, one unobservable control mutant, scan
  capture timed but not simulated, no OCV derate in the timing views.
- The bench, coverage and mutants of releases 1.1 and 1.2, whose RTL is
  part of 1.5's and 2.2's, run in `make signoff`, not in CI, which keeps
  their lock and design checks: with them `make ci` took 1,345 s, over its
  20-minute aim; without them 976 s alone on eight cores (clean clone of
  `5cf4fce`), 976 s on seven cores beside the release run (clean clone of
  `eff8e07`) and 968 s beside a DRC run (clean clone of `eef9d4a`).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, registers, stream behaviour, resets, test mode and memory self-test |
| [doc/plan.rst](doc/plan.rst) | Structure, clocking, floorplan, clock tree and each release's plan |
| [doc/integration.rst](doc/integration.rst) | Datasheet for chip integration; section 19 is the memory test |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and tests |
| [doc/release_notes.rst](doc/release_notes.rst) | Releases 1.0 to 2.2 and the commands of releases 1.1 to 1.5 |
| [runs/runs.rst](runs/runs.rst) | Table of runs and the record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building

The build needs the tools named in [tools/README.rst](tools/README.rst), the
IHP SG13G2 kit in `$PDK_ROOT` and the sign-off command `signoff`, which
judges the design and is not part of this repository. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of releases 1.0, 1.5 and 2.2 (2.2 with its fault runs), the lock and design checks of the others, the 1.0, 2.0 and 2.2 flows through global placement with their floorplan checks and early sign-off runs, equivalence and the four-state reset check |
| `make signoff` | Every configuration in turn, releases 1.0 to 2.2 and the filled 2.1 and 2.2, each followed by the project's scripts, then `make release-sums`; `SIGNOFF_FLAGS=--release` for the release bars, which the filled layouts run without |
| `make bist-layout` | Release 2.2: its netlist in 2.0's outline with 2.0's pins |
| `make bist-signoff bist-checks` | Sign-off of 2.2 and the project's scripts on its layout: scan, power, gated flops, clock tree, four-state check, spares, floorplan, read data register distance, pins, fault runs, memory test power and IR drop |
| `make bist-faults` | The memory test against each injected SRAM fault |
| `make bist-test-power` | Power and IR drop during a memory test |
| `make bist-fill-gds bist-fill-checks bist-fill-signoff` | The fill step on 2.2's GDS, its checks and the filled 2.2's sign-off; `make bist-fill-clock` is its clock tree with fill, a listed miss |
| `make bist-handoff`, `make bist-fill-handoff` | The 2.2 package in `build/bist/handoff/`, without and with fill |
| `make rect-layout`, `make fill-gds` | Releases 2.0 and 2.1 (targets `rect-*` and `fill-*`) |
| `make handoff` | The 1.0 package; the commands of releases 1.1 to 1.5 are in the release notes |
