.. -----------------------------------------------------------------------------
.. 2026-12-23-lanes.rst  First synthesis and the lane count
.. -----------------------------------------------------------------------------

=====================================
First synthesis and the lane count
=====================================

The full RTL was synthesized at the slow corner (1.08 V, 125 C) against the
functional constraints at 7.27 ns, once with the default of eight lanes and
once with ``LANES`` = 10 (``-parameter LANES=10`` on the same script). Both runs
used commit ``e8de44c`` of the RTL. Scan flops are not in the netlist; the
floorplan stage counts their area.

The counts are given in the table below. Standard-cell area excludes the six
SRAMs (384,315 um2).

======= ======== ========= ===================== ===============================
LANES   Cells    Registers Standard cells (um2)  Full tree cycles per sample
======= ======== ========= ===================== ===============================
8       35,971   8,018     659,252               3.941
10      40,221   8,667     726,113               3.668
======= ======== ========= ===================== ===============================

The cycles per sample come from a scratch simulation of the full-tree case
(mask 0x7FFFFFFF, eight blocks, input always valid, output always ready). The
official figure is the testbench run ``test=throughput``.

Eight lanes come nearer the planned 30,000 cells and meet the throughput
limit of 4.0, so ``LANES`` stays at 8. The margin is 1.5%. Two losses remain,
about 16 cycles a block waiting for a history load after level-4 nodes and
about 59 cycles waiting for reads at hand-overs from a parent to its low
child, where the reads meet the parent's result writes on one pair. A larger
read-ahead buffer (12 entries gave 3.906) is the first step if the margin is
needed.

Both counts lie above the planned 30,000 cells and below the specification's
ceiling of 60,000. Of the registers, 7,487 of 8,018 (93%) sit behind the 147
clock gates that the RTL instantiates. Synthesis inferred no further gates.
