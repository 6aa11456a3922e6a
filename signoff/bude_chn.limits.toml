# Bude-CHN tree channelizer: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"
cells = 60000                          # ceiling: twice the planned 30,000

[limits]
ir_drop_pct = 3.0                      # static drop per rail

[routing]
top_layer        = "TopMetal1"         # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.27                  # 137.5 MHz core
uncertainty_ns = [0.05, 0.218]         # hold 50 ps, setup 3% of period

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0                  # 50 MHz APB, asynchronous to clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0                  # 25 MHz scan shift on the core clock pin
uncertainty_ns = [0.05, 1.2]

# Port budgets by interface (functional mode)
[[timing.port]]
name      = "s_axis_*"                 # input stream: digitizer across the die
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "m_axis_*"                 # output stream: subband switch abuts
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "apb_*"                    # register interface on pclk
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Throughput: sustained full tree, from the workload run
[[goal]]
figure = "bench_cycles_per_sample"
max    = 4.0

# Outline fixed at RTL freeze: the L of 2,150,592 um2 (54% starting
# utilization) in its 3:2 box of 2072.64 x 1383.48 um, counted as the box
[[goal]]
figure = "die_area_um2"
max    = 2867456.0
