# -----------------------------------------------------------------------------
# bist_power.mk  Power and IR drop during the memory self-test
# -----------------------------------------------------------------------------

BIST_POWER_DIR   := $(BIST_DIR)/power_test
BIST_POWER_TEST  := mbist
BIST_POWER_BENCH := bist/power_tb.sv
BIST_POWER_LOG   := $(BIST_POWER_DIR)/$(BIST_POWER_TEST).log
BIST_POWER_SAIF  := $(BIST_POWER_DIR)/$(BIST_POWER_TEST).saif
BIST_POWER_BAD   := $(BIST_POWER_DIR)/bad

# Static drop of each rail, in percent of the supply
BIST_IR_LIMIT    := 3.0

# Parasitics of each corner, as the hand-off takes them
BIST_POWER_SPEF_slow := $(BIST_FLOW)/$(BIST_VIEW_SPEF)_slow.spef
BIST_POWER_SPEF_typ  := $(BIST_FLOW)/$(BIST_VIEW_SPEF).spef
BIST_POWER_SPEF_fast := $(BIST_FLOW)/$(BIST_VIEW_SPEF)_fast.spef

.PHONY: bist-test-power bist-test-power-bad

# -----------------------------------------------------------------------------
# Gate-level run
# -----------------------------------------------------------------------------

# The power rules of release 2.2's view make, in a folder of their own, with
# the self-test bench as the only run. The final DEF is taken as it stands,
# so that this never starts a layout stage.
BIST_POWER_MAKE := $(BIST_VIEW_MAKE) POWER_DIR=$(BIST_POWER_DIR) POWER_TESTS=$(BIST_POWER_TEST) \
  POWER_BENCH=$(BIST_POWER_BENCH) POWER_DEFINES= BIST_POWER_INNER=1 -o $(BIST_FINAL)

# The power rules decide from the netlist's and the bench's content whether
# to run again
# Inside that make the power rules' own pattern rule makes the file, so this
# rule stands only outside it
ifndef BIST_POWER_INNER
$(BIST_POWER_SAIF): $(BIST_LAYOUT) FORCE
	$(BIST_POWER_MAKE) $@
endif

# The final DEF and its parasitics, keyed on content. The DEF is no
# prerequisite, since its own rule belongs to the layout's make.
BIST_POWER_LAYOUT := $(BIST_FINAL) $(foreach corner,$(HANDOFF_CORNERS),$(BIST_POWER_SPEF_$(corner)))

$(BIST_POWER_DIR)/layout.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(BIST_POWER_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Power of the window
# -----------------------------------------------------------------------------

BIST_TEST_POWER = TEST_POWER_NETLIST=$(BIST_FLOW)/$(TOP).v TEST_POWER_SPEF=$(BIST_POWER_SPEF_typ) \
  TEST_POWER_SDC=$(F160_SDC) TEST_POWER_LAYOUT="$(BIST_FINAL) sha256 $$(sha256sum $(BIST_FINAL) | cut -c1-64)" \
  TEST_POWER_LOG=$(BIST_POWER_LOG) TEST_POWER_SAIF=$(1) TEST_POWER_RESULT=$(2) TEST_POWER_INSTANCES=$(3) \
  $(POWER_TOOL) scripts/test_power.tcl

$(BIST_POWER_DIR)/test_power.txt: $(BIST_POWER_SAIF) $(BIST_POWER_DIR)/layout.key scripts/test_power.tcl scripts/power_breakdown.py $(F160_SDC)
	$(call logged,$(call BIST_TEST_POWER,$<,$@,$(BIST_POWER_DIR)/test.instances),$(BIST_POWER_DIR)/test_power.log)
	$(call logged,python3 scripts/power_breakdown.py $(BIST_FLOW)/$(TOP).v $(addprefix --liberty ,$(POWER_TYP_LIBS)) \
	  --load test=$(BIST_POWER_DIR)/test.instances --out $(BIST_POWER_DIR)/test_breakdown.txt,$(BIST_POWER_DIR)/test_breakdown.log)
	@cat $@
	@sed -n '1,/^total/p' $(BIST_POWER_DIR)/test_breakdown.txt

# -----------------------------------------------------------------------------
# Static IR drop with the test's activity
# -----------------------------------------------------------------------------

BIST_IR_DROP = FLOW_BUILD=$(BIST_FLOW) FLOW_DERIVATIVE=$(BIST_SETTINGS) FLOW_NETLIST=$(BIST_NETLIST) \
  FLOW_SDC=$(F160_SDC) FLOW_THREADS=$(POWER_THREADS) FIGURE_CORNER=$(1) FIGURE_DEF=$(BIST_FINAL) \
  FIGURE_SPEF=$(BIST_POWER_SPEF_$(1)) FIGURE_SAIF=$(BIST_POWER_SAIF) FIGURE_RESULT=$(2) \
  $(POWER_TOOL) scripts/ir_drop.tcl

$(BIST_POWER_DIR)/ir_drop_%.txt: $(BIST_POWER_SAIF) $(BIST_POWER_DIR)/layout.key scripts/ir_drop.tcl $(F160_SDC)
	$(call logged,$(call BIST_IR_DROP,$*,$@),$(BIST_POWER_DIR)/ir_drop_$*.log)

# Every rail of every corner must be read and within the limit
BIST_IR_CHECK = awk -v limit=$(1) 'NR == 1 { next } \
  NF < 6 || $$6 !~ /^[0-9]+\.[0-9]+$$/ { print "FAIL ir drop: unparsed line: " $$0; failed = 1; next } \
  { rows++; if ($$6 + 0 > limit + 0) { printf "FAIL ir drop %s %s: %.3f%%, limit %.2f%%\n", $$1, $$2, $$6, limit; failed = 1 } } \
  END { if (rows != 6) { print "FAIL ir drop: " rows + 0 " rails read, expected 6"; failed = 1 } \
        if (!failed) printf "PASS ir drop: every rail within %.2f%% of its supply\n", limit; exit failed }' $(2)

BIST_IR_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(BIST_POWER_DIR)/ir_drop_$(corner).txt)

$(BIST_POWER_DIR)/ir_drop.txt: $(BIST_IR_FILES)
	@{ head -n 1 $<; for part in $^; do tail -n +2 $$part; done; } > $@.part
	@cat $@.part
	@$(call BIST_IR_CHECK,$(BIST_IR_LIMIT),$@.part) > $@.check || { cat $@.check; exit 1; }
	@cat $@.check >> $@.part && cat $@.check && mv $@.part $@ && rm $@.check

bist-test-power: $(BIST_POWER_DIR)/test_power.txt $(BIST_POWER_DIR)/ir_drop.txt

# -----------------------------------------------------------------------------
# Checks on bad inputs
# -----------------------------------------------------------------------------

# A forced miscompare on macro 0 must fail the bench, an IR limit of 0.01%
# must fail the drop check, and a window in which only the clock ports toggle
# must fail the power report
BIST_POWER_FORCE := 00100501

bist-test-power-bad: $(BIST_POWER_DIR)/ir_drop.txt
	@mkdir -p $(BIST_POWER_BAD)
	$(POWER_SIM) -f $(BIST_POWER_DIR)/files.f +test=$(BIST_POWER_TEST) +force=$(BIST_POWER_FORCE) > $(BIST_POWER_BAD)/forced.log 2>&1 || true
	@if [ "$$(tail -n 1 $(BIST_POWER_BAD)/forced.log)" = "BENCH PASS" ]; then \
	  echo "the bench passed a forced miscompare"; exit 1; fi
	grep '^BENCH FAIL .*MBSTATUS 0x000001' $(BIST_POWER_BAD)/forced.log
	{ head -n 1 $(firstword $(BIST_IR_FILES)); for part in $(BIST_IR_FILES); do tail -n +2 $$part; done; } > $(BIST_POWER_BAD)/ir_drop.txt
	@if $(call BIST_IR_CHECK,0.01,$(BIST_POWER_BAD)/ir_drop.txt) > $(BIST_POWER_BAD)/ir_limit.log; then \
	  cat $(BIST_POWER_BAD)/ir_limit.log; echo "the IR drop check passed a limit of 0.01%"; exit 1; fi
	grep '^FAIL ir drop .*limit 0.01%' $(BIST_POWER_BAD)/ir_limit.log
	sed -e '/^(p\?clk /!s/(TC [0-9]*)/(TC 0)/' $(BIST_POWER_SAIF) > $(BIST_POWER_BAD)/silent.saif
	@if $(call BIST_TEST_POWER,$(BIST_POWER_BAD)/silent.saif,$(BIST_POWER_BAD)/test_power.txt,$(BIST_POWER_BAD)/test.instances) \
	  > $(BIST_POWER_BAD)/silent.log 2>&1; then \
	  echo "the power report passed a window with no activity"; exit 1; fi
	grep '^FAIL test power: no net but the clock ports toggles' $(BIST_POWER_BAD)/silent.log
