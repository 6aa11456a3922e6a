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
and is filled as 2.1 is. Release 2.3 corrects the scheduler so that a
disable finishes a block completed on an idle engine, as an ECO on 2.2's
routed database.

![Release 2.3 layout](doc/bude_chn_layout_2.3.png)

The routed layout of release 2.3 (run drain-9), which is 2.2's but for
the ECO's cells and the cells beside them. The state banks stand in the
north-west, the level banks in the south-east, and the output stream leaves
the east edge.

## Targets and results

The targets of the specification are compared below with release 2.0 (run
rect-5), release 2.1 (run fill-3), release 2.2 (run bist-10, filled: run
bist-fill-1) and release 2.3 (run drain-9, not signed off: see Status),
all at 160 MHz with release 1.3's targets. Releases 1.0 to 1.5 are in
[doc/release_notes.rst](doc/release_notes.rst).

| Target | Limit | 2.0 (rect-5) | 2.1 (fill-3) | 2.2 (bist-10) | 2.3 (drain-9) |
|---|---|---|---|---|---|
| Block finished by a disable after its 256th sample | every one on an idle engine (interface 4.2) | no | no | no: lost when the write follows within 1 to 4 cycles | yes, `test=disable` at 6, 8 and 10 lanes |
| Setup, slow corner, 5% OCV | slack >= 0 at 6.25 ns | +0.162 ns | +0.155 ns with the fill's change | +0.228 ns; +0.212 ns with the fill's change | +0.171 ns |
| Hold, all modes, both corners | slack >= 0 | +0.032 ns | +0.024 ns with the fill's change | +0.056 ns; +0.062 ns with the fill's change | +0.056 ns |
| Throughput, full tree | <= 3.98 cycles a sample | 3.941 | as 2.0 | 3.941, after a memory test | 3.941 |
| Outline and pins | 2.2: 2.0's, 2.3: 2.2's, by sign-off's frozen check | 1572.00 x 1047.06 um | as 2.0 | as 2.0: frozen check 0 changes | as 2.2: frozen check passes |
| Register skew, slow / fast | 0.25 / 0.12 ns | 0.237 / 0.082 ns | 0.243 / 0.085 ns with fill, flow's extraction | 0.236 / 0.090 ns; with fill 0.252 / 0.091 ns, flow's extraction (missed by 2 ps) | 0.233 / 0.086 ns |
| Read data registers from their pins | near 1.5's 49.8 um | 77.5 um | as 2.0 | 45.4 um (`make bist-capture`) | 45.4 um |
| Flops behind clock gates | >= 90% | 93.4% | as 2.0 | 93.65%, test logic included | 93.62% |
| Idle, depth three | <= 18%, <= 70% of full load | 11.5%, 65.7% | as 2.0 | 12.2%, 65.9% | 12.2%, 65.9% |
| Full load, typical, standard cells | <= 49.16 mW | 47.26 mW | as 2.0 | 48.71 mW | 48.78 mW |
| Sign-off `power_mw` | <= 56.34 mW | 53.80 mW | 53.80 mW | 55.11 mW | 55.18 mW |
| Static IR drop | <= 3% | 0.189% | as 2.0 | 0.205%; 0.182% during a memory test | 0.21%; 0.177% during a memory test |
| Power during a memory test | stated | -- | -- | 47.11 mW typical, SRAMs 73.1% | 47.21 mW typical, SRAMs 72.9% |
| Memory test | finds injected faults | -- | -- | 54 of 54 found with the right macro, address, background and element (`make bist-faults`) | 54 of 54 |
| Scan | four chains, equal length | 2015, 2015, 2014, 2014 | as 2.0 | 2092, 2091, 2091, 2091 | 2092 each |
| Spare cells | 1% to 3%, within 200 um, pins clear | 1.98%, 0 of 2,872 pins reached | as 2.0 | 1.95%, 0 of 2,982 pins reached | 1.95%, 9 of 2,982 pins reached (missed, listed in `tb/pending`) |
| Coverage, mutants | >= 90%; >= 85% and >= 70% | 100%, 100%; 100%, 95% | as 2.0 | 100%, 100%; 100%, 95% | 100%, 100%; 100%, 95% |
| Density | the kit's minimum on the block's layers | not met, no fill | met but TopMetal2 (the chip's) | 2.2 unfilled: none; filled: met but TopMetal2 | unfilled: none; not filled |
| Sign-off | `SIGNOFF PASS` with the release bars | PASS (release-8, -9, -11) | OPEN on TopMetal2 density alone (fill-4, release-11) | 2.2: PASS with the release bars, 31 checks; filled: OPEN on TopMetal2 density alone (release-11) | PASS with the release bars, 31 checks (release-12) |

## Status

Release 2.3 is commit `25d6727`. It is not signed off: one of its scripts,
the spare check, misses (9 of 2,982 unused spare pins reached), a miss
listed in `tb/pending`, and `make signoff` has not run in one piece with
2.3's files. The sign-off command's verdict on 2.3 is `SIGNOFF PASS` with
the release bars (runs release-12 and release-12c).

Run release-12 took a clean checkout of 2.2's files (`372fcc9`) with an
empty build folder and an empty home and ran `make signoff
SIGNOFF_FLAGS=--release`, stopped at the filled 2.2's sign-off: `SIGNOFF
PASS` with the release bars on releases 1.0 to 2.0 and 2.2, the filled 2.1
`SIGNOFF OPEN` on TopMetal2's density alone, and the project's scripts
passed on those layouts. In the same build folder, after a checkout of
2.3's files, it gave 2.3 `SIGNOFF PASS` with the release bars (31 checks,
its record 20 of 20), release 1.1's ECO gave its DEF again with the changed
ECO scripts, and `make drain-handoff` built the 2.3 package from the clean
tree (view check PASS, 19 checks). Run release-12c, in the same build
folder after checkouts of later commits, ran what release-12 had not: the
filled 2.2's fill checks and sign-off (`SIGNOFF OPEN` on TopMetal2's
density alone), the two listed misses, `make release-sums` (all 16 listed
DEFs and GDS with their sha256s), and, with `c69f4fd`, 2.3's sign-off with
the release bars (`SIGNOFF PASS`, 31 checks, record 20 of 20, the same
figures) and `make drain-checks` (all passed, with the spare miss listed,
in 2,066 s).

Figures of 2.3 come from run drain-9 (files of `ca7d522`, which `25d6727`
holds with 2.3's sign-off record), whose final DEF and GDS release-12
rebuilt bit for bit; those of 2.2 from run bist-10, those of 2.1 from run
fill-3, those of 2.0 from run rect-5. The commits after `25d6727`, up to
the one that holds this README, change documents, the project's checks
in `make signoff` (the two listed misses), the testbench (a third phase of
`test=disable`), CI's choice of checks and one comment of the 2.3 RTL,
with which synthesis gave the same netlist; none changes a layout script
or a layout. The runs are in [runs/runs.rst](runs/runs.rst); 2.3's record
is [runs/2026-12-26-release-2.3.rst](runs/2026-12-26-release-2.3.rst).

Closed:
- Release 2.3: a disable finishes every block whose 256th sample was
  accepted by the disabling write on an idle engine (interface
  specification sections 2.3 and 4.2, plan section 18). `test=disable`
  fails on the 2.2 RTL (`make drain-disable-bad`) and passes on 2.3's at
  6, 8 and 10 lanes; every other bench run passes, throughput 3.941.
- A block completed behind another is finished when the disabling write
  comes after the last leaf sample of the block before: `test=disable`
  sent it whole at 18 of 18 points, and fails on RTL that discards it
  (`make drain-bad-finish`).
- 2.3 is an ECO on 2.2's routed database (`drain.mk`), so 2.2's outline,
  pins and clock tree stand, and its power and skew stay within their
  limits: sign-off's frozen check holds 2.3 to 2.2's final DEF, and
  sign-off's equivalence check the ECO's netlist to the patched one. The
  change was reviewed (design review section 10) after the ECO was made,
  and the specification took its serious finding.
- The interface specification and the plan say when a block's processing
  starts, which blocks a disable finishes and when `STATUS.BUSY` clears, the
  APB timing and `apb_pready` in test mode, the rate with any mask, the core
  reset as the APB slave sees it, the function in test mode with `scan_en`
  low, and the rate budget at another lane count.
- Releases 1.0 to 2.2 rebuilt and signed off from a clean checkout in run
  release-12, as in release-11, with the filled 2.2's sign-off in run
  release-12c.
- CI runs the bench, coverage and mutants of 2.3 alone, whose RTL holds
  every earlier release's, and the lock and design checks of the others:
  `make ci` took 962 s alone on eight cores (clean clone of `8a373b4`,
  empty home) and 1,019 s on seven cores beside a sign-off (`c69f4fd`),
  within its 20-minute aim.

Open and unchecked:
- 9 of 2,982 unused spare pins of 2.3 have an ECO net within one track on
  Metal2, where the tie routes leave no room for 2.2's keep-outs, after
  three tries (run record of 2.3, section 3). The miss stands in
  `tb/pending` under `bude_chn_drain_spare_pins`; `make signoff` runs the
  check with 2.3's other scripts and goes on with it listed
  (`scripts/listed_miss.py`, which fails on any other miss or another
  figure), and `make drain-spare-check` runs it alone.
- Releases 1.0 to 2.2 can lose a complete block when a disabling write
  follows its 256th sample within one to four cycles (release notes,
  section 12). 2.3 is not filled, and the filled 2.2 carries the fault.
- 2.3's setup slack by sign-off is +0.171 ns against 2.2's +0.228 ns: the
  cells that gave way to the ECO's cells lengthened paths of lane 6.
- `make signoff` with 2.3 has not run in one piece: release-12 ran it on
  2.2's files up to the filled 2.2's sign-off, and the rest ran in the
  same build folder after checkouts (release-12 and release-12c).
- When the disabling write comes before the last leaf sample of the block
  before, the 2.3 RTL dropped the queued block at every point tried, so
  the whole outcome was seen only on bad RTL. Two checks of
  `test=disable` were not seen failing on a bad design, and the bound of
  interface section 2.3 is tested from one side only: a design that
  starts the queued block a few cycles late passes (run record of 2.3,
  section 7). Sign-off's bench takes at most 12 runs, so 2.3's list
  leaves out the second random seed, which `make drain-checks` runs.
- The filled 2.1 and 2.2 stay `SIGNOFF OPEN` on TopMetal2's density, which
  the chip fills (listed in `tb/pending`), and run without the release bars.
  The filled 2.2 has 0.252 ns of register skew at the slow corner by the
  flow's extraction, against 0.25 ns, a miss listed in `tb/pending` under
  `bude_chn_bist_fill_clock` with which `make bist-fill-checks` goes on
  (`make bist-fill-clock` runs the check alone); run bist-fill-5's
  late-branch guard is the fix for a later fill.
- 2.2's south-west quarter is placed to 86.2% against the plan's judging
  bar of 85% (design review, finding M2). Fill timing rests on the flow's
  extraction with the tiles grounded. The SRAM share of the memory test's
  power rests on the macros' typical Liberty, and the test does not find
  retention, stuck-open or read-disturb faults, nor faults in the macros'
  functional inputs (datasheet section 19). The bench cannot see that every
  read is forced under `MBFORCE` `ELEMENT` = 7, and times `DONE` only to
  about 25 cycles. The view check does not compare port arcs whose worst
  path ends at a clock gate enable.
- The older open items of releases 1.0 to 2.1 stand, listed in the release
  notes: the L's abstract as an OVERLAP polygon, the extra DRC rules run
  apart from the release runs, one unobservable control mutant, scan
  capture timed but not simulated, no OCV derate in the timing views.
- The bench, coverage and mutants of releases 1.0 to 2.2, whose RTL is
  part of 2.3's, run in `make signoff` only.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, registers, stream behaviour, resets, test mode and memory self-test |
| [doc/plan.rst](doc/plan.rst) | Structure, clocking, floorplan, clock tree and each release's plan |
| [doc/integration.rst](doc/integration.rst) | Datasheet for chip integration; section 19 is the memory test |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and tests |
| [doc/release_notes.rst](doc/release_notes.rst) | Releases 1.0 to 2.3 and the commands of releases 1.1 to 1.5 |
| [runs/runs.rst](runs/runs.rst) | Table of runs and the record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tools, versions and which tool runs each step |

## Building

The build needs the tools named in [tools/README.rst](tools/README.rst), the
IHP SG13G2 kit in `$PDK_ROOT` and the sign-off command `signoff`, which
judges the design and is not part of this repository. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks of release 2.3, whose RTL holds every earlier release's, with the fault runs, the lock and design checks of the others, the 1.0, 2.0 and 2.2 flows through global placement with their floorplan checks and early sign-off runs, equivalence and the four-state reset check |
| `make signoff` | Every configuration in turn, releases 1.0 to 2.3 and the filled 2.1 and 2.2, each followed by the project's scripts, then `make release-sums`; `SIGNOFF_FLAGS=--release` for the release bars, which the filled layouts run without |
| `make bist-layout` | Release 2.2: its netlist in 2.0's outline with 2.0's pins |
| `make bist-signoff bist-checks` | Sign-off of 2.2 and the project's scripts on its layout: scan, power, gated flops, clock tree, four-state check, spares, floorplan, read data register distance, pins, fault runs, memory test power and IR drop |
| `make bist-faults` | The memory test against each injected SRAM fault |
| `make bist-test-power` | Power and IR drop during a memory test |
| `make bist-fill-gds bist-fill-checks bist-fill-signoff` | The fill step on 2.2's GDS, its checks and the filled 2.2's sign-off; its clock tree with fill misses, listed in `tb/pending` (`make bist-fill-clock` runs it alone) |
| `make bist-handoff`, `make bist-fill-handoff` | The 2.2 package in `build/bist/handoff/`, without and with fill |
| `make drain-layout` | Release 2.3: the ECO on 2.2's routed database |
| `make drain-signoff drain-checks` | Sign-off of 2.3 and the project's scripts on its layout, every bench run in both simulators, `test=disable` at 6 and 10 lanes, on the 2.2 RTL and on RTL that discards a queued block; the spare check's miss is listed in `tb/pending` (`make drain-spare-check` runs it alone) |
| `make drain-handoff` | The 2.3 package in `build/drain/handoff/` |
| `make rect-layout`, `make fill-gds` | Releases 2.0 and 2.1 (targets `rect-*` and `fill-*`) |
| `make handoff` | The 1.0 package; the commands of releases 1.1 to 1.5 are in the release notes |
