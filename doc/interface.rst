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
samples, whatever the mask. Processing of a block starts when its 256th sample
has been accepted.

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

With the full tree, the block sustains one input sample every four ``clk``
cycles (34.4 MS/s) when ``m_axis_tready`` is held high. The testbench run
``test=throughput`` measures the rate over at least eight blocks in steady
state and prints it as ``FIGURE cycles_per_sample``. The specification's limit
is 4.0.

3. Streams
==========

3.1 Input stream
----------------

``s_axis_tready`` is high only while the block is enabled (``STATUS.BUSY`` set
and ``CTRL.ENABLE`` set) and its input buffer has room. It is low during and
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
0x40+     ``COEF``     RW     0x00000000 Bits 15:0 coefficient c(L,k), Q1.15
========= ============ ====== ========== ==========================================

Access RW is read and write, RO is read only, and W1C is read and write one to
clear.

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

A write that disables the block clears ``CTRL.ENABLE`` at once and lowers
``s_axis_tready`` in the next cycle. The block whose processing has started, if
any, is finished, and its leaf samples are all sent on ``m_axis``. Every other
input sample is discarded, including a complete block whose processing has not
started. ``STATUS.BUSY`` clears once the last leaf sample of the finished block
has been accepted on ``m_axis``, or within 16 ``clk`` cycles when no block was
in flight. Enabling again while ``STATUS.BUSY`` is set is refused, so software
waits for ``STATUS.BUSY`` to clear.

The mask and coefficients are read by the processing only while the block is
busy, and cannot change then.

4.3 APB timing
--------------

The slave inserts wait states. An access completes within eight ``pclk``
cycles (160 ns) after its access phase begins, depending on the phase of
``clk``. In test mode the APB logic runs on ``clk`` and an access completes
within the same 160 ns.
``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in which
``apb_pready`` is high and zero otherwise. Back-to-back accesses are allowed.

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
when ``rst_n`` falls ends in the same way, unless the core had already
performed it. It then completes normally, with the data from before the
reset. The core reset is seen by the APB
slave from at most three ``pclk`` edges after ``rst_n`` falls until three
``pclk`` edges after it rises, and by the core until two ``clk`` edges after it
rises.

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
is opened by ``scan_en``. Scan shift runs at 25 MHz on ``clk`` through four
chains from ``scan_in`` to ``scan_out``.
