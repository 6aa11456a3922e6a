# -----------------------------------------------------------------------------
# bude_chn.common.toml  Ports, macros and crossings of every release
# -----------------------------------------------------------------------------

# The timing modes are each release's own: signoff/bude_chn.modes.toml for
# releases 1.0 to 1.2 at 137.5 MHz, and the grade's configuration for 1.3

# Capture clock, at the shift clock's rate and uncertainty
[[timing.clock]]
name           = "clk"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Stream and register ports in the test modes, at their functional budgets
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Scan ports, a quarter of the functional period in every mode
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 1.8]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "shift", "capture"]
output_ns = [0.0, 1.8]
load_ff   = 10

# Clock, reset and test pins: drivers only
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_4"

# Kit macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan added in the layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from the APB tree to the core tree"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[31]"]
reason = "word addresses ignore bits 1:0, and no register has a bit 31 to write"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_regs.ack"]
reason = "four-phase request and acknowledge levels of the APB handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_write", "u_apb.hold_addr", "u_apb.hold_wdata"]
reason = "held while the request is raised, captured once when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rsp_rdata", "u_regs.rsp_err"]
reason = "held while the acknowledge is raised, sampled only while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "outside reset pins, released through reset synchronizers"
