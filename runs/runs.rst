.. -----------------------------------------------------------------------------
.. runs.rst  Table of runs
.. -----------------------------------------------------------------------------

============
Runs
============

Every run that decided something is listed in the table below, with the
commit of the scripts and RTL it used. Setup and hold slack are the worst over
modes and corners that the run timed. A dash marks a figure that the stage
does not have. Area is the standard-cell area (scan flops, tree and repair
included where the stage has them) without the 384,315 um2 of SRAMs.

=========== ======== ============== ========= ====== ======== ========= ==== ============ ==============================
Run         Commit   Stage reached  WNS (ns)  TNS    Hold     Overflow  DRC  Area (um2)   Record
                                                     (ns)
=========== ======== ============== ========= ====== ======== ========= ==== ============ ==============================
synth-8     e8de44c  synthesis      --        --     --       --        --   659,252      `2026-12-23-lanes.rst`_
synth-10    e8de44c  synthesis      --        --     --       --        --   726,113      `2026-12-23-lanes.rst`_
place-1     a93072f  detailed place -1.88     --     --       --        --   --           `2026-12-23-place.rst`_
place-2     a93072f  detailed place +0.77     0      --       --        --   775,879      `2026-12-23-place.rst`_
route-1     b311dc6  sign-off       --        --     --       --        --   --           `2026-12-23-route.rst`_
route-2     b311dc6  sign-off       +0.677    0      +0.081   13 tracks 0    879,079      `2026-12-23-route.rst`_
signoff-1   d0a8826  sign-off PASS  +0.677    0      +0.081   13 tracks 0    879,079      `2026-12-23-route.rst`_
signoff-2   5c499e7  sign-off PASS  +0.677    0      +0.081   13 tracks 0    879,079      `2026-12-23-route.rst`_
power-1     b311dc6  power          --        --     --       --        --   879,079      `2026-12-23-power.rst`_
rtl-1       bddb6ca  RTL check      --        --     --       --        --   --           `2026-12-24-closure.rst`_
rtl-2       ea24560  RTL check      --        --     --       --        --   --           `2026-12-24-closure.rst`_
signoff-3   fec2119  sign-off       +0.397    0      +0.052   0 tracks  0    859,358      `2026-12-24-closure.rst`_
signoff-4   d34618b  sign-off PASS  +0.488    0      +0.040   0 tracks  0    873,488      `2026-12-24-closure.rst`_
signoff-5   722d5a7  sign-off PASS  +0.329    0      +0.055   0 tracks  0    866,176      `2026-12-24-closure.rst`_
release-1   c8efda4  release PASS   +0.329    0      +0.055   0 tracks  0    866,176      `2026-12-24-release.rst`_
eco-1       21bdf7f  sign-off PASS  +0.260    0      +0.056   --        0    871,846      `2026-12-24-eco-sat.rst`_
release-2   46269ef  release PASS   +0.260    0      +0.056   --        0    871,846      `2026-12-24-release-1.1.rst`_
release-3   46269ef  release PASS   +0.260    0      +0.056   --        0    871,846      `2026-12-24-release-1.1.rst`_
breakdown-1 46269ef  power          --        --     --       --        --   871,846      `2026-12-24-power-breakdown.rst`_
lp-0        ba65f4d+ power          --        --     --       0 tracks  0    --           `2026-12-24-release-1.2.rst`_
lp-1        e25d4ae  sign-off FAIL  +0.481    0      +0.065   0 tracks  0    --           `2026-12-24-release-1.2.rst`_
lp-2        4c2fe3b  sign-off PASS  +0.474    0      +0.061   0 tracks  0    851,099      `2026-12-24-release-1.2.rst`_
release-4   6ea31bc  release PASS   +0.474    0      +0.061   0 tracks  0    851,099      `2026-12-24-release-1.2.rst`_
f160-0      9399cf8+ sign-off part  +0.165    0      +0.051   0 tracks  --   --           `2026-12-25-release-1.3.rst`_
f160-1      314cba0+ ECO stage      +0.104    0      +0.089   0 tracks  --   --           `2026-12-25-release-1.3.rst`_
f160-t1     d224acf+ clock tree     +0.247    0      +0.098   --        --   --           `2026-12-25-release-1.3.rst`_
f160-t2     d224acf+ clock tree     +0.212    0      +0.097   --        --   --           `2026-12-25-release-1.3.rst`_
f160-2      d224acf  sign-off       +0.138    0      +0.042   0 tracks  0    852,280      `2026-12-25-release-1.3.rst`_
f160-3      917560c+ power          +0.105    0      +0.099   0 tracks  --   --           `2026-12-25-release-1.3.rst`_
f160-4      5d3c9cd  sign-off PASS  +0.264    0      +0.044   0 tracks  0    861,185      `2026-12-25-release-1.3.rst`_
release-5   b422ae8  release PASS   +0.264    0      +0.044   0 tracks  0    861,185      `2026-12-25-release-1.3.rst`_
spare-b     8ce734c+ ECO stage      +0.094    0      +0.104   0 tracks  0    --           `2026-12-25-release-1.4.rst`_
spare-2     8ce734c  sign-off       +0.104    0      +0.055   0 tracks  0    --           `2026-12-25-release-1.4.rst`_
spare-3     7e2791c  sign-off PASS  +0.312    0      +0.048   0 tracks  0    886,068      `2026-12-25-release-1.4.rst`_
release-6   7e2791c  release PASS   +0.312    0      +0.048   0 tracks  0    886,068      `2026-12-25-release-1.4.rst`_
metal-1     0199341  sign-off part  +0.104    0      +0.056   --        0    --           `2026-12-25-release-1.5.rst`_
metal-2     b1d3e4f+ ECO stage      -0.114    -0.114 +0.052   --        0    --           `2026-12-25-release-1.5.rst`_
metal-3     b1d3e4f+ ECO stage      -0.002    -0.002 +0.052   --        0    --           `2026-12-25-release-1.5.rst`_
metal-4     834c438  sign-off PASS  +0.258    0      +0.048   --        0    886,068      `2026-12-25-release-1.5.rst`_
release-7   2de0258  release PASS   +0.258    0      +0.048   --        0    886,068      `2026-12-25-release-1.5.rst`_
rect-0      b1e3a12+ final layout   +0.104    0      +0.047   0 tracks  --   --           `2026-12-25-release-2.0.rst`_
rect-1      b1e3a12  final layout   +0.104    0      +0.047   0 tracks  --   --           `2026-12-25-release-2.0.rst`_
regress-1   b1e3a12  rebuild        --        --     --       --        --   --           `2026-12-25-release-2.0.rst`_
rect-2      d3e8f1d  sign-off FAIL  +0.159    0      +0.060   0 tracks  0    883,615      `2026-12-25-release-2.0.rst`_
rect-3      89e8259  final layout   -0.859    -5.181 +0.071   0 tracks  --   --           `2026-12-25-release-2.0.rst`_
rect-4      89e8259+ detailed place --        --     --       --        --   --           `2026-12-25-release-2.0.rst`_
rect-5      2eee99b  sign-off PASS  +0.162    0      +0.032   0 tracks  0    877,125      `2026-12-25-release-2.0.rst`_
release-8   89ca45d  release PASS   +0.162    0      +0.032   0 tracks  0    877,125      `2026-12-25-release-2.0.rst`_
fill-0      58a741a  sign-off DRC   --        --     --       --        12   --           `2026-12-25-release-2.1.rst`_
fill-1      58a741a+ sign-off DRC   --        --     --       --        11   --           `2026-12-25-release-2.1.rst`_
fill-2      c0e82f8  stopped        +0.162    0      +0.032   --        --   877,125      `2026-12-25-release-2.1.rst`_
fill-3      1edd529  sign-off OPEN  +0.162    0      +0.032   --        1    877,125      `2026-12-25-release-2.1.rst`_
release-9   dc56f7f  release PASS   +0.162    0      +0.032   0 tracks  1    877,125      `2026-12-25-release-2.1.rst`_
bist-1      7e4deb0+ route          -2.417    -39.40 +0.238   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-2      7e4deb0+ final layout   -0.660    -1.710 +0.056   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-3      7e4deb0+ global route   --        --     --       2 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-4      7e4deb0+ global route   --        --     --       3 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-5      7e4deb0+ route          -0.940    -11.06 +0.042   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-6      7e4deb0+ sign-off FAIL  +0.101    0      +0.050   0 tracks  0    916,240      `2026-12-25-release-2.2.rst`_
bist-6a     7e4deb0+ route          -0.137    -0.137 +0.059   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-6b     7e4deb0+ route          -0.237    -0.879 +0.050   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-6c     7e4deb0+ route          -0.202    -0.266 +0.030   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-7      aaffbd6+ final layout   +0.089    0      +0.001   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-8      aaffbd6+ sign-off PASS  +0.245    0      +0.077   0 tracks  0    920,719      `2026-12-25-release-2.2.rst`_
bist-8a     aaffbd6+ route          -0.343    -1.309 +0.051   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-8b     aaffbd6+ tree stopped   --        --     --       --        --   --           `2026-12-25-release-2.2.rst`_
bist-8c     aaffbd6+ route          -0.624    -5.869 +0.065   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-9      aaffbd6+ final layout   +0.012    0      +0.097   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-9a     aaffbd6+ route          -0.106    -0.197 +0.033   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-9b     aaffbd6+ route          -0.173    -0.256 +0.052   0 tracks  --   --           `2026-12-25-release-2.2.rst`_
bist-10     32ca4e8  sign-off PASS  +0.228    0      +0.056   0 tracks  0    922,780      `2026-12-25-release-2.2.rst`_
bist-fill-1 32ca4e8+ sign-off OPEN  +0.228    0      +0.056   --        1    922,780      `2026-12-25-release-2.2.rst`_
fill-4      c659e3a  sign-off OPEN  +0.162    0      +0.032   --        1    877,125      `2026-12-25-release-2.2.rst`_
release-10p c659e3a  release PASS   +0.228    0      +0.056   0 tracks  0    922,780      `2026-12-25-release-2.2.rst`_
release-11  3df0c26  release PASS   +0.228    0      +0.056   0 tracks  0    922,780      `2026-12-25-release-2.2.rst`_
bist-fill-2 e6c1f77  fill timing    +0.028    0      --       --        --   922,780      `2026-12-25-release-2.2.rst`_
bist-fill-3 e6c1f77  fill timing    +0.012    0      --       --        --   922,780      `2026-12-25-release-2.2.rst`_
bist-fill-4 e6c1f77  fill timing    +0.012    0      --       --        --   922,780      `2026-12-25-release-2.2.rst`_
bist-fill-5 0cdad54  fill timing    -0.002    0      --       --        --   922,780      `2026-12-25-release-2.2.rst`_
release-11c eff8e07  checks         --        --     --       --        --   --           `2026-12-25-release-2.2.rst`_
drain-1     45dd6ed  power, skew    --        --     --       0 tracks  --   --           `2026-12-26-release-2.3.rst`_
drain-2     45dd6ed+ skew           --        --     --       --        --   --           `2026-12-26-release-2.3.rst`_
drain-3     45dd6ed  power, skew    --        --     --       --        --   --           `2026-12-26-release-2.3.rst`_
drain-4     45dd6ed+ power, skew    --        --     --       --        --   --           `2026-12-26-release-2.3.rst`_
drain-5     45dd6ed+ ECO stopped    -0.052    -0.177 +0.091   --        --   --           `2026-12-26-release-2.3.rst`_
drain-6     45dd6ed+ ECO repair     -2.4      --     --       --        --   --           `2026-12-26-release-2.3.rst`_
drain-7     45dd6ed+ ECO repair     -1.08     --     --       --        --   --           `2026-12-26-release-2.3.rst`_
drain-8     b9c6ab0  slack          +0.101    0      +0.054   --        --   --           `2026-12-26-release-2.3.rst`_
drain-9     ca7d522  sign-off PASS  +0.171    0      +0.056   --        0    923,555      `2026-12-26-release-2.3.rst`_
release-12  25d6727  release PASS   +0.171    0      +0.056   --        0    923,555      `2026-12-26-release-2.3.rst`_
release-12c c69f4fd  release PASS   +0.171    0      +0.056   --        0    923,555      `2026-12-26-release-2.3.rst`_
=========== ======== ============== ========= ====== ======== ========= ==== ============ ==============================

Runs release-2 and release-3 signed off both releases from a clean checkout
of the release commit, release-3 on a replaced machine with empty caches: the
figures of their rows are those of release 1.1, and release 1.0's are those of
release-1. Both rebuilt the same final DEFs.

Runs lp-0 to lp-2 and release-4 are of release 1.2, whose layout is new, so
their rows hold its own figures. A commit marked + is the working tree on top
of that commit, with the settings that the run record names. Run lp-1 failed
only the frozen pins (120 pins moved by the pin placer).

Runs spare-b to spare-3 and release-6 are of release 1.4, and runs metal-1 to
metal-4 and release-7 of release 1.5; run release-7 signed off all six
releases from a clean checkout of the 1.5 release commit. Runs spare-b, spare-2 and metal-1 to metal-3 give
the flow's own slack, from the ECO or finish stage's extraction; run metal-1
also ran sign-off's frozen and equivalence checks alone. Run metal-2 failed
equivalence, and its successor in the working tree gave the slack shown.
Runs metal-1 to metal-4 route only the ECO's nets, so they have no global
route of their own.

Runs rect-0 to rect-5 and release-8 are of release 2.0 in the rectangle;
run release-8 signed off all seven releases from a clean checkout of the 2.0
release commit. Runs rect-0,
rect-1 and rect-3 give the flow's own slack at the end of the layout, not
sign-off's, and rect-4 was stopped after detailed placement. Run regress-1
rebuilt the layouts of releases 1.0 to 1.5 from a clean clone with an empty
build folder and compared their final DEFs' sha256s.

Runs fill-0 to fill-3 and release-9 are of release 2.1, release 2.0 with
fill; run release-9 signed off releases 1.0 to 2.0 with the release bars
and 2.1 without them from a clean checkout of the 2.1 release commit, and
its row holds 2.1's figures. Their DRC
column counts the rules that failed, not the markers: fill-0 the density
rules of the 2.0 GDS, fill-1 the filler width and space rules and
TopMetal2's density, fill-3 TopMetal2's density alone. Their slack is
sign-off's on 2.0's database, without the fill's change (run record of
release 2.1, section 4).

Runs bist-1 to bist-10 are of release 2.2 on working trees; bist-10's
files were committed unchanged as 32ca4e8. Runs with a letter ran only the
tree and routing stages from their parent's placement, to compare tree
options, and give the flow's slack after routing; bist-7 ran in a second
working copy. Runs bist-1 to bist-5, bist-7 and bist-9 give the flow's own
slack at the stage named, not sign-off's. Run bist-fill-1 is the filled
2.2, and run fill-4 signed off 2.1 again without its frozen table; their DRC
column counts TopMetal2's density rule, the one that failed. Run
release-10p built and signed off 2.2 (with the release bars) and the filled
2.2 from a clean clone of c659e3a; its row holds 2.2's figures. Run
release-11 signed off releases 1.0 to 2.0 and 2.2 with the release bars,
and the filled 2.1 and 2.2 without them, from a clean checkout of the 2.2
release commit; its row holds 2.2's figures. Runs bist-fill-2 to
bist-fill-4 filled 2.2 with wider clock guards (2.0 and 1.0 um, 2.0 and
0.5 um, 1.0 and 1.0 um) to measure the clock tree with fill; they give the
flow's setup slack with the tiles, and none was kept, since each broke a
global density rule. Run bist-fill-5 widened the guard on the late clock
branch alone (2.0 and 1.0 um on 18 nets) and was not applied to the
release. Run release-11c ran the checks added after the release commit in
release-11's build folder.

Runs drain-1 to drain-4 laid release 2.3 out afresh and drain-5 added a
power recovery after the timing ECO; none met 2.2's goals. Runs drain-6 to
drain-9 are ECOs on 2.2's routed database; drain-9 gave 2.3's figures. Run
release-12 rebuilt releases 1.0 to 2.2 from a clean checkout and then
signed off 2.3 in the same build folder; its row holds 2.3's figures. Run
release-12c ran, in release-12's build folder after later checkouts, the
checks that later commits brought into ``make signoff``, the filled 2.2's
fill checks and sign-off, which release-12 had not reached, and 2.3's
sign-off with the release bars again; its row holds 2.3's figures. A plus
sign marks a working tree on top of the commit.

Runs f160-0 to f160-4 and release-5 are of release 1.3 at 6.25 ns; run
release-5 signed off all four releases from a clean checkout of the release
commit. Runs f160-1, f160-t1,
f160-t2 and f160-3 give the flow's own slack (the ECO stage's extraction,
or placement parasitics at the tree), not sign-off's. Run f160-0 ran sign-off's
slack, clocks, electrical, sdc, power and goals checks alone. Run f160-2
passed every check but the record, and failed ``make clock-tree`` on the
register skew (0.304 ns against 0.25 ns).

.. _`2026-12-23-lanes.rst`: 2026-12-23-lanes.rst
.. _`2026-12-23-place.rst`: 2026-12-23-place.rst
.. _`2026-12-23-route.rst`: 2026-12-23-route.rst
.. _`2026-12-23-power.rst`: 2026-12-23-power.rst
.. _`2026-12-24-closure.rst`: 2026-12-24-closure.rst
.. _`2026-12-24-release.rst`: 2026-12-24-release.rst
.. _`2026-12-24-eco-sat.rst`: 2026-12-24-eco-sat.rst
.. _`2026-12-24-release-1.1.rst`: 2026-12-24-release-1.1.rst
.. _`2026-12-24-power-breakdown.rst`: 2026-12-24-power-breakdown.rst
.. _`2026-12-24-release-1.2.rst`: 2026-12-24-release-1.2.rst
.. _`2026-12-25-release-1.3.rst`: 2026-12-25-release-1.3.rst
.. _`2026-12-25-release-1.4.rst`: 2026-12-25-release-1.4.rst
.. _`2026-12-25-release-1.5.rst`: 2026-12-25-release-1.5.rst
.. _`2026-12-25-release-2.0.rst`: 2026-12-25-release-2.0.rst
.. _`2026-12-25-release-2.1.rst`: 2026-12-25-release-2.1.rst
.. _`2026-12-25-release-2.2.rst`: 2026-12-25-release-2.2.rst
.. _`2026-12-26-release-2.3.rst`: 2026-12-26-release-2.3.rst

The overflow of 13 tracks up to signoff-2 lay on 6 global-route cells at the
output pins on the south edge of the notch, whose cells above are closed by
the notch. From commit a247b0c on, those pins reach into the open gcells
below, and any overflow stops the flow.
