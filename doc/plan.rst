.. -----------------------------------------------------------------------------
.. plan.rst  Bude-CHN design plan and specification
.. -----------------------------------------------------------------------------

===========================
Bude-CHN design plan
===========================

Bude-CHN is the tree channelizer of one uplink beam. It is hardened as one flat
block, ``bude_chn``, on IHP SG13G2 at 137.5 MHz. A node engine filters the
split nodes of a five-level tree one after another, sharing eight
multiply-accumulate lanes across nodes and levels. Samples between levels are
kept in four level banks, and each node's filter history in two state banks.
The ports, registers and the behaviour seen at them are given in the
Bude-CHN interface specification. This document gives the structure, the
schedule, the clocking and the floorplan, and derives the main sizes.

1. Units
========

The block contains the units listed in the table below, one module per file.

=================== ========================================================
Module              Function
=================== ========================================================
``chn_axis_in``     Input skid buffer (8 samples), input ring writer, block count
``chn_sched``       Node walk, job issue, read sequencer, scoreboard, credits,
                    state-bank traffic, enable and disable sequencing
``chn_window``      Two 23-sample window banks, read-ahead buffer, pre-adders,
                    operand broadcast register
``chn_lane``        Operand capture, 17 x 16 multiply, 36-bit accumulate
``chn_rndsat``      Centre term, round half to even, saturation, write-back
``chn_router``      Leaf buffer (32 entries), output stream register
``chn_regs``        Register file and core side of the APB handshake
``chn_apb``         APB slave in the ``pclk`` domain
``chn_sram_256x32`` Level bank wrapper, read data register
``chn_sram_256x64`` State bank wrapper, read data register
``chn_clkgate``     Clock gate with test enable (sg13g2_slgcp_1)
``chn_sync``        Two-flop synchronizer
``chn_rstsync``     Reset synchronizer with test bypass
``chn_clkmux``      Test clock mux for the APB domain
=================== ========================================================

The number of lanes is the parameter ``LANES``, even, from 6 to 10. Lanes work
in pairs, and each pair processes one output of one node (one job). The even
lane of a pair takes the six I operands and the odd lane the six Q operands.

2. Memories
===========

2.1 Level banks
---------------

Four single-port 256 x 32 macros hold the sample streams between levels, one
sample a word. Banks 0 and 1 form pair A and banks 2 and 3 form pair B. A
stream is striped over the two banks of a pair. Sample i of the stream of
position c lies in bank (i + c) mod 2 of its pair, at word base(c) + i/2. A
read of one word in both banks gives two consecutive samples, which is the
input of one job. The low and high outputs of one job go to different banks,
so both are written in one cycle.

A node at level L reads the pair of level L and writes the pair of level L+1.
Levels alternate between pairs, so a node never reads and writes the same pair.
The map is static and is given in the table below. A region of levels 2 to 4
holds one sibling pair. Pre-order makes this safe, because a parent writes its
children's region only after the previous sibling pair's subtree has finished.

==================== ===== =============== ====================================
Region               Pair  Words per bank  Streams
==================== ===== =============== ====================================
Input ring           A     0 to 175        Position 1, 352 samples
Level 1              B     0 to 127        Positions 2 (0-63) and 3 (64-127)
Level 2              A     176 to 239      Even position at 176, odd at 208
Level 3              B     128 to 159      Even position at 128, odd at 144
Level 4              A     240 to 255      Even position at 240, odd at 248
==================== ===== =============== ====================================

The input ring holds one block and 96 samples of the next. Block k starts at
ring slot 256 k mod 352. A ring slot is written again only after the node or
pass-through that reads it has read it.

Each pair serves one operation per cycle, on both of its banks. The priority
is fixed.

1. A result write of one job (two samples, one in each bank).
2. A read for the window (two samples of one stream).
3. An input ring write (two consecutive input samples, pair A only).

Result writes never wait, so the lanes never stall and no write queue is
needed. A read that loses waits in the read sequencer. An input write that
loses waits in the input skid buffer, whose fill lowers ``s_axis_tready``.

2.2 State banks
---------------

Two single-port 256 x 64 macros hold the node histories, two samples a word.
The 22 samples of node p form 11 words. Words 0 to 5 lie in state bank 0 at
address 6(p-1) + j, and words 6 to 10 in state bank 1 at address 5(p-1) + j - 6.
Word j holds history samples 2j (bits 31:0) and 2j+1 (bits 63:32), where
sample 21 is the newest. A history-valid bit for each node is cleared at
enable. A node whose bit is clear starts from a window of zeros instead of a
read of the state banks, and sets its bit when its history is written back.
Each write-back stores all 11 words, so state bank contents from before enable
are never used.

2.3 Read timing
---------------

Both macros have registered read data with an access time of 5.15 to 5.4 ns at
the slow corner. Each wrapper captures the read data in a register clocked by
``clk`` with no logic in front of it. A read requested in cycle t is sampled by
the macro at the end of cycle t and is available from the wrapper's register
in cycle t+2. Every macro is enabled only in cycles that access it. ``A_DLY``
is tied high and the BIST inputs low.

3. Node engine
==============

3.1 Node walk
-------------

For each block the scheduler walks the split nodes in pre-order. The next
split node after p is found from the mask. It is 2p if that node splits,
else 2p+1 if that node splits, else the high child of the nearest ancestor
whose high child splits and has not been visited yet. The walk of a block
ends after the last split node. With ``MASK`` bit 0 clear the block is a single
pass-through step instead.

3.2 Window and job issue
------------------------

The read sequencer reads the streams of the nodes in walk order, one word per
read, into the read-ahead buffer of eight entries of two samples. It runs up
to eight entries ahead of job issue, and continues into the next node and the
next block. Each entry carries its node. The window has two banks of 23
samples. The active bank holds the node now issuing. The other bank is loaded
with the next node's history while the active bank runs.

A job is issued when a lane pair is free, the read-ahead buffer holds the
node's next two samples, and the leaf buffer has room for the job's leaf
outputs. Issue shifts the two samples into the active bank. In the next cycle
the pre-adders form the six I and six Q operand sums and the broadcast
register takes them with the centre sample, the node, the output index and the
level. In the cycle after that the chosen pair captures the broadcast. At most
one job is issued a cycle, so pairs finish on different cycles.

After a node's last job the banks change roles. The finished bank's last 22
samples are written back to the state banks (11 words, six cycles), and the
bank is then loaded with the history of the node after next (six cycles and
two of read latency). A node followed by itself (a tree with only node 1
split) keeps its active bank and its history is not written back or read.

3.3 Lanes
---------

A lane has two stages. At capture the lane loads six 17-bit operands and the
six 16-bit coefficients of the job's level into shift registers. In each of
the next six cycles the multiplier takes the first entry of both and the
registers shift, and the product of 33 bits is registered. The second stage
adds the product into the 36-bit accumulator, which the first product of a job
loads instead of adding. The accumulate loop with its clear mux is the
single-cycle path of the lane. A pair accepts a new job every six cycles. The
lane enables are decoded from the scheduler's issue register one cycle ahead
of operand capture, and open the lane's clock gates. A lane without a job keeps
its operand and coefficient registers gated, so its multiplier inputs do not
move. Release 1.2 holds the taps for the job instead of shifting them
(section 11.1).

3.4 Round and saturate
----------------------

When a pair finishes, the stage adds and subtracts the centre term, rounds
half to even from 15 fraction bits and saturates to 16 bits, for I and Q, in
two pipeline stages. A child that splits receives its sample through a result
write to its level pair. A leaf child's sample goes to the leaf buffer with
its tag. The last leaf sample of a block is marked for ``m_axis_tlast``.

3.5 Hazards
-----------

Four hazards are handled by the scheduler.

* Read after write on a child stream. Each job has a sequence number in issue
  order, and results are written in that order. The scheduler keeps the
  first sequence number of the last node walked at each level. A read of
  word w of the stream of position c waits until the result of the parent's
  output 2w+1 has been written.
* Leaf buffer overflow. A job reserves its leaf entries at issue and is not
  issued without them.
* Ring overwrite. The input writer writes a ring slot only after its sample of
  the previous lap has been read.
* History order. A node's write-back always completes before any read of the
  same node's history.

4. Throughput
=============

The cycle budget of one block of 256 samples through the full tree is given in
the table below, for eight lanes.

=========================================================== =========
Item                                                        Cycles
=========================================================== =========
Products, 5 levels x 128 node outputs x 12 / 8 lanes        960
History traffic of level-4 nodes, 16 x 2 cycles              32
Read after write at level-3 to level-4 hand-overs, 8 x 4     32
Total                                                       about 1,024
=========================================================== =========

At six lanes the products line scales by 8 / 6, and the budget is
(1,280 + 64) / 256 = 5.25 cycles a sample. At ten lanes the products of
levels 0 to 3 scale by 8 / 10, but the nodes of level 4 take as long as at
eight lanes: a level-4 node's eight jobs issue in fewer than the 14 cycles in
which the other window bank writes one history back and loads the next
(section 3.2), so the 16 nodes take 16 x 14 = 224 cycles a block at either
lane count. The table's other lines are not counted for ten lanes; the
budget there is 3.7 cycles a sample, from the ten-lane run below.

The budget at eight lanes has no margin on paper. The read-ahead buffer lets
a parent's first results reach its child 13 cycles after issue, so most
hand-overs cost less than the table allows. The testbench run
``test=throughput`` measured 1,009 cycles a block, 3.941 cycles per sample, at
eight lanes. A scratch run of the full tree at ten lanes gave 3.668 for
40,221 cells against 35,971 (run record of the first synthesis and the lane
count), so ``LANES`` is 8.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

``clk`` clocks everything except the APB slave. ``pclk`` clocks the APB slave
through ``chn_clkmux``, which selects ``clk`` when ``test_mode`` is high.

5.2 Crossing between the domains
--------------------------------

An APB access raises a request level in the ``pclk`` domain and holds its
address, write data and direction in registers without reset, which change
only when a request is raised. The core synchronizes the request with two
flops, captures the held fields once in the cycle in which it sees the
request, performs the access and raises an acknowledge level with the read
data and the error bit in held registers. The APB slave synchronizes the
acknowledge, completes the access and lowers the request, and the core then
lowers the acknowledge. Every crossing other than the two handshake levels and
the reset is held data qualified by a synchronized level.

5.3 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. ``rst_n`` also has a synchronizer into the
``pclk`` domain, through which the APB slave sees a core reset. In test mode
the synchronizers are bypassed.

5.4 Modes
---------

The timing modes are listed in the table below.

========= ============================ ============================================
Mode      Clocks                       Case analysis
========= ============================ ============================================
``func``  ``clk`` 7.27 ns, ``pclk`` 20 ns ``test_mode`` = 0, ``scan_en`` = 0
``shift`` ``clk`` 40 ns                ``test_mode`` = 1, ``scan_en`` = 1,
                                       ``rst_n`` = 1, ``presetn`` = 1
========= ============================ ============================================

6. Power
========

Every register group with an enable is behind a clock gate, one for each lane,
window bank, broadcast register, read-ahead entry, leaf buffer entry and
register-file word. Synthesis infers gates for the remaining enabled
registers. An idle block toggles only the clock trunk, the input unit and the
synchronizers. The target is at least 90% of flops behind clock gates.

7. Floorplan
============

7.1 Outline
-----------

The outline is an L in a 3:2 bounding box with its north-east quarter removed
for the subband switch. Its area is the standard-cell area with scan flops
plus the macro area, divided by the starting utilization of 54%. The figures
of the first synthesis with scan flops are given in the table below.

=============================== ===================
Item                            Value
=============================== ===================
Standard cells with scan flops  775,879 um2
Macros (six SRAMs)              384,315 um2
Area of the L at 54%            2,150,585 um2
Bounding box                    2072.64 x 1383.48 um
Notch (north-east quarter)      from x 1036.32, y 691.74
Utilization of the L            53.9%
=============================== ===================

The floorplan stage derives these figures from the synthesized netlist, so
the outline follows the netlist until RTL freeze. The outline is fixed from
RTL freeze on (section 9).

7.2 Macros and regions
----------------------

The quarters are used as the data flow requires.

* North-west quarter. State banks 0 and 1 are stacked against the north edge
  with their pins facing south and a 60 um channel between them, which holds
  the read data registers of bank 0.
* South-east quarter. The four level banks form a 2 x 2 group. The lower row
  is mirrored, so all pins face one shared channel of 120 um that holds the
  bank registers.
* South-west quarter and the rest of the north-west quarter. The window, the
  scheduler, round and saturate and the lanes lie between the two macro
  groups. The input unit's registers lie in a strip on the west edge.
* Notch corner. The leaf router's registers lie in a region of their own under
  the inner corner of the notch, next to the output pins.

Macros keep a halo of 10 um. The notch carries a hard placement blockage, a
routing obstruction on every layer and no rows.

7.3 Pins
--------

The input stream is on the west edge. The output stream is on the two inner
edges of the notch, starting 10 um from their corner. APB, clocks, resets and
test ports are on the south edge of the south-west quarter.

7.4 Power grid
--------------

The grid is given in the table below. TopMetal1 straps are the block's supply
pins, and TopMetal2 is left to the chip. Metal1 and Metal5 both run east to
west, so the rails reach Metal5 through Metal4 straps that lie under each
TopMetal1 strap.

============ ======== ========= ============ =============================
Layer        Width    Pitch     Direction    Use
============ ======== ========= ============ =============================
Metal1       0.44 um  row       east-west    Cell rails
Metal4       1.6 um   75 um     north-south  Rails to Metal5, under TopMetal1
Metal5       2.0 um   30.24 um  east-west    Core straps
Metal5       2.0 um   20 um     east-west    Over the SRAMs, across their
                                             Metal4 supply pins
TopMetal1    5.0 um   75 um     north-south  Supply pins of the block
============ ======== ========= ============ =============================

7.5 Clock tree
--------------

The sinks of each clock are given in the table below, counted in the
synthesized netlist with scan flops.

============================================ ======== ============================
Sink group                                   Sinks    Driven from
============================================ ======== ============================
Flops behind the 147 clock gates of ``clk``  7,487    16 to 347 flops a gate
Ungated flops on ``clk``                     451      The tree
SRAM clock pins                              6        The tree
Gate clock pins                              147      The tree
Flops and the lockup latch on ``pclk``       81       The test clock mux
============================================ ======== ============================

Of the 147 gates, 136 drive 9 to 64 flops and 11 drive 65 to 347. IHP's
fanout limit of eight holds at every buffer and gate, so a gate with up to 64
flops drives one level of leaf buffers, and a larger one two levels. The
upper tree of ``clk`` then drives about 210 loads: the 147 gates, 57 leaf
buffers for the ungated flops and the six SRAMs. At a fanout of eight these
need three levels below the root buffer at the pin, so a gated flop lies six
or seven cells from the pin and an ungated one five. The tree builder splits
its upper levels in two rather than in eight, over a core that the clock
crosses for up to 2 mm from its pin on the south edge, so eight to ten levels
are expected. The tree uses ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``, with a ``sg13g2_buf_16`` root at the pin. Sizes 1 and 2
are left out, since a weak buffer driving a long branch is a slow stage.

Short branches (ungated flops, small gates and the SRAM pins) are padded to
the latency of the deep gated branches by the tree builder, which times each
gate and its sub-tree as one branch. The SRAM clock pins are balanced as
plain sinks, because their read paths keep more than 0.79 ns of setup slack
and need no useful skew. The ``pclk`` tree is small: the 81 sinks lie next to
the APB pins, behind the test clock mux, which passes ``clk`` to them in the
test modes. One lockup latch joins scan chain 0 where it passes from the
``pclk`` tree to the ``clk`` tree.

The expected figures and the limits that ``make clock-tree`` holds the final
layout to are given in the table below. At 0.15 to 0.2 ns a stage at the slow
corner, eight to ten stages give 1.4 to 1.9 ns. The 5% OCV derate on that
latency costs up to 0.1 ns of each path, 1.3% of the period. At a fanout of
eight with 7,944 sinks, about 1,000 leaf buffers and 1,500 in all are
expected.

======= ====== ===================== ================ ==================
Clock   Corner Expected insertion    Insertion limit  Skew limit
                (ns)                  (ns)             (ns)
======= ====== ===================== ================ ==================
clk     slow   1.4 to 1.9            2.0              0.25
clk     fast   0.6 to 0.8            0.85             0.12
pclk    slow   0.7 to 1.0            1.1              0.15
pclk    fast   0.3 to 0.4            0.5              0.08
======= ====== ===================== ================ ==================

The unit regions hold the leaf router's and the input unit's registers in
boxes of their own during placement, and keep every other cell out. They are
removed before the tree is built. Left in place, they kept the clock buffers
of those registers outside the boxes, and the router's gated branches then
came up to 0.4 ns later than the rest of the tree.

8. Sizes and margins
====================

The main sizes and the margins they leave are given in the table below.

=============================== ============ ============================================
Item                            Value        Reason
=============================== ============ ============================================
Input ring                      352 samples  One block and 96 samples, so a full ring
                                             never stops the block in flight
Input skid buffer               8 samples    Covers the ring writer's wait behind reads
                                             and result writes
Read-ahead buffer               8 x 2        Four jobs ahead of issue plus the 3-cycle
                                samples      read latency
Leaf buffer                     32 entries   Peak credit demand of the full tree is 18
Accumulator                     36 bits      Largest sum is 6 x 2^17 x 2^15 < 2^35
Cycles per block, full tree     1,009        1.5% below the 1,024 of the rated rate
Lane multiply stage             5.9 ns       Worst placed path, 0.77 ns of slack
=============================== ============ ============================================

9. RTL freeze
=============

The RTL was frozen at commit ``e8de44c``, the last commit that changed a file
in ``rtl/``. From then on an RTL change needs a reason from a report, a review
or a failing test. The outline of section 7.1 is fixed with it.

10. Release 1.1: node saturation status
=======================================

Release 1.1 adds the ``SAT`` register of the interface specification (section
4.4). It is made as an ECO on the routed database of release 1.0, so the RTL,
testbench and scripts of release 1.0 are kept as they are. The RTL, model and
testbench changes are patches in ``eco/`` that the build applies to a copy.

10.1 Logic
----------

The round and saturate stage (section 3.4) already holds the four sums of a
node output in its sum registers, with the node number in the descriptor.
A clip flag is taken from the same rounded values before saturation. The
flag and a valid sum are registered with the node number in the round and
saturate unit as ``sat_valid`` and ``sat_node``, behind a clock gate that opens
while a sum is valid and in the cycle after, so ``sat_valid`` returns to 0
once the sums stop. The register file decodes the node number into one set
bit of ``SAT``. Its clock gate opens for ``sat_valid``, for a write of 0x0C and
during reset. Each bit is written as (``SAT`` and not clear) or set, so a set
and a clear in the same cycle leave the bit set. A clip reaches ``SAT`` two
``clk`` cycles after its sums are registered. The clear comes from
the write access that the register file already performs from its local copy
of the APB request, so ``SAT`` stays in the ``clk`` domain and a read of it uses
the existing qualified response path. No new crossing is added.

The new registers are given in the table below.

=========================== ======= ============== ==================================
Register                    Bits    Clock gate     Reset
=========================== ======= ============== ==================================
``u_rndsat.sat_valid``      1       ``u_rndsat``   ``rst_n``, to 0
``u_rndsat.sat_node``       5       ``u_rndsat``   ``rst_n``, to 0
``u_regs.sat``              31      ``u_regs``     ``rst_n``, to 0
=========================== ======= ============== ==================================

The read multiplexer and the error decode of the register file gain address
0x0C, so the response registers ``rsp_rdata`` and ``rsp_err`` change their
next-state functions. No other register changes.

10.2 Timing
-----------

The set path has two register stages. The first runs from the sum registers
through the 22-bit rounding increment and the range compare to ``sat_valid``,
inside the round and saturate unit. The ECO copies this logic beside the
existing rounding, which adds load on the sum registers. The second runs from
``sat_valid`` and ``sat_node`` across the core to the register file, with a
5-bit decode and one OR-AND at ``SAT``, and to the enable of its clock gate.
The period less the 3% setup uncertainty leaves 7.05 ns. Less the 5% OCV,
clock-to-output, setup and the decode, about 5.8 ns remain for the wire, and a
2 mm wire with buffers takes about 1.5 ns at the slow corner. The slack of
both stages is read from the ECO's extracted timing.

10.3 ECO
--------

The patched RTL is synthesized with the script of release 1.0. Registers keep
their RTL names, so the registers whose next state changed are matched by name
between the new netlist and the routed database. The ECO stage copies the
fan-in cones of those registers and of the new registers from the new netlist
into the database. The old data pins let go of their cones, and only the cells
left without a load are removed, so logic that the cones share with unchanged
registers stays. Only the new cells are placed, with every other cell locked.

The new flops are scan flops. They are stitched into the four chains only
between two registers of the ``clk`` tree, never into the ``pclk`` part of
chain 0 ahead of its lockup latch, so that the chain lengths stay within one
register of each other (2,014, 2,014, 2,014 and 2,013). Reset, clock and test
enable pins join the nearest net of the same signal that has room under the
fanout limit of 8.

Each new clock gate drives its flops through a buffer of size 16 and leaf
buffers of size 8, as the tree builder left the gates of the same units. The
ECO does not build the tree again, so the gated branches are then brought to
the mean clock arrival of the other registers at the slow corner. An early
branch gets a delay stage after its gate, and a late one moves its gate to an
earlier clock net. Global and detailed routing run incrementally, followed by
repair of the new cells alone, antenna repair, fill and the GDS. The
equivalence of the ECO netlist with the patched RTL is proved by sign-off.

11. Release 1.2: low-power layout
=================================

Release 1.2 has the function, clock and abstract of release 1.1 and draws
less power. It is a new layout of the 1.1 sources with one further patch of
the lane, ``lp/rtl.patch``, applied on top of the 1.1 patches. The stages of
release 1.0 build it, with the settings of ``flow/lp.tcl``. The outline and
every signal pin are taken from the final DEF of release 1.1.

11.1 Lanes
----------

In release 1.1 the six operand and coefficient registers of a lane shift by
one tap in every step of a job, so 198 flops a lane are clocked in six cycles
of six. In release 1.2 a capture loads taps 1 to 5 into hold registers behind
a clock gate of their own, whose enable is the lane's capture, and tap 0 into
the tap register in front of the multiplier. At step k (1 to 5) the tap
register loads tap k from the hold registers through a multiplexer that the
step counter selects. The multiplier therefore sees the same tap in every
step as before, the multiply path still starts at a register, and the lane's
outputs are unchanged in every cycle. The flop count stays at 198 a lane
(165 held, 33 in the tap register). The held flops are clocked once a job,
and the new path from the hold registers through the multiplexer to the tap
register has a whole cycle.

11.2 Clock tree
---------------

The synthesized netlist has 157 clock gates (149 in release 1.1), with 7,524
flops behind them. Of these gates, 146 drive 6 to 64 flops and 11 drive 65
to 347. The tree uses the buffers of section 7.5 with the same root, aims at
a clock-pin slew of 0.18 ns at the slow corner (92.5 ps in release 1.1) and
at 0.15 ns of skew. The flops' clock-pin power is flat in slew up to 0.33 ns,
and a slower edge lets smaller leaf buffers drive the eight flops of a
cluster. Sign-off holds the clock-pin slew at the typical corner to 150 ps,
and ``make clock-tree`` holds the limits of section 7.5.

12. Release 1.3: 160 MHz grade
==============================

Release 1.3 has the function, outline and pins of release 1.2 and runs the
core clock at 6.25 ns (160 MHz) instead of 7.27 ns, so one beam carries
about 40.6 MS/s. ``pclk``, the scan shift clock and the port budgets stay as
they are in ns. It is a new layout of the netlist of release 1.2, built by
the stages of release 1.0 with the settings of ``flow/f160.tcl``, which take
those of release 1.2 and add the clock schedule of section 12.3. The outline
and every signal pin are taken from the final DEF of release 1.2. The
functional SDC of the grade, ``constraints/bude_chn_f160_func.sdc``, sets the
period and sources the functional SDC of release 1.2. Its setup uncertainty
stays at the specification's 0.218 ns, more than 3% of 6.25 ns (0.1875 ns).

12.1 Timing study
-----------------

The netlist of release 1.2 was laid out at 6.25 ns with the settings of
release 1.2 through placement and the clock tree before any change, and its
setup endpoints were sorted into classes by ``scripts/slack_classes.py``.
The table, the paths and the SRAM budget are in the run record of release
1.3, section 2. Before timing repair, on the built tree, only two classes
missed: the scheduler's load addresses (55 endpoints within 0.3 ns, worst
-0.418 ns, a chain of 23 cells with weak gates on long wires) and one output
data register of the leaf router (-0.579 ns, its read multiplexer). The
multiply, round-and-saturate and tap window classes kept 0.02 to 0.22 ns,
and the flow's repair met all of these. The class that bounds the grade is
the SRAM read, whose margin the repair cannot raise (section 12.2).

12.2 SRAM read budget
---------------------

An SRAM read starts at the macro's clock pin and ends at a scan flop of the
bank's read data register. The budget at the slow corner, with the 5% OCV
derate, is given in the table below for the balanced tree of release 1.2's
settings (run f160-0, before repair).

======================================= ===============
Item                                    ns
======================================= ===============
Period                                  6.250
Access, clock pin to read data          5.44 to 5.53
Wire and buffer to the register         0.00 to 0.15
Register setup, uncertainty, less the   0.62 to 0.68
pessimism removed
Capture clock after the macro's clock   +0.01 to +0.08
Margin                                  +0.11 to +0.16
======================================= ===============

The access alone is 87% of the period, and the scan flop's setup (0.38 ns
through its scan multiplexer) and the uncertainty leave 0.05 to 0.19 ns for
the wire and the skew. No sizing reaches the access, and the capture
register already stands beside the macro's pins. A register ahead of the
read data would add a cycle of latency through the scheduler and both
ping-pong banks. The margin is instead taken from the clock.

12.3 Clock schedule of the SRAMs
--------------------------------

This section amends section 7.5 for release 1.3. Once the tree is built,
each SRAM's clock pin moves from the net of its leaf buffer to that
buffer's input net, one level nearer the root, and the leaf buffer goes with
its net where nothing else hangs on it (``macro_clock_advance``, 0 in
releases 1.0 to 1.2). Timing repair runs after the move. The SRAM then
clocks one leaf stage, about 0.15 to 0.2 ns at the slow corner, before the
registers that capture its read data. Its write paths give up the same
time: on the balanced tree they had 0.52 ns and more before repair (run
f160-0), against an input setup that the macro's Liberty gives as negative
for the data and address pins.

``make clock-tree`` then holds the skew limits of section 7.5 for the
registers alone, and holds each SRAM's clock arrival in a window before the
registers' mean arrival, given in the table below. The lower bound keeps
the advance out of the spread of a balanced tree; the upper bound leaves the
write paths at least 0.17 ns before repair. At the fast corner a stage takes
about half the time.

======= ================== ===================
Corner  Advance window     Expected
        (ns)               (ns)
======= ================== ===================
slow    0.05 to 0.35       0.15 to 0.25
fast    0.02 to 0.20       0.07 to 0.12
======= ================== ===================

Hold into the SRAMs gains the advance. Hold from the read data to its
register had 1.73 ns at the fast corner on the balanced tree (run f160-0),
so the advance does not put it at risk.

12.4 Clock tree aim and netlist
-------------------------------

The tree keeps the aim of release 1.2, a clock-pin slew of 0.18 ns at the
slow corner and 0.15 ns of skew. A skew bound of 0.10 ns (runs f160-t2 and
f160-3) made the tree 0.08 to 0.13 ns longer, left the setup after repair 0.035 ns
lower on the tree and drew 0.63 mW more at full load. The binding class is
the SRAM read, which the schedule serves, and a tighter bound spends power
on every branch.

The grade lays out the netlist of release 1.2, synthesized for 7.27 ns.
Synthesis for 6.25 ns (runs f160-1 and f160-2) gave a netlist that met the
clock after the tree's repair by no more, and drew 1.04 mW more at full
load: its logic was larger everywhere, where the repair of the 1.2 netlist
added buffers only on the paths that needed them.

13. Release 1.4: spare cells
============================

Release 1.4 has the function, clock, outline and pins of release 1.3 and
carries groups of spare cells in its base layers, so that a later change can
be made on the metal and via masks alone. It is a new layout of the netlist of
release 1.3, built by the same stages with the settings of
``flow/spare.tcl``, which take those of release 1.3 and add the groups. A new
layout was chosen over adding the groups to the free sites of the routed 1.3
layout, because the placer then keeps the logic clear of the fixed groups,
and the tree builder, the repair and the router treat the spares as they
treat every other cell. The 1.3 layout had the free sites, but its routing
would have been cut open at every group.

13.1 Group content
------------------

A group holds the cells that a small change of the register file, a stream
interface or a control path needs, given in the table below. The registers
are the design's own scan flop with reset, and the clock gate is the one with
a test enable that every gated branch uses.

========= ==================== ====== =========================================
Kind      Cell                 Count  Use
========= ==================== ====== =========================================
flop      ``sg13g2_sdfrbpq_1`` 2      State and pipeline registers
icg       ``sg13g2_slgcp_1``   1      Clock gate of new registers
nand2     ``sg13g2_nand2_1``   2      Decodes and enables
nor2      ``sg13g2_nor2_1``    2      Decodes, set and clear terms
and2      ``sg13g2_and2_1``    1      Qualifiers
or2       ``sg13g2_or2_1``     1      Merging into an existing input
aoi21     ``sg13g2_a21oi_1``   1      Set-or-hold terms
oai21     ``sg13g2_o21ai_1``   1      Clear-and-hold terms
xor2      ``sg13g2_xor2_1``    1      Compares and parity
mux2      ``sg13g2_mux2_1``    1      Selects and enables
inv       ``sg13g2_inv_1``     2      Polarity
buf       ``sg13g2_buf_8``     1      Long wires and loads
tielo     ``sg13g2_tielo``     5      Inputs held low
========= ==================== ====== =========================================

Each group lies in two abutting rows, 44.64 x 7.56 um: the flops and the
clock gate in the lower row, and the gates with the tie cells in the upper
one. Its cells are named ``spare_gNN_KIND_I``.

13.2 Grid and extra groups
--------------------------

The groups stand on a staggered grid: rows of centres 155 um apart, and
every other row shifted by 155 um, so that every point of the plane lies
within 155 um (Manhattan) of a centre, and within 181 um of the far corner
of a group. A centre past the core's edge or in the notch is taken back to
the outline if it lies within 77.5 um of it, and dropped otherwise. Each
group takes the free place in the rows nearest its centre, clear of the
macros and their halos. Four extra groups stand where changes are most
likely: at the register file, at the APB pins, at the input stream pins and
at the output stream pins. Where the macros pushed grid groups aside,
fill-in groups are added at the cell of the first placement that lies
farthest from every group, until none lies more than 183 um from a group's
far corner. The 17 um left to the bar of 200 um are for the cells' moves in
the timing-driven placement.

The groups are fixed after the scan chains are stitched on the first global
placement, so no spare joins a chain and the chains are those of release
1.3. The timing-driven placement then places the logic around them.

13.3 Ties, clocks and tools
---------------------------

Every data, scan, enable and reset input is tied low through the group's
own tie cells, each of which drives at most eight pins as the Liberty fanout
limit asks, so the flops are held in reset and their outputs are defined in
every simulation. A flop with its clock pin tied has no clock in timing, and
a clock gate with a tied enable stops the clock there as well, so a group's
clock gate takes the core clock, its two flops hang on its output, and its
enable comes from the second flop. That flop is held at 0, so the gate stays
closed and the flops never toggle.
The gate's clock pin is one more sink of the tree. At the ECO, the gate and
its flops already stand on the tree: the gate's enable and the flops' inputs
are rewired.

The gates and tie cells are marked dont_touch, and so are the tie nets, so
that repair neither sizes, buffers nor removes them. The flops and the clock
gate are left free, because the tree builder connects the gate's clock pin
and stops on a dont_touch cell. They have no timing path that repair would
act on. The spares need no entry in the sign-off configuration.

13.4 Checks and cost
--------------------

``scripts/spare_check.py`` measures the spares on the final layout: their area
against the standard-cell area of release 1.3 (bar 1% to 3%), the distance of
every register to an unused spare flop, and of every standard cell to a
group with an unused cell of each gate kind, as the far corner of those
cells (bar 200 um each). A spare counts as unused while its inputs are on
tie nets or on its group's own clock structure. ``make spare-check-bad``
shows it failing on a layout whose south-west groups were moved away, and on
one where a spare flop took a design net. The measured figures and the cost
against release 1.3 in area, leakage, timing and power are in the run record
of release 1.4.

14. Release 1.5: hold status as a metal-only ECO
================================================

Release 1.5 adds ``STATUS.HOLD`` of the interface specification (section 4.5)
to release 1.4 on the metal and via masks alone: the new logic is made of the
spare cells of section 13, and every cell of release 1.4 keeps its master and
place. It runs at the 6.25 ns of release 1.3. The RTL, model and testbench
changes are patches in ``metal/`` that the build applies to a copy of the 1.2
sources, on top of ``lp/rtl.patch`` and the 1.1 patches.

14.1 Logic
----------

The register file gains two inputs, ``in_valid`` from ``s_axis_tvalid`` and
``in_ready`` from ``s_axis_tready`` (the register of the input unit that
drives the port), and three registers behind one new clock gate:

=========================== ================================== ==============
Register                    Next state                         Reset
=========================== ================================== ==============
``u_regs.hold_armed``       not enable_set and (hold_armed or  ``rst_n``, to 0
                            in_ready)
``u_regs.hold_seen``        hold_cycle                         ``rst_n``, to 0
``u_regs.hold_flag``        not enable_set and (hold_flag or   ``rst_n``, to 0
                            hold_seen)
=========================== ================================== ==============

Here ``enable_set`` is the existing enabling write of ``CTRL``, and
``hold_cycle`` is ``cfg_enable`` and ``hold_armed`` and ``in_valid`` and not
``in_ready``. ``hold_armed`` is set from the cycle after the first cycle with
``s_axis_tready`` high since the last enabling write, so a sample that waits
before ``s_axis_tready`` first rises is no hold. ``hold_seen`` is the first
register stage of the set and ``hold_flag`` the second. The enabling write
clears ``hold_armed`` and ``hold_flag`` at the edge that sets ``cfg_enable``.

The clock gate opens for ``enable_set``, for ``hold_seen``, during reset as the
register file's other gates do, and while ``cfg_enable`` is set unless
``hold_armed`` and ``in_ready`` are both set. In the last case no register of
the three can change, so the gate stays closed while the block is enabled and
the input keeps up, and while it is disabled. Its test enable is ``scan_en``,
as for every other gate.

In the read multiplexer, ``STATUS`` returns ``hold_flag`` in bit 1. The response
register ``rsp_rdata[1]`` is the only existing register whose next state
changes. ``rsp_err`` does not change: a write of ``STATUS`` stays ignored with
``apb_pslverr`` high.

14.2 Gates and spares
---------------------

At gate level the change is the next-state logic above, the gate's enable and
one OR in front of ``rsp_rdata[1]``, each taken from existing nets of release
1.4. ``cfg_enable`` and its D input give ``enable_set`` as D and not
``cfg_enable``, so the gate's enable for ``enable_set`` or (``cfg_enable`` and
not (``hold_armed`` and ``in_ready``)) is one 2-to-1 mux selected by
``cfg_enable``. The OR takes ``hold_flag`` and not ``write`` and the STATUS decode,
because the response register applies ``write`` last. The decode is shared
with ``BUSY`` in the netlist, so the nets of ``word_addr`` and ``write`` are
used as they are. The change needs three scan flops with reset, one clock
gate, and about 15 two-input gates, a mux and inverters.

The three flops and their gate take the two spare groups at the input ports,
so that the gate drives three loads on a short wire and the ports reach a
register first. ``hold_flag`` travels to the register file as plain data,
where the read OR and its decode take the spares nearest ``rsp_rdata[1]``. The
ECO stage maps each function onto the nearest free spare of its kind and
writes the mapping out.

The clock gate is the group's own, which the tree builder of release 1.4
already hangs on the ``clk`` tree beside the registers near it, so its flops
arrive within the skew limits of section 7.5 without a change to the tree.
The third flop, from the neighbouring group, moves its clock pin to that
gate's output. The three flops join the scan chain that passes the input
ports, between two ``clk`` registers: the chain's data wire from the register
before them moves to the first new flop, the flops follow each other, and the
last drives the scan input of the register after them. That chain grows by
three registers to 2,017, and the chains no longer lie within one register of
each other as in section 10.3. Spreading the flops over three chains would
take two scan wires across the core for one register each.

14.3 Timing
-----------

The first stage runs from the ``s_axis_tvalid`` port buffer through two gates
to ``hold_seen`` beside it. With the port's 3.6 ns input delay in 6.25 ns it
has about 1.5 ns of slack before wires. The input port paths of release 1.3
keep 0.419 ns, and the new gate adds one pin and a few um of wire to the
buffer's net, which the ECO cannot resize. ``hold_armed`` and ``hold_seen`` take
``s_axis_tready`` from the input unit's register, and ``cfg_enable`` and its D
input come from the register file, up to 0.5 mm away, as do the gate's
enable and the clear. That wire is buffered by the spare strong buffers where
the slack asks for it. The second stage and the path of ``hold_flag`` to the read
OR each start at a register and have most of the period.

14.4 Masks
----------

Only the changed nets are routed. Every other net is held as it is in release
1.4, so that its wires and vias stay. The new and changed nets are routed on
Metal2 to Metal4 with Via1 to Via3. A changed net that had wires on Metal5
loses them, so Metal5 and Via4 change as well; holding them would take
spares away from the input ports (run record of release 1.5). TopVia1 and
TopMetal1, the power grid's layers, are held. A spare input taken off its tie
keeps its cell, and the tie net is routed again without it. A net whose
Metal1 or Metal2 wire lies over a used spare's pin is routed again too, so
that the router can reach the pin.

14.5 The next base
------------------

The ECO of release 1.5 shows what the next base with spares would need. Its
groups would keep routing blockages on Metal1 and Metal2 over the spares'
pins, so that an ECO reaches them without routing neighbours again (15 such
nets in release 1.5). The groups at the input ports would hold four NOR2s
instead of two, since a change at a stream's handshake is built of NOR terms.

15. Release 2.0: rectangular outline
====================================

Release 2.0 carries the function and clocks of release 1.5 in a rectangle,
with the subband switch against the east edge instead of in a notch. It is a
new abstract. The RTL is the 1.2 sources with the 1.1, 1.2 and 1.5 patches,
synthesized anew, so ``STATUS.HOLD`` is ordinary logic. The netlist is
synthesized for 7.27 ns, as section 12.4 found best, and laid out at 6.25 ns
with the constraints of release 1.3. No RTL change is planned. The settings
are in ``flow/rect.tcl``, and the floorplan, macro and pin stages are the
rectangle's own (``flow/rect_floorplan.tcl``, ``flow/rect_macros.tcl`` and
``flow/rect_pins.tcl``). The later stages are shared with releases 1.0 to 1.5
and read the outline from the setting ``outline_shape`` (``L`` by default).

15.1 Outline
------------

The die area is the standard-cell area of the synthesized netlist with scan
flops plus the macro area, divided by the starting utilization of 70%, as in
section 7.1. The spares are not counted. The floorplan stage derives the
figures in the table below from the netlist, rounding the width down to
whole sites and the height down to whole rows.

=============================== ========================================
Item                            Value
=============================== ========================================
Standard cells with scan flops  769,313 um2
Macros (six SRAMs)              384,315 um2
Area at 70%                     1,648,040 um2
Die                             1572.00 x 1047.06 um, 1,645,978 um2
Core (10.08 um and 7.56 um      1551.84 x 1031.94 um
margins)
Starting utilization            70.1%
Saved against the L             504,614 um2 (23.5% of the L's drawn
                                2,150,592 um2)
Saved against the L's box       1,221,478 um2 (42.6% of 2,867,456 um2)
=============================== ========================================

The aspect ratio is 1.5. The state bank is 784.48 um wide and the level
group 853.44 um, so neither group can stand beside the other
in a core narrower than 1,650 um. They are stacked diagonally instead, and
the height must leave a band for the window and the lanes between them. At
1.5 the band is 357 um high. At 2:1 (1816 x 908 um) it would be 218 um, and
the input stream would cross 1.8 mm to the router. At 1:1 (1284 x 1284 um)
it would be 593 um, but the state banks' pins would move 236 um further
from the level banks' channel, a distance that every window read and
write-back crosses.

15.2 Macros and regions
-----------------------

The macros follow the data flow from the west edge to the east edge.

* State banks 0 and 1 are stacked against the core's north edge, 100 um in
  from its west edge, pins facing south towards the window. The 60 um
  channel between them holds the read data registers of bank 0, as in
  section 7.2, and opens at both ends. Only the four rows below bank 0 stay
  open, for its capture registers and tie cells (about 4.5k um2); the rest of
  the channel carries a placement blockage. Without it the legalizer filled
  the channel with other logic, whose nets ran round the banks to leave it
  (runs rect-2 to rect-4, run record of release 2.0).
* The four level banks form the 2 x 2 group of section 7.2 in the south-east
  corner, flush with the south and east core edges. The lower row is
  mirrored, so all pins face the 120 um channel that holds the bank
  registers.
* The window, scheduler, round and saturate and the lanes lie in the band
  between the two groups and in the open south-west and north-east parts.
  The timing-driven placement places them; no region holds them.
* The input unit's registers lie in a region on the west edge below the
  state banks, half the core high, centred on the input pins. The input ring
  writes go from there to pair A across the band.
* The leaf router's registers lie in a region against the east edge above
  the level group, twice as high as deep and centred on the output pins.

Macros keep a halo of 10 um, and the halos carry no rows. Every macro pin
faces the core or a channel that opens into it, and no channel between a
macro and an edge is needed. The regions are removed before the clock tree, as in
section 7.5.

15.3 Pins
---------

The pins by edge are given in the table below. Each stream's pins may
spread over 30% of the die height, centred on the free part of their edge,
and the pin placer orders each bus and places the pins at least two tracks
apart. The spans are those of the first pin placement.

======== ===== ============================================== ==========================
Edge     Pins  Ports                                          Span
======== ===== ============================================== ==========================
West     34    ``s_axis_tdata[31:0]``, ``s_axis_tvalid``,     y 213 to 241 um, below the
               ``s_axis_tready``                              state banks
East     41    ``m_axis_tdata[31:0]``, ``m_axis_tuser[5:0]``, y 600 to 864 um, above the
               ``m_axis_tvalid``, ``m_axis_tlast``,           level group
               ``m_axis_tready``
South    91    APB (77), ``clk``, ``pclk``, ``rst_n``,        x 10 to 698 um, west of the
               ``presetn``, ``test_mode``, ``scan_en``,       level group
               ``scan_in[3:0]``, ``scan_out[3:0]``
North    0
======== ===== ============================================== ==========================

The port budgets stay those of release 1.3: 3.6 ns at the input stream,
2.9 ns at the output stream and 10 ns at APB. The input paths end at
registers of the input unit's region (83 x 516 um beside the pins) and keep
2.43 ns for the port buffer, the wire and the setup. The output paths start
at registers of the router's region (290 x 579 um) and keep 3.13 ns.
Sign-off's port timing judges both.

15.4 Power grid
---------------

The grid of section 7.4 is kept. The TopMetal1 straps run north to south at
75 um, 21 of them over the die, and remain the block's supply pins. Metal4
straps under each TopMetal1 strap pick up the rails, Metal5 straps cross
them every 30.24 um, and the macros' Metal4 supply pins are met by Metal5
straps every 20 um. The current per strap rises with the density by about
30%, against a drop of 0.122% in release 1.5, so the static drop is expected
below 0.3% of the 3% limit.

15.5 Clock tree
---------------

The tree keeps the aim of release 1.3 (0.18 ns clock-pin slew at the slow
corner, 0.15 ns skew), the buffers of section 7.5 and the SRAM schedule of
section 12.3, with each SRAM one tree level ahead. The first pin placement
puts ``clk`` at x 698 um on the south edge. The farthest sink, in the
north-east corner, lies 1.9 mm from it (Manhattan), against 2.3 mm in the
L, so the insertion delay is expected at or below release 1.5's 1.63 to
1.82 ns at the slow corner. The limits of section 7.5 and the advance windows of
section 12.3 hold unchanged.

The binding path stays the SRAM read. The access takes 5.44 to 5.53 ns with
the derate, and the capturing register's setup and the uncertainty another
0.62 to 0.68 ns. Each wrapper's capture register sits in the channel in front
of the pins, as in the L, so the read keeps the 0.15 to 0.25 ns of the advance
and no more.

15.6 Scan
---------

The four chains are stitched by placement after the first global placement,
in stripes, as in section 10.3. ``HOLD`` adds three registers to the
netlist, so the chains hold 8,058 scan flops and the lockup latch, in four
chains that differ by at most one register. No spare joins a chain.

15.7 Routing demand
-------------------

The tap window broadcasts its pre-added operand pairs to all eight lanes.
The wire length of a placement grows with the square root of its area, so
the rectangle's wires are about 0.88 times the L's, on 0.71 times its
tracks once Metal1 to Metal4 over the SRAMs are left out. The L used about a
quarter of its global routing capacity, so about 31% is expected on
average, and more in the band of the lanes. The rows beside the halos hold
1,143,787 um2, of which the netlist fills 67%. Repair and the tree added 12%
to the cells in release 1.3, so with the spares the rows end near 77%, and
the placement runs at a target density of 0.80. The placed density of each
quarter after repair is held to 85% at most. The layout is judged at global
routing by its overflow and congestion map before any detailed routing.

15.8 Spares
-----------

The groups of section 13 stand on the same staggered grid of 155 um, about
44 grid groups, with the four extra groups found by query (the register
file's registers, the APB pins, the input pins and the output pins) and
fill-in groups as before. The two groups at the input ports (input stream
and APB) hold four NOR2 gates instead of two. The spares are expected at
about 2.1% of the standard-cell area, within the bars of 1% to 3%.

The pins of unused spares are kept clear, as section 14.5 asks. Each tie net
is held out of routing (a special net without wiring) from its creation,
and a routing obstruction on Metal1 and Metal2 covers each pin on a tie net
and each unconnected output pin, grown by one routing track on every side.
Pins on the group's clock and enable nets are left open, so the tree and the
enable route to them, and their one-track margins are cut out of the
covered margins. A covered pin's own shape stays covered, since the clock
gate's SCE lies within a track of its GATE. After the timing ECO the obstructions are removed and
only the tie nets are routed, with every other net held as it is
(``flow/metal_route.tcl``). An ECO then finds every unused spare pin free of
other nets on Metal1 and Metal2. The spare check measures this on the
routed layout, with the tie nets and the group's clock and enable nets
exempt.

The group's clock gate stays on the ``clk`` tree. It cost 0.72 mW of clock
power in release 1.4, 1.3% of the power goal. Without it, an ECO that uses a
spare flop would connect a clock pin to a leaf net of the tree, which moves
that branch's skew by the flop's pin and wire and cannot be timed before the
ECO. With it, the flop's clock is part of the balanced tree from the start.

15.9 Judging the layout
-----------------------

The layout is judged at placement and at global route before it is routed
in detail. The figures and the bars are given in the table below.

============================================ ================================
Figure                                       Bar
============================================ ================================
Placed density of each quarter after repair  at most 85%
Global route overflow                        0
Worst setup slack after global route         better than -0.31 ns (5% of
                                             6.25 ns)
Worst setup slack by class at placement      read by ``scripts/slack_classes``
and after the tree
Clock tree, registers                        section 7.5
SRAM advance                                 section 12.3
============================================ ================================

Sign-off takes the targets of release 1.5 and a goal on ``die_area_um2`` of
at most 1,645,979 um2, written before the first routed run.

16. Release 2.1: density fill
=============================

Release 2.1 is the layout of release 2.0 with fill added to its GDS on the
layers that the block owns. The cells, wires, vias, pins and outline are
those of 2.0, and the final DEF is 2.0's. Fill is drawn on the kit's filler
datatype (22) of Activ, Metal1 to Metal5 and TopMetal1, as extra shapes in
the top cell. GatPoly already meets its density, and TopMetal2 belongs to
the chip (requirements, layers). The fill step is ``flow/fill.py``, a
KLayout script on the 2.0 GDS. The kit's own fill scripts fill only inside a
seal ring, and the router's density fill covers metal layers only, so
neither serves a block.

16.1 Density of release 2.0
---------------------------

The kit's density deck was run on the 2.0 GDS through sign-off's DRC (run
fill-0). The rectangle fails twelve density rules, given in the table
below. The deck prints a figure only for a rule that fails, and the windowed
figure is the worst of the six 800 um windows.

=========== ========== =========== ============ ========================
Layer       Global     Worst       Rule         Result
            density    window
=========== ========== =========== ============ ========================
Activ       34.68%     passes      35% global   fails (AFil.g)
GatPoly     passes     (none)      15% global   passes
Metal1      33.28%     passes      35% global   fails (M1.j)
Metal2      16.56%     13.71%      35% / 25%    fails (M2.j, M2Fil.h)
Metal3      22.27%     19.54%      35% / 25%    fails (M3.j, M3Fil.h)
Metal4      21.99%     17.16%      35% / 25%    fails (M4.j, M4Fil.h)
Metal5      21.65%     20.93%      35% / 25%    fails (M5.j, M5Fil.h)
TopMetal1   18.16%     (none)      25% global   fails (TM1.c)
TopMetal2   0.00%      (none)      25% global   fails (TM2.c)
=========== ========== =========== ============ ========================

The filler cells of the rows carry Activ and GatPoly, so the front end
misses by only 0.32% of the die (5,300 um2) on Activ. The routing layers
need 13% to 18% of the die each. The six SRAMs cover 23.4% of the die and
bring their own shapes: 37.0% Activ, 19.8% GatPoly, 39.1% Metal1, 36.8%
Metal2, 40.3% Metal3 and 47.3% Metal4 over their outlines. A window over an
SRAM is therefore helped by it, and the fill must come from the rows, the
halos and the margins.

16.2 Tiles
----------

Each layer's tiles are its free area, cut by a grid of gaps into cells no
wider than the largest filler width, less every part narrower than the
smallest filler width. The tiles are therefore rectangles or L shapes within
one grid cell, on the 5 nm grid. The free area is the die less the layer's
edge margin, the keep-outs of section 16.3 and the layer's drawn shapes
grown by its space. Activ keeps its space from the outlines of the standard
cells, which hold every front-end shape of the rows. The values are taken
from the fill section of the kit's layout rules and given in the table
below.

=========== ============ ====== ======= =================================
Layer       Width (um)   Gap    Space   Rule behind the space
=========== ============ ====== ======= =================================
Activ       1.0 to 5.0   0.60   1.10    GatPoly and Cont 1.10, NWell 1.00
Metal1      1.0 to 5.0   0.42   0.50    Metal1 0.42
Metal2      1.0 to 5.0   0.42   0.42    Metal2 0.42
Metal3      1.0 to 5.0   0.42   0.42    Metal3 0.42
Metal4      1.0 to 5.0   0.42   1.00    Metal4 0.42
Metal5      1.0 to 5.0   0.42   1.00    Metal5 0.42
TopMetal1   5.0 to 10.0  3.00   3.00    TopMetal1 3.00
=========== ============ ====== ======= =================================

Metal2 and Metal3 keep the rule's 0.42 um from ordinary wires because their
density needs it. At 0.5 um Metal3 reached 35.3% without the guard of
section 16.4 and fell below 35% with it, and at 0.6 um Metal2 reached only
33.9%. Metal4 and Metal5 reach their density at 1.0 um, which halves the
side coupling of a tile at the rule's distance. No GatPoly fill is drawn, so
the Activ tiles carry no gate-like overlap.

16.3 Keep-outs
--------------

No fill is drawn on a layer that an SRAM obstructs (Metal1 to Metal4, and
Activ inside its own front end) over the SRAM and 2 um round it. No sign-off
check sees a tile dropped into a gap of the SRAM's metal, since the macro is
checked as a black box. The SRAM's GDS reaches 0.225 um below its LEF
outline, and 2 um keeps every tile clear of it by more than the rule's
space. Metal5 and TopMetal1 are filled over the SRAMs, which draw nothing
there.

Fill keeps 1 um from the die edge on Activ to Metal5 and 3 um on
TopMetal1, so that a chip's fill at the block's edge needs no knowledge of
the block's tiles. Each pin shape of the block is kept 2 um clear, so a
chip wire that meets the pin has room on either side. Metal1 and Metal2
fill keeps 1 um from every spare cell, so the spares' pins stay as clear as
section 15.8 left them. A metal change is made on the database, which holds
no fill, and the fill step then runs again on the new GDS.

The kit's no-fill shape (datatype 23) covers the die on every layer that
the block fills, so that a chip's fill step leaves the block alone. GatPoly
gets none, since its no-fill area may not exceed 400 x 400 um. The check
``scripts/fill_check.py`` holds every tile to the die less its edge margin,
to the keep-outs of the SRAMs and spares and to the top cell, and the
no-fill shapes to the die. It fails on a copy of the GDS with one Metal2
tile inside an SRAM's keep-out, and on one without the Metal3 no-fill
shape.

16.4 Timing with fill
---------------------

Neither sign-off's extraction nor the flow's sees fill that lives only in
the GDS. The fill's effect is measured with the flow's extraction, the
kit's rules, on the final DEF with and without the tiles. The tiles enter
as one grounded net, which the extractor takes as a neighbour of each wire
beside, above or below a tile. A floating tile couples less than a grounded
one, so this bounds the added capacitance from above. Each mode is timed at
the slow and fast corners on both extractions. The change of slack at each
endpoint within 0.5 ns of sign-off's worst is added to sign-off's own slack
of that endpoint, and the result must stay at or above zero in every mode,
corner and check (``scripts/fill_timing.py``). The window of 1.0 ns must
exceed the largest change that the flow's extraction shows at any endpoint.

Tiles at the rules' spaces on every wire took the func setup slack of the
flow's extraction from +0.103 to -0.022 ns. One SRAM write path, a NAND3
driving 257 um of wire, lost 0.256 ns, and the clock nets gained up to
24.8 fF. The fill therefore keeps a guard from the wires, vias and patches
of two groups of nets, read from the final DEF. The first is every clock
net, and the second is every net on a setup path within 0.3 ns of failing
in any mode at either corner (the flow's extraction without fill). Fill
only adds capacitance, which slows a data path, so a hold path can lose
only through its clock, and its data nets are not guarded. Tiles keep
1.0 um beside these wires, and 0.5 um round a clock wire on the layers
above and below, except on Metal3, which has no room for it (section 16.2).
With 2.0 um beside the clock wires the Metal2 and Metal4 densities fell
below 35%.

The clock tree with the tiles is held to section 7.5's skew limits on the
flow's extraction (``make fill-clock``, added after release 2.2's commit).
2.1 meets them; the filled 2.2 reads 0.252 ns at the slow corner, and a
guard of 2.0 um beside and 1.0 um round only the clock nets to the register
clock pins within 30 ps of the latest brought it to 0.239 ns with the
densities kept (trial bist-fill-5, run record of release 2.2, section 7),
which a later fill of 2.2 takes.

16.5 Checks
-----------

The table below gives the checks that see the fill.

============================== ===========================================
Check                          Sees the fill in
============================== ===========================================
Sign-off DRC, main and extra   the GDS, with the filler width and space
rules, density deck            rules and the density rules
Sign-off LVS                   the GDS, as extracted by Magic (shorts)
Sign-off routing, parasitics   no: the DEF holds no fill
and timing
Fill timing (section 16.4)     the tiles, as a grounded net on the DEF
Fill check (section 16.3)      the GDS, with the no-fill shapes
View check of the package      the GDS, against the LEF and the die
============================== ===========================================

16.6 Sign-off
-------------

Release 2.1 has its own configuration, ``signoff/bude_chn_fill.toml``, with
the limits, modes and goals of release 2.0 (the die area of at most
1,645,979 um2 included), the density deck and the kit's extra rules. The
block draws nothing on TopMetal2, so the TopMetal2 density rule fails for
that reason alone, and is listed in ``tb/pending``. The configuration has no
``[frozen]`` table: sign-off's frozen check compares a changed layout with
its start, as after a fix or an ECO, and 2.1's database is 2.0's final DEF.
``make fill-frozen`` records that the two files are equal byte for byte.
2.1's verdict is SIGNOFF OPEN on the TopMetal2 row. Under the release bars a
listed item counts as failed, so ``make signoff`` runs 2.1 without them.

The fill step writes its GDS without timestamps, so a rebuild gives the same
file, and ``make signoff`` holds it to its sha256 in ``runs/release.sha256``
with the final DEFs and GDS of the earlier releases.

16.7 Chip
---------

The chip fills TopMetal2 over the block and draws no fill of its own on
Activ, GatPoly, Metal1 to Metal5 or TopMetal1 over it. The chip's fill keeps
1 um from the block's edge on Activ to Metal5 and 3 um on TopMetal1, as the
block's own fill does from the inside.

17. Release 2.2: memory self-test
=================================

Release 2.2 adds the memory self-test of interface section 7 to the
function of release 2.0 and lays the block out again in 2.0's rectangle,
with 2.0's ports, pins and supply straps, so that the chip can take it in
2.0's place. The RTL change is a patch in ``bist/``, applied to a copy of
the 2.0 sources (the 1.0 RTL with the 1.1, 1.2 and 1.5 patches). The netlist
is synthesized for 7.27 ns, as 2.0's was, and laid out at 6.25 ns with the
constraints of release 1.3. The settings are in ``flow/bist.tcl``.

17.1 Algorithm and test time
----------------------------

March C- (10N) runs over the 256 words of all six SRAMs in parallel, one
access a cycle, once for each of seven data backgrounds (solid,
checkerboard and column stripes of 2 to 32 bits), with a compare on every
read. The 32-bit level banks run the same sequence; their seventh
background repeats the first. The test takes 7 x 10 x 256 = 17,920 access
cycles. The controller issues the first access two cycles after the
starting write in cycle S, once the macros' test select has risen with both
sides idle (section 17.4), and the result pipeline adds four stages after
the last compare. ``MBSTATUS.DONE`` is set at the edge that ends cycle
S+17,925, so a read sees it from cycle S+17,926, 112.0 us after the write at
6.25 ns.

17.2 Data path
--------------

The macros have a second set of inputs for a test controller (``A_BIST_*``).
With ``A_BIST_EN`` high every input, the clock included, comes from that
set. Read data leaves on ``A_DOUT`` either way. The two candidates for
reaching the arrays compare as in the table below.

============================== ============================ ============================
Item                           Macros' test inputs          Mux before the functional
                                                            inputs
============================== ============================ ============================
Functional write paths         unchanged (+0.117 ns in      one mux2 stage: 0.27 to
                               rect-5 after the clock       0.34 ns at the slow corner
                               advance)                     (Liberty, 0.1 to 0.17 ns
                                                            slew, 20 fF), so about
                                                            -0.2 ns unless the advance
                                                            shrinks
Cells                          29 registers and a data      322 mux2 (addresses, data,
                               decoder per macro            enables of the six macros)
Pin connections                590 more (77 per level       none more
                               bank, 141 per state bank,
                               the byte masks tied high)
Clock                          ``A_BIST_CLK`` on the net    unchanged
                               of ``A_CLK``
Timing checks                  ``A_BIST_*`` timed from      unchanged
                               ``A_BIST_CLK``; none on
                               ``A_BIST_EN``
============================== ============================ ============================

The mux costs the write paths more than their margin, and shrinking the
clock advance to pay for it takes the same time from the SRAM read, the
binding path (section 15.5). The test inputs are chosen. Their 590
connections are all short, since each macro's test registers and data
decoder stand at its pins, and only 17 signals a macro (run, select, read, write, eight address
bits, three background bits, the complement and the forced compare) cross
the block from the controller, and one fail bit returns.

17.3 Controller and compare
---------------------------

The controller (``chn_mbist``) steps backgrounds, elements and addresses
and drives the same access to all six wrappers. It holds the result
registers and the first failing compare, and it takes about 113 registers,
56 of them the pipeline that lines the address, background and element up
with the compare. The timing-driven placement places it; it reaches the
register file and the wrappers only.

Each wrapper registers the access next to its macro, decodes the test data
from the background index, the complement flag and address bit 0, and
compares the read data register with the expected word in the next cycle.
The compare is an XOR of up to 64 bits and an OR tree of six levels into one
fail register, so a wrapper sends one bit to the controller. The read data
register stays as it is, at the macro's pins, and captures on a test read
too. A forced compare (``MBFORCE``) complements the expected word of the one
read that it names, in the wrapper, so the bench reaches every fail flag and
every field of ``MBFAIL`` without a faulty macro. With ``ELEMENT`` = 7 it
forces all five reads of one address, so the test fails more than once and
the bench sees ``MBFAIL`` keep the first failure; a single forced read left
a first-fail register that took the last failure undetected by the bench.

17.4 Test clock and select
--------------------------

``A_BIST_CLK`` is tied to the clock of ``A_CLK`` in the RTL. The tree stage
advances each SRAM's ``A_CLK`` by one level (section 12.3) and then moves
``A_BIST_CLK`` onto the net of ``A_CLK``, wherever the tree builder had put
it, so both pins see the same clock and the Liberty's timing of ``A_DOUT``
from ``A_CLK`` holds in test too. Where that net would pass the fanout limit
of 8, both pins go to the net of a sibling buffer of the same level with
room for them, or else to a copy of their net's buffer on the same driving
net (design review, finding M1). ``make clock-tree`` reads both pins of each
macro and fails where they differ by more than 5 ps.

``A_BIST_EN`` has no timing check. It comes from a register in each wrapper,
reset by ``rst_n``, that rises in a cycle with no access on either side, one
idle cycle before the first test access, and falls one idle cycle after the
last. Since both clock pins share one net, the switch inside the macro
passes no short pulse. An assertion in each wrapper holds that no functional
access comes while the select is high and that the select changes only with
both sides idle. A core reset in mid-test lowers the select at once; the
macro's contents are then undefined (interface section 7.5).

17.5 Clock gating and scan
--------------------------

Every new register sits behind a clock gate that opens only while the test
runs (or during reset, for the registers that load a reset value), so the
gated share of section 13 stays above 90%. In test mode the new registers
are swapped for scan flops and stitched into the four chains like the
others, which stay within one bit of each other in length. The read data
registers' clock gate keeps its scan enable.

17.6 Power during the test
--------------------------

During the test every macro is accessed in every cycle, where the stream
at full load reads or writes each level bank in about one cycle in four and
each state bank less often. The test power is taken from a gate-level run
of the memory test on the routed netlist (``make bist-test-power``, bench
``bist/power_tb.sv``), over a window of 17,536 cycles inside the test, at
the typical corner. The static IR drop is analysed with that activity too,
against the 3% limit. A first run on a trial layout gave 46.55 mW, 34.42 mW
of it in the six macros (73.9%), and 0.164% of drop at the slow corner; the
figures of the release are those of its run record. The macros' Liberty
is typical-only for their internal power, so the SRAM share is an estimate.

17.7 Floorplan
--------------

The outline is 2.0's, 1572.00 x 1047.06 um, fixed in the settings rather than
derived from the netlist, which is 33,238 um2 larger after synthesis. The
starting utilization rises from 70.1% to 72.4%; ``make bist-check-floorplan``
holds it under 75% and the die to 2.0's. The pins are copied from 2.0's
final DEF; its header, die and PINS section are committed in
``bist/pins_2.0.def`` (generated by ``make bist-pins``), so that 2.2's flow
through placement needs no routed 2.0 layout, and ``make bist-pins-same``
holds the file to 2.0's DEF. The macros stand where they stood in 2.0,
except that the level banks' channel widens from 120 um to 140 um, and six
rows stay open below state bank 0 instead of four.

The read data registers of level banks 0 and 2 stood 150 to 300 um from
their pins in 2.0 (mean 158 um, 58 um in 1.5), because the timing-driven
placement drew them towards the lanes that they feed through a full level
channel, and the repair then put inverter pairs on their inputs. In 2.0 the
channel's rows between the halos (x 708.48 to 1561.92 um, y 136.34 to
236.34 um) held cells to 76.9% of their area after global placement, 81.8%
after detailed placement and 86.3% in the final DEF. The macro's read access leaves no room for that wire, while
the register's own output has the whole cycle. After global placement the
buffers and inverter pairs on the read nets are removed, each read data
register joins a region 30 um deep in front of its macro's pins, as wide as
the macro, and the timing-driven placement runs again from the present
places, so that the logic that the registers feed follows them
(``flow/bist_global_place.tcl``). The state banks' test registers, data
decoders and compares join the same regions: placed freely, state bank 0's
landed on both sides of state bank 1, and their nets ran round it. The
level banks' test logic is left to the placer in their open channel, since
holding it at the pins overflowed global routing at their pin edges. The
regions go before the clock tree, as in section 15.2. ``make bist-capture``
holds the mean distance of the 256 read data registers from their pins
within 55 um (1.5: 49.8 um, measured by the same script) and fails on 2.0's
layout (77.5 um).

The register skew of 0.237 ns in 2.0 came from one branch: the tree's
east subtree, rooted 663 um east of the root buffer, fed 23 scheduler
registers in the level channel's middle through three more stages back
west. 2.2's first tree, built with 2.0's aim of 0.15 ns, had a branch of the
same kind: from the root at (679, 495) um north to (790, 699) um and back
to (725, 536) um, four more stages to the scheduler's write-back registers,
and 0.315 ns of skew after extraction (run bist-6). The tree builder
balances its branches to its aim by its own estimate before routing, and
the detours that it takes round the macros come out slower once routed.
Telling it not to skew on purpose changed nothing (trial bist-6a). With an
aim of 0.10 ns the detours are shorter and the skew after extraction is
0.236 ns (run bist-10), within the 0.25 ns of section 7.5; that is what
limits it. The tighter aim deepens the APB clock's tree too, and its
insertion rose over the 1.10 ns of section 7.5 (1.131 ns, run bist-8), so
the APB clock mux is taken at twice the drive once both trees stand
(1.029 ns, run bist-10).

17.8 Checks and sign-off
------------------------

``signoff/bude_chn_bist.toml`` has the locked limits, 2.0's modes and goals
(the die area of at most 1,645,979 um2 included) and a ``[frozen]`` table
that keeps the ports, pins, pin order and outline of 2.0's final DEF. The
project's own checks are those of 2.0 with 2.2's layout, and in addition:

* ``make bist-faults``: the memory test against a fault model of the two
  macro types (stuck-at, transition, inversion coupling within a word and
  between words, state coupling, two addresses on one word), each fault in
  each of the six macros, found with the right macro, address, background
  and element; ``make bist-faults-bad`` fails on a case that expects another
  address.
* ``make bist-capture`` and ``make bist-pins-same`` (above), each with its
  bad input.
* ``make clock-tree`` with both clock pins of each SRAM.

The 2.1 fill step then runs on 2.2's GDS with its keep-out check and its
timing with fill, and ``signoff/bude_chn_bist_fill.toml`` signs the filled
GDS off with the density deck and the kit's extra rules. Its TopMetal2
density rule stays open for the reason of section 16.6.

18. Release 2.3: block finish after a disable
=============================================

Release 2.3 is release 2.2 with the scheduler corrected so that a disable
finishes every block whose processing has started by the disabling write,
as interface sections 2.3 and 4.2 give. The RTL change is a patch in
``drain/``, applied to a copy of the 2.2 sources, and the layout is an ECO
on 2.2's routed database (``drain.mk``), so that 2.2's outline, pins, clock
tree and placement stand, but for the new cells and the cells that give way
to them. Laid out afresh, the patched netlist missed the full-load power
and register skew that 2.2's layout meets.

18.1 Block start
----------------

The block count for the read sequencer is made after the ring write of a
block's 128th pair, and the block's first job issues five cycles or more
after the handshake of its 256th sample (five in every case measured). A block whose first job has issued
is marked active and is finished after a disable. In 2.3 the input flags the
256th sample of each block in the cycle after its handshake. The count of
accepted samples is the written pairs and the skid buffer's fill, so the
flag takes one register (``block_last``) and no counter, and it does not
depend on ``s_axis_tvalid``.

If the flag comes while the engine is in ``ST_RUN``, was enabled in the
cycle before and holds no block (none active, the read sequencer at a block
start, no complete block waiting and the read-ahead buffer empty), the
block is owed. The engine leaves ``ST_RUN`` only when it is disabled, was
disabled in the cycle before and owes no block, so the engine stays in
``ST_RUN`` through cycle D+2 after a disabling write in cycle D. An owed block is therefore
read and issued in ``ST_RUN``, and the engine drains once its first job has
made it active. ``s_axis_tready`` still falls as interface section 3.1
gives, since the input runs only while the block is enabled. A block that
completes while an earlier one is still in the engine is finished only if
its first job has issued by cycle D+2 (D+1 in 2.2), and discarded whole
otherwise. The issue in ``ST_RUN``,
and so the rate, is unchanged.

18.2 ECO
--------

The patch is in ``drain/``, the release's own folder, as each release's
patches are; ``eco/`` holds release 1.1's. The patched netlist has three new
registers (``block_last``, ``blk_owed``, ``enable_q``) and a new next state
of ``state``. The new registers are ungated scan flops on leaf nets of the
tree, one in each of three chains, which are then 2,092 registers long each.
They are new cells rather than spare flops, whose groups are kept for
changes of metal and via masks alone; a spare flop's clock comes from its
group's gate, which this change would have to open for good. The new registers are
placed with their cones from the patched netlist (``flow/eco_cones.py``).
The state register keeps 2.2's cone, and ``flow/drain_hold.py`` puts the
hold in front of its data pins: with hold = (``state`` = ``ST_RUN``) and
(``enable_q`` or ``blk_owed``), bit 0 takes its old value or hold and bit 1
its old value and not hold. Sign-off's equivalence check compares the
result with the patched netlist.

2.2's free sites are gaps of one or two sites between cells, too narrow for
a register, so the logic cells within 12 um of a new cell may give way and
their nets are routed again. The new registers' clocks join leaf nets of
the tree, since the nets above the leaves also carry the SRAMs' advanced
clocks. The ECO's repair stage sizes and buffers only the new cells. It
needs the sites of the fill, which the finish stage puts back. While the
ECO routes, 2.2's keep-outs over the spare pins stand but for those beside
the tie routes, which were laid after the keep-outs came off.

18.3 Checks and sign-off
------------------------

``signoff/bude_chn_drain.toml`` has the locked limits, 2.2's modes and goals
and a ``[frozen]`` table that keeps the ports, pins, pin order and outline of
2.2's final DEF. The project's own checks are those of 2.2 on the ECO's
layout, but the floorplan check, which is 2.2's. The spare check's pin
access misses on the ECO's layout and is listed in ``tb/pending``. The
testbench adds ``test=disable``, which sweeps the disabling write cycle by
cycle across the 256th sample of a block on an idle engine, for the full
tree, pass-through and pruned trees. It then disables near the end of a
block queued behind another, which may be finished or discarded whole, and
after the last leaf sample of the block before, which must be finished. It
runs at eight lanes in sign-off and at six and ten lanes in ``make
drain-lanes``. ``make drain-disable-bad`` shows it failing on the 2.2 RTL,
and ``make drain-bad-finish`` on RTL that discards a queued block at every
disable.
