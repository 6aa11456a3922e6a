# -----------------------------------------------------------------------------
# power.mk  Gate-level activity runs and power checks
# -----------------------------------------------------------------------------

TOP      ?= bude_chn
BUILD    ?= build
FLOW_DIR ?= $(BUILD)/flow
PDK_ROOT ?= /opt/pdk

POWER_DIR     := $(BUILD)/power
POWER_NETLIST := $(FLOW_DIR)/$(TOP).v
POWER_SPEF    ?= $(FLOW_DIR)/10_eco.spef
POWER_LAYOUT  ?= $(FLOW_DIR)/11_finish.def
POWER_SDC     := constraints/$(TOP)_func.sdc
POWER_TESTS   := idle partial workload

# Four threads, pinned apart from the layout's cores
POWER_CPUS    ?= 8-11
POWER_THREADS := 4
POWER_PIN     := taskset -c $(POWER_CPUS)

# Signed-off core period
POWER_PERIOD  := 7.27

POWER_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS  := $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# -----------------------------------------------------------------------------
# Simulator and analysis commands
# -----------------------------------------------------------------------------

# The kit's cell models set a 10 ps precision that would round the bench's
# half period of 3.635 ns to 3.64 ns, so the precision is forced to 1 ps.
# Cells run without delays, from X.
POWER_SIM     := $(POWER_PIN) poppy sim --top $(TOP)_tb --timescale-override 1ns/1ps -nospecify \
                 --threads $(POWER_THREADS) --seed 1

# Activity of the netlist's nets inside the window, in ticks of 1 ps
POWER_WINDOW  = --activity $(1) --activity-scope $(TOP)_tb.dut --activity-from $(2) -timeout $(3)

POWER_TOOL    := $(POWER_PIN) laypnr -exit

POWER_LOGS    := $(addprefix $(POWER_DIR)/,$(addsuffix .log,$(POWER_TESTS)))
POWER_SAIFS   := $(addprefix $(POWER_DIR)/,$(addsuffix .saif,$(POWER_TESTS)))

.SECONDARY: $(POWER_LOGS) $(POWER_SAIFS)

.PHONY: power gated-flops power-bad gated-flops-bad

# -----------------------------------------------------------------------------
# Gate-level runs
# -----------------------------------------------------------------------------

# The routed netlist and its parasitics come from the finish stage
$(POWER_NETLIST) $(POWER_SPEF): $(POWER_LAYOUT) ;

# The locked testbench, or a release's patched copy with its case folder
POWER_BENCH   ?= tb/$(TOP)_tb.sv
POWER_DEFINES ?=

# Keyed on content, since a release's source copy is made again whenever any
# copied file changes
$(POWER_DIR)/files.key: FORCE $(POWER_NETLIST) $(POWER_BENCH)
	@mkdir -p $(@D)
	@sha256sum $(POWER_NETLIST) $(POWER_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/files.f: $(POWER_DIR)/files.key
	@mkdir -p $(@D)
	printf "%s\n" $(POWER_DEFINES) $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) > $@

# Whole run: must pass, and gives the measurement window
$(POWER_DIR)/%.log: $(POWER_DIR)/files.f
	$(POWER_SIM) -f $< +test=$* +period_ns=$(POWER_PERIOD) > $@.part 2>&1 || true
	@if [ "$$(tail -n 1 $@.part)" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|Error\|Assertion failed' $@.part; then \
	  tail -20 $@.part; echo "FAIL gate-level run test=$*"; exit 1; fi
	@grep -q '^FIGURE window_start_ns' $@.part && grep -q '^FIGURE window_end_ns' $@.part \
	  || { echo "FAIL gate-level run test=$* printed no window"; exit 1; }
	mv $@.part $@

# Same run again, stopped at the window's end, with activity from its start.
# The simulator exits 1 when it stops on the time limit, so the status file
# decides. The bench prints the window only after the run has drained, so the
# second run must print a leading part of the first one's log.
$(POWER_DIR)/%.saif: $(POWER_DIR)/%.log
	@start=$$(awk '/^FIGURE window_start_ns/ {printf "%d", $$3 * 1000 + 0.5}' $<); \
	end=$$(awk '/^FIGURE window_end_ns/ {printf "%d", $$3 * 1000 + 0.5}' $<); \
	echo "test=$* window $$start to $$end ps"; \
	$(POWER_SIM) -f $(POWER_DIR)/files.f $(call POWER_WINDOW,$@.part,$$start,$$end) \
	  --status $(POWER_DIR)/$*.status --status-ended +test=$* +period_ns=$(POWER_PERIOD) \
	  > $(POWER_DIR)/$*.window.log 2>&1; \
	grep -q '^timeout' $(POWER_DIR)/$*.status \
	  || { cat $(POWER_DIR)/$*.status; echo "FAIL window run test=$* did not stop at the window's end"; exit 1; }; \
	head -n $$(wc -l < $(POWER_DIR)/$*.window.log) $< | cmp -s - $(POWER_DIR)/$*.window.log \
	  || { echo "FAIL window run test=$* printed what the whole run did not"; exit 1; }
	mv $@.part $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

$(POWER_DIR)/gated_flops.txt: $(POWER_NETLIST) scripts/gated_flops.tcl
	@mkdir -p $(@D)
	GATED_NETLIST=$(POWER_NETLIST) GATED_RESULT=$@ \
	  $(POWER_TOOL) scripts/gated_flops.tcl > $(POWER_DIR)/gated_flops.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/gated_flops.log; rm -f $@; exit 1; }
	@tail -1 $(POWER_DIR)/gated_flops.log

gated-flops: $(POWER_DIR)/gated_flops.txt

POWER_INPUTS := $(POWER_SAIFS) $(POWER_DIR)/gated_flops.txt $(POWER_SPEF) $(POWER_SDC) scripts/power_ratios.tcl

# Limit on the full load at typical, for a release that has one
POWER_FULL_LIMIT ?=
POWER_LIMIT_ENV  := $(if $(POWER_FULL_LIMIT),POWER_FULL_LIMIT_MW=$(POWER_FULL_LIMIT))

$(POWER_DIR)/summary.txt: $(POWER_INPUTS)
	$(POWER_LIMIT_ENV) POWER_DIR=$(POWER_DIR) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	  $(POWER_TOOL) scripts/power_ratios.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/power.log; rm -f $@; exit 1; }
	@cat $@

power: $(POWER_DIR)/summary.txt

# Power by cell group and unit at the typical corner, from the instance
# reports that the ratios script writes
POWER_TYP_LIBS := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                  $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

$(POWER_DIR)/breakdown.txt: $(POWER_DIR)/summary.txt scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $(POWER_NETLIST) $(addprefix --liberty ,$(POWER_TYP_LIBS)) \
	  --load idle=$(POWER_DIR)/idle.instances --load partial=$(POWER_DIR)/partial.instances \
	  --load full=$(POWER_DIR)/full.instances --out $@ > $(POWER_DIR)/breakdown.log

.PHONY: power-breakdown

power-breakdown: $(POWER_DIR)/breakdown.txt
	@cat $<

# -----------------------------------------------------------------------------
# Checks on bad inputs
# -----------------------------------------------------------------------------

POWER_BAD := $(POWER_DIR)/bad

# The lanes' clock gates replaced by buffers: the share must fall below its limit
gated-flops-bad: $(POWER_NETLIST)
	@mkdir -p $(POWER_BAD)
	perl -0pe 's/sg13g2_slgcp_1 (\\u_lane\S+)\s+\(\.GATE\([^)]*\),\s*\.SCE\([^)]*\),\s*\.CLK\(([^)]*)\),\s*\.GCLK\(([^)]*)\)\);/sg13g2_buf_1 $$1 (.A($$2), .X($$3));/g' \
	  $(POWER_NETLIST) > $(POWER_BAD)/ungated_lanes.v
	@[ $$(grep -c 'sg13g2_slgcp_1 .u_lane' $(POWER_BAD)/ungated_lanes.v) -eq 0 ] || { echo "lane gates not replaced"; exit 1; }
	@if GATED_NETLIST=$(POWER_BAD)/ungated_lanes.v GATED_RESULT=$(POWER_BAD)/gated_flops.txt \
	  $(POWER_TOOL) scripts/gated_flops.tcl > $(POWER_BAD)/gated_flops.log 2>&1; then \
	  echo "gated-flops passed a netlist without lane clock gates"; exit 1; fi
	grep '^FAIL gated flops' $(POWER_BAD)/gated_flops.log

# An idle limit of 1% must fail the ratios, an idle run in which only the
# clock ports toggle must fail as unreadable, and a full-load limit of 1 mW
# must fail
power-bad: $(POWER_INPUTS)
	@mkdir -p $(POWER_BAD)/limit $(POWER_BAD)/silent
	sed 's/^set idle_limit_pct .*/set idle_limit_pct       1.0/' scripts/power_ratios.tcl > $(POWER_BAD)/power_ratios_limit.tcl
	@grep -q '^set idle_limit_pct  *1.0$$' $(POWER_BAD)/power_ratios_limit.tcl || { echo "limit not lowered"; exit 1; }
	cp $(POWER_DIR)/*.saif $(POWER_DIR)/*.log $(POWER_DIR)/gated_flops.txt $(POWER_BAD)/limit/
	@if POWER_DIR=$(POWER_BAD)/limit POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	  $(POWER_TOOL) $(POWER_BAD)/power_ratios_limit.tcl > $(POWER_BAD)/limit.log 2>&1; then \
	  echo "power passed an idle limit of 1%"; exit 1; fi
	grep '^FAIL idle' $(POWER_BAD)/limit.log
	cp $(POWER_DIR)/*.saif $(POWER_DIR)/*.log $(POWER_DIR)/gated_flops.txt $(POWER_BAD)/silent/
	sed -e '/^(p\?clk /!s/(TC [0-9]*)/(TC 0)/' $(POWER_DIR)/idle.saif > $(POWER_BAD)/silent/idle.saif
	@if POWER_DIR=$(POWER_BAD)/silent POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	  $(POWER_TOOL) scripts/power_ratios.tcl > $(POWER_BAD)/silent.log 2>&1; then \
	  echo "power passed an idle run with no activity"; exit 1; fi
	grep '^FAIL idle' $(POWER_BAD)/silent.log
	@if POWER_FULL_LIMIT_MW=1.0 POWER_DIR=$(POWER_BAD)/limit POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	  $(POWER_TOOL) scripts/power_ratios.tcl > $(POWER_BAD)/full.log 2>&1; then \
	  echo "power passed a full-load limit of 1 mW"; exit 1; fi
	grep '^FAIL full load' $(POWER_BAD)/full.log
