# -----------------------------------------------------------------------------
# xcheck.mk  Four-state simulation of the netlist out of reset
# -----------------------------------------------------------------------------

.PHONY: xcheck xcheck-selftest

XCHECK_DIR  := $(BUILD)/xcheck

# Four threads, pinned to these cores
XCHECK_CPUS ?= 8-11
XCHECK_PIN  := taskset -c $(XCHECK_CPUS)
XCHECK_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The placed netlist with its scan chains, written from the DEF in equiv.mk,
# or another one such as XCHECK_NETLIST=build/synth/bude_chn.v
XCHECK_NETLIST ?= $(BUILD)/equiv/6_global_place.v
XCHECK_RUN     := $(XCHECK_DIR)/$(basename $(notdir $(XCHECK_NETLIST)))

# Kit models, read in place
XCHECK_MODELS := $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# $(call xcheck_sim,netlist,folder): the log and the exit status in folder
define xcheck_sim
rm -rf $(2) && mkdir -p $(2)
printf '%s\n' -nospecify +define+FUNCTIONAL $(XCHECK_MODELS) $(1) tb/xcheck_tb.sv > $(2)/files.f
{ $(XCHECK_PIN) poppy sim -f $(2)/files.f --top xcheck_tb --seed 1 --threads 4 > $(2)/sim.log 2>&1; echo $$? > $(2)/status; }
grep -h -e '^XCHECK' -e '^xcheck: ' -e '^ERROR' $(2)/sim.log || { tail -20 $(2)/sim.log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Passes on exit 0 with one pass line, no fail line and no error
xcheck: $(XCHECK_NETLIST) tb/xcheck_tb.sv
	$(call xcheck_sim,$(XCHECK_NETLIST),$(XCHECK_RUN))
	test "$$(cat $(XCHECK_RUN)/status)" = 0
	test "$$(grep -c '^XCHECK PASS' $(XCHECK_RUN)/sim.log)" = 1
	! grep -q -e '^XCHECK FAIL' -e '^ERROR' $(XCHECK_RUN)/sim.log

# The check must fail on a netlist whose enable register has no reset: its
# output s_axis_tready then stays unknown
XCHECK_FAULT := $(XCHECK_DIR)/unreset.v

xcheck-selftest: $(XCHECK_NETLIST) tb/xcheck_tb.sv tools/equiv/netlist_copy.tcl
	@mkdir -p $(XCHECK_DIR)
	tclsh tools/equiv/netlist_copy.tcl $(XCHECK_NETLIST) $(XCHECK_FAULT) tie 'u_regs.cfg_enable$$_DFFE_PP0P_' RESET_B "1'b1"
	$(call xcheck_sim,$(XCHECK_FAULT),$(XCHECK_DIR)/unreset)
	test "$$(cat $(XCHECK_DIR)/unreset/status)" != 0
	grep -q '^xcheck: s_axis_tready unknown' $(XCHECK_DIR)/unreset/sim.log
