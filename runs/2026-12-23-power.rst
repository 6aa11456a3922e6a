.. -----------------------------------------------------------------------------
.. 2026-12-23-power.rst  Power figures and gated flops of the routed block
.. -----------------------------------------------------------------------------

==================================================
Power figures and gated flops of the routed block
==================================================

The routed netlist of commit ``b311dc6`` was simulated from an unknown start
with the testbench runs ``test=workload`` (full tree at one sample every four
cycles), ``test=partial`` (mask 0x0000007F, 60% of the full tree's products)
and ``test=idle`` (enabled, no valid input), with the clock at 7.27 ns. The
activity of each run's measurement window was read into the timer with the
router's extracted parasitics (``make power``). Standard-cell power is the
total less the SRAMs. The figures are given in the table below.

======== ========= ============ ========= ========== ==============
Corner   Idle (mW) Partial (mW) Full (mW) Idle/full  Partial/full
======== ========= ============ ========= ========== ==============
typ      4.830     33.103       50.930    9.5%       65.0%
slow     3.832     27.105       41.775    9.2%       64.9%
fast     6.016     41.138       63.289    9.5%       65.0%
limit                                     18%        70%
======== ========= ============ ========= ========== ==============

The SRAMs took 7.53 mW at full load, 2.63 mW in the partial run and 0.001 mW
when idle (typical corner, from the kit's Liberty). Sign-off's own power check
on the whole workload run gave 51.01 mW of standard-cell power against the
50.93 mW of the window.

Of the 8,018 flops, 7,487 (93.4%) are clocked through one of the 147 clock
gates. The 531 ungated flops are 451 on ``clk`` and 80 on ``pclk``: the
synchronizers, the handshake, and control registers that change in most
cycles.

Each check was seen to fail once: a scratch netlist with the 24 lane gates
replaced by buffers gave 66.7% gated flops, an idle limit lowered to 1% failed
the idle ratio, an idle activity file with only the clocks toggling was
refused, and a missing activity file and a 7.28 ns clock were refused.

Glitches are not counted, because the simulation has no delays. Registers
never loaded stay unknown in the idle run and count as still, which affects
leakage alone.
