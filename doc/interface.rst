.. -----------------------------------------------------------------------------
.. interface.rst  Bude-CHN ports, registers and behaviour
.. -----------------------------------------------------------------------------

====================================
Bude-CHN interface specification
====================================

Bude-CHN is a nonuniform tree channelizer. It accepts one complex baseband
stream on an AXI4-Stream slave port, splits it into subbands of unequal width
with a binary tree of half-band filters, and sends every subband sample out on
an AXI4-Stream master port with a 6-bit subband tag. The tree is configured
through an APB slave. This document states what is seen at the ports and in the
registers. The arithmetic and the internal structure are given in the plan
(Bude-CHN design plan).

1. Ports
========

The ports are listed in the table below. All inputs other than the clocks and
resets are sampled on the rising edge of their clock.

==================== ====== ===== ======= =====================================
Port                 Dir    Width Clock   Description
==================== ====== ===== ======= =====================================
``clk``              in     1     --      Core clock, 137.5 MHz
``rst_n``            in     1     --      Core reset, active low, asynchronous
``pclk``             in     1     --      APB clock, 50 MHz, asynchronous to clk
``presetn``          in     1     --      APB reset, active low, asynchronous
``s_axis_tvalid``    in     1     clk     Input sample valid
``s_axis_tready``    out    1     clk     Input sample accepted
``s_axis_tdata``     in     32    clk     Input sample, Q in 31:16, I in 15:0
``m_axis_tvalid``    out    1     clk     Output sample valid
``m_axis_tready``    in     1     clk     Output sample accepted
``m_axis_tdata``     out    32    clk     Output sample, Q in 31:16, I in 15:0
``m_axis_tuser``     out    6     clk     Subband tag (tree position 1 to 63)
``m_axis_tlast``     out    1     clk     Last output sample of a block
``apb_psel``         in     1     pclk    APB select
``apb_penable``      in     1     pclk    APB enable (access phase)
``apb_pwrite``       in     1     pclk    APB write
``apb_paddr``        in     8     pclk    APB byte address
``apb_pwdata``       in     32    pclk    APB write data
``apb_prdata``       out    32    pclk    APB read data
``apb_pready``       out    1     pclk    APB ready
``apb_pslverr``      out    1     pclk    APB error
``test_mode``        in     1     --      Test mode, static
``scan_en``          in     1     clk     Scan shift enable
``scan_in``          in     4     clk     Scan chain inputs
``scan_out``         out    4     clk     Scan chain outputs
==================== ====== ===== ======= =====================================

I and Q are 16-bit two's complement. ``m_axis_tdata`` uses the same layout as
``s_axis_tdata``. The scan ports are inactive in functional mode. ``scan_out``
is held low until the scan chains are stitched in the layout.

2. Function
===========

2.1 Tree and tags
-----------------

The tree has 63 positions, numbered as a heap. Position 1 is the input stream.
A split at position p sends its low branch to position 2p and its high branch
to position 2p+1. Positions 1 to 31 are nodes, at level floor(log2 p) from 0 to
4. Position 1 splits when bit 0 of ``MASK`` is set. Position p from 2 to 31
splits when bit p-1 of ``MASK`` is set and its parent p/2 splits. A position
that is reached and does not split is a leaf. Positions 32 to 63 are leaves
whenever they are reached. Mask bits below a node that does not split are
ignored. The tag of a leaf sample in ``m_axis_tuser`` is the leaf's position.

With bit 0 of ``MASK`` clear, every input sample is passed out unchanged as a
leaf sample with tag 1.

2.2 Filter arithmetic
---------------------

A split node at level L filters its input stream x with coefficient set L and
decimates by two. For output m, with x[n] the node's n-th input sample, the
six pre-added operands, the filter sum and the centre term are

.. code-block:: text

   a(k)  = x[2m-2k] + x[2m-22+2k]          k = 0 to 5, 17 bits
   A     = c(L,0) a(0) + ... + c(L,5) a(5)  36 bits, exact
   C     = x[2m-11] * 2^14                  exact halving
   low   = sat16(rne(A + C))                sample m of position 2p
   high  = sat16(rne(A - C))                sample m of position 2p+1

where rne() divides by 2^15 and rounds half to even, and sat16() limits the
result to -32768 to 32767. I and Q are filtered separately with the same
coefficients. Each node keeps the last 22 samples of its input across blocks.
Every node's history is zero when the block is enabled, so samples with a
negative index read as zero in the first block after enable.

2.3 Blocks
----------

The input is processed in blocks of 256 samples, counted from the first sample
accepted after enable. A node at level L receives 256/2^L samples of each block
and gives 128/2^L samples to each child. Every block gives exactly 256 leaf
samples, whatever the mask. Processing of a block starts in the cycle in which
its 256th sample is accepted or, if leaf samples of the block before it are
still to be sent then, no later than the cycle in which the last of them is
accepted on ``m_axis``.

2.4 Output order
----------------

Within one subband, samples leave in time order. All leaf samples of a block
leave before any leaf sample of the next block. ``m_axis_tlast`` is high on the
256th leaf sample of each block and low on all others.

Across subbands within a block the order is free for a checker. The block
produces it as follows. Split nodes run in pre-order (1, 2, 4, 8, 16, 17, 9,
18, 19, 5, ...). Each node gives its outputs in index order, and for each
output index the sample of the low child comes before the sample of the high
child. Only the samples of leaf children appear on ``m_axis``. In pass-through
(``MASK`` bit 0 clear) the order is the input order.

2.5 Throughput
--------------

With any mask, the block sustains one input sample every four ``clk`` cycles
(34.4 MS/s) when ``m_axis_tready`` is held high. The testbench run
``test=throughput`` measures the rate with the full tree over at least eight
blocks in steady state and prints it as ``FIGURE cycles_per_sample``. The
specification's limit is 4.0.

3. Streams
==========

3.1 Input stream
----------------

``s_axis_tready`` is high only while the block is enabled (``STATUS.BUSY`` set
and ``CTRL.ENABLE`` set) or in the first cycle after a disabling write, and
only while its input buffer has room. It is low during and
after a core reset until the block is enabled. After a disabling write
performed in ``clk`` cycle D, it can still be high in cycle D+1, and it is low
from cycle D+2. A sample accepted in cycle D+1 is discarded with the other
input samples (section 4.2). A sample is accepted in each cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. The input holds one
block and 96 samples of the next, plus an 8-sample buffer. When these are full,
``s_axis_tready`` goes low, so back-pressure on ``m_axis`` reaches ``s_axis``
and no sample is lost, repeated or overwritten. ``s_axis_tready`` does not
depend combinationally on ``s_axis_tvalid``.

3.2 Output stream
-----------------

``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` come
from registers. Once ``m_axis_tvalid`` is high it stays high, with the other
outputs stable, until ``m_axis_tready`` is high. The output buffer holds 32
leaf samples. Results that it cannot hold are not computed until it has room,
so a stalled output never loses a sample. ``m_axis_tvalid`` is low during and
after a core reset until a leaf sample is ready.

4. Registers
============

The register file is reached through the APB slave. Addresses are byte
addresses of 32-bit words, and ``apb_paddr`` bits 1:0 are ignored. Reserved bits
read as zero and are ignored on write. The registers are listed in the table
below.

========= ============ ====== ========== ==========================================
Address   Name         Access Reset      Description
========= ============ ====== ========== ==========================================
0x00      ``CTRL``     RW     0x00000000 Bit 0 ``ENABLE``
0x04      ``STATUS``   RO     0x00000000 Bit 0 ``BUSY``, bit 1 ``HOLD``
0x08      ``MASK``     RW     0x00000000 Bits 30:0 split mask, bit p-1 for node p
0x0C      ``SAT``      W1C    0x00000000 Bits 30:0 clip status, bit p-1 for node p
0x10      ``MBCTRL``   WO     --         Bit 0 ``START``: memory self-test (section 7)
0x14      ``MBSTATUS`` RO     0x00000000 Memory self-test state and result (section 7)
0x18      ``MBFORCE``  RW     0x00000000 Forced miscompare (section 7)
0x1C      ``MBFAIL``   RO     0x00000000 First failing compare (section 7)
0x40+     ``COEF``     RW     0x00000000 Bits 15:0 coefficient c(L,k), Q1.15
========= ============ ====== ========== ==========================================

Access RW is read and write, RO is read only, WO is write only (a read returns
zero), and W1C is read and write one to clear. The four memory self-test
registers at 0x10 to 0x1C were added in release 2.2; in earlier releases these
addresses are undefined.

Coefficient c(L,k) for level L from 0 to 4 and tap k from 0 to 5 lies at
address 0x40 + 0x20 L + 4 k. Tap k multiplies the operand pair at distance 2k
from the newest sample, so c(L,5) is the tap next to the centre. A read of a
coefficient returns it in bits 15:0 with bits 31:16 zero.

4.1 Access outcomes
-------------------

Every access ends with ``apb_pready`` high for one ``pclk`` cycle. The outcome of
each access is given in the table below, where *busy* is ``STATUS.BUSY``.

======================================= =========== ===========================
Access                                  Outcome     ``apb_pslverr``
======================================= =========== ===========================
Read of a defined register              data        0
Read of an undefined address            zero        1
Write of ``CTRL`` with ENABLE = 1,
while ENABLE = 1                        no change   0
Write of ``CTRL`` with ENABLE = 1,
while ENABLE = 0 and busy = 0           enable      0
Write of ``CTRL`` with ENABLE = 1,
while ENABLE = 0 and busy = 1           refused     1
Write of ``CTRL`` with ENABLE = 0       disable     0
Write of ``MASK`` or ``COEF``,
while ENABLE = 0 and busy = 0           written     0
Write of ``MASK`` or ``COEF``,
while ENABLE = 1 or busy = 1            refused     1
Write of ``SAT``, outside core reset    clear ones  0
Write of ``CTRL`` with ENABLE = 1,
while the memory test runs              refused     1
Write of ``MBCTRL`` with START = 1,
while ENABLE = 0, busy = 0 and the
memory test does not run                start test  0
Write of ``MBCTRL`` with START = 1,
while ENABLE = 1, busy = 1 or the
memory test runs                        refused     1
Write of ``MBCTRL`` with START = 0      no change   0
Write of ``MBFORCE``, while the memory
test does not run                       written     0
Write of ``MBFORCE``, while the memory
test runs                               refused     1
Write of ``MBSTATUS`` or ``MBFAIL``     ignored     1
Write of ``STATUS`` or an undefined
address                                 ignored     1
Any access while the core is in reset   ignored     1
======================================= =========== ===========================

A refused or ignored write changes no register. Reads return zero whenever
``apb_pslverr`` is high.

4.2 Enable and disable
----------------------

A write that enables the block sets ``CTRL.ENABLE`` and ``STATUS.BUSY``
together. It clears every node's history, restarts the input block count at
the next accepted sample, and raises ``s_axis_tready``.

A write that disables the block, performed in ``clk`` cycle D, clears
``CTRL.ENABLE`` from cycle D+1, and ``s_axis_tready`` falls as section 3.1
gives. Every block whose processing has started by cycle D is finished, and
its leaf samples are all sent on ``m_axis``. A block that completes while
the block before it is still being processed or sent is, if cycle D comes
before the cycle in which the last leaf sample of the block before it is
accepted, either finished in the same way or discarded whole, and which of
the two is free. Every other input sample is discarded, including a complete
block whose processing has not started. ``STATUS.BUSY`` clears within 16
``clk`` cycles after the last leaf sample of the finished blocks has been
accepted on ``m_axis``, or after cycle D when no block's processing had
started by then. Enabling again while ``STATUS.BUSY`` is set is refused, so
software waits for ``STATUS.BUSY`` to clear.

The mask and coefficients are read by the processing only while the block is
busy, and cannot change then.

4.3 APB timing
--------------

The slave inserts wait states. An access completes within eight ``pclk``
cycles (160 ns) after its access phase begins, depending on the phase of
``clk``. In test mode the APB logic runs on ``clk`` and an access completes
within 11 ``clk`` cycles after its access phase begins. ``apb_pready`` is high
only in the cycle in which an access ends. ``apb_prdata`` and ``apb_pslverr``
are valid in the cycle in which ``apb_pready`` is high and zero otherwise.
Back-to-back accesses are allowed.

4.4 Saturation status
---------------------

``SAT`` records which nodes have clipped a result since it was last cleared.
``SAT`` was added in release 1.1. Bit p-1 belongs to node p, from 1 to 31, as in
``MASK``. A node clips when the rounded value of any of its results lies outside
-32768 to 32767 before saturation. The results of node p are the I and Q
samples of its low and high branches, whether the branch is a leaf or is
written back for the next level. Pass-through (``MASK`` bit 0 clear) never
clips.

A bit stays set until software clears it or a core reset clears all bits.
Every clip of a block is recorded by the cycle in which the last leaf sample of
that block is accepted on ``m_axis``, so a read that begins after that cycle
shows every node that clipped in the block. The read can also show clips of
the next block, whose first node may already be running.

A write of ``SAT`` clears each bit that is written as 1 and leaves each bit that
is written as 0. Outside a core reset it is accepted at any time, whether the
block is enabled or busy or not, and ends with ``apb_pslverr`` low. When a clip
sets a bit in the same ``clk`` cycle in which a write clears it, the bit stays
set. Enabling or disabling the block does not change ``SAT``, and neither does
a read.

A read returns ``SAT`` as it stood in one ``clk`` cycle between the start of
its access phase and ``apb_pready``. While nodes are clipping, a read therefore
returns a value that contains every clip recorded before the access phase
began and no bit that was clear when ``apb_pready`` rose. ``SAT`` holds one bit
for each node, not a count. A node that clips again after a read, while its
bit is still set, is merged into that bit, and a write of the value read then
clears it too.

4.5 Hold status
---------------

``STATUS`` bit 1, ``HOLD``, tells software that the digitizer was held off since
the block was last enabled. ``HOLD`` was added in release 1.5; in earlier
releases bit 1 of ``STATUS`` is reserved and reads as zero. It is read only: a
write of ``STATUS`` is ignored and ends with ``apb_pslverr`` high, as in
section 4.1.

In the text below, cycle W is the ``clk`` cycle in which the core performs the
enabling write, the write of ``CTRL`` with ENABLE = 1 while ENABLE = 0 and busy
= 0 (section 4.1). ``CTRL.ENABLE`` and ``STATUS.BUSY`` are set from cycle W+1.
``s_axis_tready`` is low in cycles W+1 and W+2 and high in cycle W+3, when the
input buffer, emptied by the enabling write, has room.

``HOLD`` is set by a *hold cycle*: a ``clk`` cycle in which all of the
following are true:

- ``CTRL.ENABLE`` is set;
- ``s_axis_tready`` has been high in at least one earlier cycle since the last
  enabling write, that is in a cycle from W+3 on;
- ``s_axis_tvalid`` is high;
- ``s_axis_tready`` is low.

A sample that is already waiting at the enabling write, with
``s_axis_tvalid`` high in cycles W+1 and W+2, is therefore not a hold: it is
accepted in cycle W+3 if ``s_axis_tvalid`` is still high then. The cycle in
which a disabling write is performed still has ``CTRL.ENABLE`` set and can be a
hold cycle; the cycles after it cannot, since ``CTRL.ENABLE`` is then clear.

The set is registered in two stages, so that the input ports reach a register
first. After a hold cycle t, ``HOLD`` is set from cycle t+2.

``HOLD`` stays set until the next enabling write or a core reset. The enabling
write clears it at the edge that sets ``CTRL.ENABLE``, so that ``HOLD`` is clear
from cycle W+1. ``CTRL.ENABLE`` is clear in cycle W, and in cycle W-1 too, since
the core performs two accesses at least three ``clk`` cycles apart, so no hold
cycle comes so close before an enabling write that its set would meet the
clear. A core reset clears it as it clears the other registers
(section 5.1). A disabling write, a refused write of ``CTRL``, every other
write, every read and ``presetn`` leave it unchanged.

The input buffer holds the source off for short spells even at the rated
sample rate of section 2.5, when a block's processing and the output stream
fall behind for a while, so ``HOLD`` set tells of a held-off sample, not of a
lost one. No sample is lost while ``s_axis_tvalid`` stays high.

A read of ``STATUS`` returns ``HOLD`` as it stood in one ``clk`` cycle between
the start of its access phase and ``apb_pready``, as for ``SAT`` in section 4.4.
A read whose access phase begins in cycle t+2 or later, after a hold cycle t
that follows the last enabling write and the last core reset, returns
``HOLD`` set. A read that ends before
the first hold cycle since the last enabling write returns it clear.

5. Resets
=========

Each reset is asserted asynchronously and released synchronously in its own
domain. The minimum assertion length of each reset is given in the table below.
A shorter pulse has an undefined effect.

=========== ============= ===================================================
Reset       Minimum low   What it covers
=========== ============= ===================================================
``rst_n``   80 ns         Four ``pclk`` cycles, so that the APB slave sees it
``presetn`` 80 ns         The handshake between the domains returns to idle
=========== ============= ===================================================

5.1 Core reset alone
--------------------

``rst_n`` clears the registers (``SAT`` included), the node histories, the input and output
buffers and all processing. Samples held inside the block are lost.
``s_axis_tready`` and ``m_axis_tvalid`` are low while ``rst_n`` is low and stay
low until the block is enabled again and has output. While the APB slave sees
the core reset, it answers every access in its access phase with
``apb_pready`` and ``apb_pslverr`` high and changes nothing. An access in flight
when ``rst_n`` falls ends in the same way or, if the core had already
performed it, may instead complete normally, with the data from before the
reset. The core reset is seen by the APB slave from at most three ``pclk``
edges after ``rst_n`` falls until at most three ``pclk`` edges after it rises,
and by the core until two ``clk`` edges after it rises.

5.2 APB reset alone
-------------------

``presetn`` aborts the access in flight, and ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are low while it is low. A write in flight when ``presetn``
falls either takes effect completely or not at all. The register file and the
processing are not affected, so ``SAT`` keeps its bits and goes on recording
clips, and a write of ``SAT`` in flight clears either all of its bits or none. The first access after ``presetn`` rises is
served normally.

5.3 Both resets
---------------

With both resets low, all of the above applies. The resets may be released in
either order.

6. Test mode
============

``test_mode`` is static in functional use and may change only while both
``rst_n`` and ``presetn`` are low. With ``test_mode`` high, the APB logic is
clocked by ``clk``, the reset synchronizers are bypassed, and every clock gate
is opened by ``scan_en``. With ``scan_en`` low the block works as in
functional mode, with the APB slave on ``clk``. Scan shift runs at 25 MHz on
``clk`` through four chains from ``scan_in`` to ``scan_out``.

7. Memory self-test
===================

The block tests its six SRAMs by itself when software asks it to, so that a
chip can screen a faulty bit cell in production without reaching the
memories from outside. The self-test was added in release 2.2. It runs on
``clk`` at the rated clock of the grade (6.25 ns, 160 MHz, from release 1.3
on) and is controlled through four registers on the APB slave (section 4).

7.1 Memories
------------

The macros are numbered as below. Bit m of every per-macro field belongs to
macro m.

===== ================ ======= ==========
Macro Memory           Words   Word width
===== ================ ======= ==========
0     level bank 0     256     32
1     level bank 1     256     32
2     level bank 2     256     32
3     level bank 3     256     32
4     state bank 0     256     64
5     state bank 1     256     64
===== ================ ======= ==========

7.2 Algorithm
-------------

The test is March C- over the 256 addresses a of every macro, all six macros
in parallel, one access a cycle:

.. code-block:: text

   element 0   any order    w0
   element 1   ascending    r0, w1
   element 2   ascending    r1, w0
   element 3   descending   r0, w1
   element 4   descending   r1, w0
   element 5   ascending    r0

Ascending runs from address 0 to 255, descending from 255 to 0, and element 0
runs ascending. Within one address of elements 1 to 4, the read comes in the
cycle before the write. The test runs this march once for each of seven data
backgrounds, b = 0 to 6, in that order. For bit i of a word (i from 0 to W-1,
W the word width) at address a, the background D(b, a) is

.. code-block:: text

   b = 0        0                   solid
   b = 1        i[0] xor a[0]       checkerboard
   b = 2 to 6   i[b-1]              column stripes of 2, 4, 8, 16 and 32 bits

where i[k] is bit k of the bit index and a[0] bit 0 of the address. A w0
writes D(b, a), a w1 writes its complement, and a read is compared with the
word that the last write to that address in the current background left there:
D(b, a) for r0 and its complement for r1. Every read is compared, all W bits
of the word. Seven backgrounds give every pair of bits in a word opposite
values in at least one background, in both polarities (log2 64 + 1). The 32-bit
macros run background 6 too; their bits 0 to 31 all have i[5] = 0, so it
repeats background 0 for them.

One background takes 10 x 256 = 2,560 access cycles, and the test 7 x 2,560 =
17,920. ``MBSTATUS.DONE`` is set at most 17,940 ``clk`` cycles after the
cycle in which the core performs the starting write: 112.1 us at 6.25 ns.

7.3 Registers
-------------

``MBCTRL`` (0x10, write only, reads as zero):

- bit 0 ``START``: a write with ``START`` = 1 starts the test when the block
  is disabled (``CTRL.ENABLE`` = 0 and ``STATUS.BUSY`` = 0) and no test runs.
  Otherwise it is refused and ends with ``apb_pslverr`` high (section 4.1).

``MBSTATUS`` (0x14, read only):

- bit 0 ``BUSY``: the test runs;
- bit 1 ``DONE``: the last test has ended;
- bit 2 ``FAIL``: some compare of the last test failed (the OR of bits 13:8);
- bits 13:8 ``MACRO_FAIL``: bit 8+m is set when some compare of macro m failed.

``MBFAIL`` (0x1C, read only), the first failing compare of the last test:

- bits 2:0 ``MACRO``: the macro; where several fail in the same cycle, the
  lowest number;
- bits 15:8 ``ADDR``: the address of the failing read;
- bits 18:16 ``BACKGROUND``: the background b of the failing read;
- bits 22:20 ``ELEMENT``: the march element of the failing read (1 to 5).

``MBFAIL`` is zero when ``MBSTATUS.FAIL`` is clear. It is written once, by the
first failing compare after a start, and holds until the next start or core
reset.

``MBFORCE`` (0x18, read and write), a forced miscompare for testing the
compare and the result registers:

- bits 5:0 ``MACROS``: bit m forces the compare of macro m;
- bits 15:8 ``ADDR``, bits 18:16 ``BACKGROUND``, bits 22:20 ``ELEMENT``: the
  read whose compare is forced.

A forced compare is made against the complement of the expected word, so it
fails on a fault-free memory. Only the one read of each forced macro at that
address, background and element is forced; every other compare is made
normally. With ``ELEMENT`` = 7 the five reads of that address in that
background (elements 1 to 5) are all forced, so the test fails five times and
``MBFAIL`` must keep the first of them (element 1). With ``MACROS`` = 0 (the
reset value), or ``ELEMENT`` = 0 or 6, or ``BACKGROUND`` = 7, nothing is
forced. ``MBFORCE`` does not change the data
written to the memories, only the expected word. It can be written only while
no test runs.

7.4 Start and end
-----------------

In the text below, cycle S is the ``clk`` cycle in which the core performs the
starting write. At the edge that ends cycle S, ``MBSTATUS.BUSY`` is set and
``DONE``, ``FAIL``, ``MACRO_FAIL`` and ``MBFAIL`` are cleared. The first access
comes no later than cycle S+4. When the last compare of background 6 has been
made, ``BUSY`` clears and ``DONE`` is set at the same edge, with ``FAIL``,
``MACRO_FAIL`` and ``MBFAIL`` complete. The result holds until the next start
or core reset.

A read of ``MBSTATUS`` or ``MBFAIL`` returns the register as it stood in one
``clk`` cycle between the start of its access phase and ``apb_pready``, as for
``SAT`` in section 4.4. A read whose access phase begins after ``DONE`` is set
sees the complete result.

7.5 While the test runs
-----------------------

- A write of ``CTRL`` with ENABLE = 1 is refused with ``apb_pslverr`` high,
  and a write with ENABLE = 0 changes nothing and ends with ``apb_pslverr``
  low.
- ``s_axis_tready`` stays low, so no input sample is accepted, and
  ``m_axis_tvalid`` stays low.
- Writes of ``MASK`` and ``COEF`` are written as when the block is disabled;
  the test does not read or change them. Writes of ``SAT`` clear as usual.
  Reads of every register return their values.
- A second write of ``MBCTRL`` with ``START`` = 1 is refused with
  ``apb_pslverr`` high and does not restart the test.
- A write of ``MBFORCE`` is refused with ``apb_pslverr`` high.
- ``presetn`` alone does not stop or change the test (section 5.2); the first
  access after it rises is served normally.
- ``rst_n`` stops the test at once. It clears ``MBSTATUS``, ``MBFAIL`` and
  ``MBFORCE`` with the other registers, and leaves the memories' contents
  undefined.

7.6 After the test
------------------

The memories are left full of the last background's pattern. The processing
does not depend on what they hold when the block is enabled: every node's
history is zero in the first block after enable (section 2.2), after a test as
after power-up, and the stream's output is the same as without a test.
Software enables the block in the usual way (section 4.2) once ``DONE`` is
set. The test may be run again at any time the block is disabled.

7.7 Faults found and not found
------------------------------

March C- with these backgrounds finds, in each memory array:

- a cell stuck at 0 or at 1;
- a transition fault (a cell that cannot change from 0 to 1, or from 1 to 0);
- address decoder faults: an address that reaches no word, a word reached by
  no address or by two addresses, an address that reaches two words;
- coupling faults between cells of different words (inversion, idempotent and
  state coupling), whatever the order of the two addresses;
- the same coupling faults between two bits of one word, through the data
  backgrounds.

It does not find:

- data retention faults: no read follows a pause;
- stuck-open faults and faults that need two reads in a row (deceptive
  read-destructive faults), since no element reads a cell twice before writing
  it;
- neighbourhood pattern-sensitive faults, beyond the pairs above;
- faults that show only at a clock other than the grade's, or at another
  voltage or temperature than the chip applies during the test;
- faults in the macros' functional input side (``A_ADDR``, ``A_DIN``,
  ``A_BM``, ``A_MEN``, ``A_WEN``, ``A_REN`` and the switch between the
  functional and test inputs inside the macro), since the test reaches the
  array through the test inputs; the byte masks, which the block holds at all
  ones, are not tested.

The logic round the memories is tested by scan (section 6). In test mode the
memory self-test's registers are in the scan chains like every other register,
and the memories' contents are undefined after scan.
