.. -----------------------------------------------------------------------------
.. 2026-12-24-power-breakdown.rst  Power of release 1.1 by kind, unit and group
.. -----------------------------------------------------------------------------

=========================================
Run breakdown-1: power of release 1.1
=========================================

The power of release 1.1 was broken down before any layout of release 1.2
was judged. The layout is the one of run release-2 (clean checkout of
``46269ef``), with the activity of its three gate-level runs (``idle``,
``partial`` and ``workload`` over their measurement windows). The ratios
script wrote the power of every instance at the typical corner, and
``scripts/power_breakdown.py`` summed it by cell group and by unit. A
register keeps its unit's name; a cell without one takes the unit of the
nearest named cell that it drives. The sums equal the 61.547 mW (54.015 mW
without the SRAMs) of ``make power``.

1. Power by kind
================

Sign-off's figures of run eco-1 (``runs/signoff.csv``) and the typical
corner of ``make power`` at full load are given in the table below, in mW.

=================== ============= =========================
Kind                Sign-off      ``make power``, full load
=================== ============= =========================
Clock network       12.67         14.64
Sequential          28.28         23.84
Combinational       12.68         15.54
SRAMs               5.47          7.53 (left out of 54.015)
Leakage             0.012         0.012
Internal            40.80         39.30
Switching           18.29         22.23
Total               59.10         61.55
=================== ============= =========================

2. Power by cell group
======================

The groups at the three loads are given in the table below, in mW at the
typical corner.

============== ====== ======= ======== =========
Group          Cells  Idle    Partial  Full
============== ====== ======= ======== =========
Clock buffers  1,545  3.230   9.864    14.074
Clock gates    149    0.307   0.462    0.549
Flops          8,055  1.414   15.152   23.834
Logic          26,193 0.008   6.315    10.325
Repair buffers 8,194  0.001   3.044    4.966
Hold buffers   901    0.000   0.120    0.232
Port buffers   164    0.002   0.033    0.035
SRAMs          6      0.001   2.631    7.532
============== ====== ======= ======== =========

3. Power by unit
================

The units with the largest shares at full load are given in the table below,
in mW at the typical corner.

========================= ====== ======== ========
Unit and group            Idle   Partial  Full
========================= ====== ======== ========
Lanes, flops              0.142  8.060    13.067
Lanes, clock buffers      0.888  5.063    7.684
Lanes, logic              0.001  4.395    7.166
Tap window, flops         0.002  3.461    5.750
Level SRAMs               0.000  2.409    5.492
Tap window, clock buffers 0.217  2.112    3.359
Lanes, repair buffers     0.000  1.365    2.204
State SRAMs               0.000  0.221    2.041
Tap window, logic         0.001  1.020    1.854
Round and saturate, flops 0.071  1.140    1.793
========================= ====== ======== ========

The lanes draw 30.4 of the 54.0 mW of standard cells at full load. Of their
flops, the operand and coefficient registers alone draw 8.95 mW: 1,584 flops
that the multiply step shifts by one tap in every cycle of a job (clocked in
88% of the cycles, each bit toggling in 32 to 40% of them). The flops'
clock-pin power is flat in the clock slew up to 0.33 ns (kit Liberty,
``sg13g2_sdfrbpq_1``), while the tree builder aimed the leaves at 92.5 ps
and used ``sg13g2_buf_8`` for 947 of 1,212 leaf buffers.

4. Levers
=========

The levers that the breakdown points to are given in the table below, with
the saving estimated from it at each load, in mW at the typical corner, and
their cost. The layout trials (runs ``lpv-*``) were made on the 1.1 netlist with
release 1.0's settings and one change each, and judged after the tree by the
estimate of ``scripts/power_estimate.tcl`` or, where noted, by gate-level
activity on the finished layout.

========================= ================ =============================== ===============================
Lever                     Estimate (idle,  Cost                            Trial
                          partial, full)
========================= ================ =============================== ===============================
Lane taps held for the    0, -4.0, -6.5    Patch of the lane RTL, one more Taken
job, one tap register at                   clock gate a lane, no change to
the multiplier                             the multiply path
Tree leaves at a slower   -0.3, -0.8, -1.2 About 0.1 ns of insertion, and  lpv-c4 (0.25 ns, 0.15 ns skew):
edge (0.18 ns at slow),                    the clock-pin slew must stay    -1.97 mW after the tree; taken
0.15 ns of skew                            under sign-off's 150 ps         at 0.18 ns
Placer keeps none of its  0, -1.2, -2.0    Repair after placement buffers  lpv-p2: +0.17 mW on the
repair buffers                             the nets anew                   finished layout; left out
Sizing down for power     0, -0.5, -1.0    Setup slack                     lpv-r1: -0.13 mW, setup -0.008
after the tree and on the                                                  ns after the ECO; left out
extracted layout
Sizes 1 and 2 among the   -0.1, -0.3, -0.5 Weak stages on long branches    lpv-c1: +0.18 mW; left out
tree buffers
SRAM enables              --               RTL; counts in sign-off only    Not tried: a bank is enabled
                                           (5.47 mW)                       only for the scheduled accesses
========================= ================ =============================== ===============================

The estimate of the lane change counts the hold registers as clocked once a
job (one cycle in six) and the tap registers in every step, with the leaf
buffers of the held registers mostly still. The estimate script was checked
against ``make power`` on the release 1.1 layout: 54.015 mW with the
extracted parasitics (equal) and 54.505 mW with the placement estimate.
