# -----------------------------------------------------------------------------
# scan.mk  Scan shift simulation of the routed netlist
# -----------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-selftest

BUILD    ?= build
PDK_ROOT ?= /opt/pdk

SCAN_DIR  := $(BUILD)/scan

# Three threads, pinned to these cores
SCAN_CPUS ?= 12-14
SCAN_PIN  := taskset -c $(SCAN_CPUS)

# The routed netlist and the chains that the stitch step recorded
SCAN_NETLIST ?= $(BUILD)/flow/bude_chn.v
SCAN_CHAINS  ?= $(BUILD)/flow/scan_chains.txt
SCAN_LENGTHS := $(SCAN_DIR)/chain_lengths.txt
SCAN_SCRIPT  := tools/scan/scan_chains.tcl
SCAN_BENCH   := tb/scan_shift_tb.sv

# Kit models, read in place
SCAN_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# -----------------------------------------------------------------------------
# Chain record
# -----------------------------------------------------------------------------

# Each chain is traced in the netlist from scan_in to scan_out, and its end is
# checked against the synchronizer first stages, before the lengths are written
$(SCAN_LENGTHS): $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_SCRIPT)
	@mkdir -p $(@D)
	rm -f $@
	tclsh $(SCAN_SCRIPT) check $(SCAN_CHAINS) $(SCAN_NETLIST) $@ > $(SCAN_DIR)/chains.log 2>&1 || { cat $(SCAN_DIR)/chains.log; exit 1; }
	cat $(SCAN_DIR)/chains.log

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# The netlist runs with zero delay. The four-state simulator was seen to
# shift through the clock trees and gates without losing a bit, so flop
# outputs get no added delay. A race there could only shorten a chain, which
# the exact length check catches.

# $(call scan_sim,netlist,folder): the log and the exit status in folder
define scan_sim
rm -rf $(2) && mkdir -p $(2)
printf '%s\n' -nospecify +define+FUNCTIONAL $(SCAN_MODELS) $(1) $(SCAN_BENCH) > $(2)/files.f
{ $(SCAN_PIN) poppy sim -f $(2)/files.f --top scan_shift_tb --seed 1 --threads 3 +scan_lengths=$(SCAN_LENGTHS) > $(2)/sim.log 2>&1; echo $$? > $(2)/status; }
grep -h -e '^SCAN' -e '^ERROR' -e '^FATAL' $(2)/sim.log || { tail -20 $(2)/sim.log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Passes on exit 0 with a pass line for each of the four chains, the final
# pass line, and no fail or error line
scan-shift: $(SCAN_LENGTHS) $(SCAN_BENCH)
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/routed)
	test "$$(cat $(SCAN_DIR)/routed/status)" = 0
	test "$$(grep -c '^SCAN chain [0-3] PASS' $(SCAN_DIR)/routed/sim.log)" = 4
	test "$$(grep -c '^SCAN PASS' $(SCAN_DIR)/routed/sim.log)" = 1
	! grep -q -i -e '^SCAN.*FAIL' -e '^ERROR' -e '^FATAL' $(SCAN_DIR)/routed/sim.log

# The check must fail on a copy of the netlist with the lockup latch of chain 0
# held closed, one register of chain 1 fed a constant, and one register of
# chain 3 left out of the shift. Chain 2 stays whole and must still pass, and
# chain 3 must be found one register short.
SCAN_FAULT := $(SCAN_DIR)/faulty/bude_chn_faulty.v

# The chain record check must also fail when chain 0 is recorded as ending on
# a synchronizer's first stage
SCAN_FAULT_CHAINS := $(SCAN_DIR)/faulty/scan_chains_faulty.txt

scan-shift-selftest: $(SCAN_LENGTHS) $(SCAN_BENCH)
	@mkdir -p $(dir $(SCAN_FAULT))
	first_stage=$$(grep -o -m 1 '\\[^ ]*\.stage1\$$[^ ]*' $(SCAN_NETLIST) | cut -c 2-) && test -n "$$first_stage" && \
	awk -v stage="{$$first_stage}" '$$2 == 0 { $$NF = stage } { print }' $(SCAN_CHAINS) > $(SCAN_FAULT_CHAINS)
	! tclsh $(SCAN_SCRIPT) check $(SCAN_FAULT_CHAINS) $(SCAN_NETLIST) $(SCAN_DIR)/faulty/lengths.txt > $(SCAN_DIR)/faulty/chains.log 2>&1
	grep '^scan_chains: chain 0 ends on the synchronizer stage' $(SCAN_DIR)/faulty/chains.log

	tclsh $(SCAN_SCRIPT) fault $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_FAULT) shut 0 0 tie 1 1000 skip 3 1500
	$(call scan_sim,$(SCAN_FAULT),$(SCAN_DIR)/faulty_run)
	test "$$(cat $(SCAN_DIR)/faulty_run/status)" != 0
	grep -q '^SCAN chain 0 FAIL' $(SCAN_DIR)/faulty_run/sim.log
	grep -q '^SCAN chain 1 FAIL' $(SCAN_DIR)/faulty_run/sim.log
	grep -q '^SCAN chain 2 PASS' $(SCAN_DIR)/faulty_run/sim.log
	grep -q "^SCAN chain 3 FAIL.* fewest wrong, 0, after $$(( $$(awk '$$1 == 3 { print $$2 }' $(SCAN_LENGTHS)) - 1 )) shifts" $(SCAN_DIR)/faulty_run/sim.log
	grep -q '^SCAN FAIL: 3 of 4' $(SCAN_DIR)/faulty_run/sim.log
