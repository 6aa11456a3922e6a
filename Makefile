# -----------------------------------------------------------------------------
# Makefile  Build of the bude_chn block
# -----------------------------------------------------------------------------

TOP        := bude_chn
BUILD      := build
SYNTH_DIR  := $(BUILD)/synth
FLOW_DIR   := $(BUILD)/flow

# RTL list from the design description, else every source in rtl/
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES  := $(wildcard rtl/*.sv)
endif

# Kit and layout platform, as installed
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SDC_FUNC   := constraints/$(TOP)_func.sdc
SDC_SHIFT  := constraints/$(TOP)_shift.sdc
SDC_COMMON := constraints/$(TOP)_common.sdc

# The releases' own netlists are synthesized against the 1.0 clock. Sub-makes
# of later grades set SDC_FUNC on their command line, so these rules take a
# name that no sub-make overrides.
SDC_SYNTH  := constraints/$(TOP)_func.sdc

# SDC files that a derivative's functional SDC sources, as inputs of its stages
SDC_EXTRA  ?=
NETLIST    := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk
include tools/metal_route.mk
include tools/equiv.mk
include tools/xcheck.mk
include tools/scan.mk
include tools/power.mk
include picture.mk
include handoff.mk

.PHONY: all synth floorplan global-place place cts route eco finish gds views picture route-picture signoff check-floorplan check-floorplan-bad clean-flow FORCE

all: place check-floorplan

# -----------------------------------------------------------------------------
# Content keys
# -----------------------------------------------------------------------------

# A step reruns when the hash of its inputs changes, never for a date alone:
# the key file is rewritten only when the hashes differ.
define content_key
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run a command into a log, and show the end of the log if it fails
define logged
$(1) > $(2) 2>&1 || { tail -25 $(2); exit 1; }
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) $(SDC_COMMON) tools/bude_chn_synth.tcl

$(eval $(call content_key,$(SYNTH_DIR)/synth.key,$(SYNTH_INPUTS)))

$(NETLIST): $(SYNTH_DIR)/synth.key
	$(call logged,$(SYNTHESIS) $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES),$(SYNTH_DIR)/$(TOP).log)

synth: $(NETLIST)

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

export FLOW_BUILD   := $(FLOW_DIR)
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC     := $(SDC_FUNC)

FLOW_SETTINGS := flow/config.tcl flow/checks.tcl
FINAL_DEF     := $(FLOW_DIR)/11_finish.def

# The DEF whose pins a derivative keeps (pin_source_def of its settings)
PIN_SOURCE    ?=

# $(call stage,name,inputs): flow/name.tcl writes name.odb and name.def. A
# derivative may give a stage a script of its own in STAGE_SCRIPT_name.
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl)

define stage
$(eval $(call content_key,$(FLOW_DIR)/$(1).key,$(call stage_script,$(1)) $(FLOW_SETTINGS) $(2)))
$(FLOW_DIR)/$(1).def: $(FLOW_DIR)/$(1).key
	$$(call logged,$(LAYOUT) $(call stage_script,$(1)),$(FLOW_DIR)/$(1).log)
endef

$(eval $(call stage,1_floorplan,$(NETLIST) $(SDC_FUNC) $(SDC_COMMON) $(SDC_EXTRA)))
$(eval $(call stage,2_macros,$(FLOW_DIR)/1_floorplan.def))
$(eval $(call stage,3_pins,$(FLOW_DIR)/2_macros.def $(PIN_SOURCE)))
$(eval $(call stage,4_scan,$(FLOW_DIR)/3_pins.def))
$(eval $(call stage,5_grid,$(FLOW_DIR)/4_scan.def))
$(eval $(call stage,6_global_place,$(FLOW_DIR)/5_grid.def flow/scan_stitch.tcl flow/spares.tcl $(SDC_FUNC) $(SDC_COMMON) $(SDC_EXTRA)))
$(eval $(call stage,7_detail_place,$(FLOW_DIR)/6_global_place.def $(SDC_FUNC) $(SDC_COMMON) $(SDC_EXTRA)))
$(eval $(call stage,8_cts,$(FLOW_DIR)/7_detail_place.def $(SDC_FUNC) $(SDC_COMMON) $(SDC_EXTRA) tools/tools.mk))
$(eval $(call stage,9_route,$(FLOW_DIR)/8_cts.def $(SDC_FUNC) $(SDC_COMMON) $(SDC_EXTRA)))
$(eval $(call stage,10_eco,$(FLOW_DIR)/9_route.def $(SDC_FUNC) $(SDC_COMMON) $(SDC_EXTRA)))
$(eval $(call stage,11_finish,$(FLOW_DIR)/10_eco.def))

floorplan: $(FLOW_DIR)/5_grid.def

global-place: $(FLOW_DIR)/6_global_place.def

place: $(FLOW_DIR)/7_detail_place.def picture

cts: $(FLOW_DIR)/8_cts.def

route: $(FLOW_DIR)/9_route.def

eco: $(FLOW_DIR)/10_eco.def

finish: $(FINAL_DEF)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

GDS := $(FLOW_DIR)/$(TOP).gds

$(eval $(call content_key,$(FLOW_DIR)/gds.key,flow/gds_merge.py $(FINAL_DEF)))

$(GDS): $(FLOW_DIR)/gds.key
	$(call logged,$(GDS_MERGE) flow/gds_merge.py $(FINAL_DEF) $@,$(FLOW_DIR)/gds.log)

gds: $(GDS)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEW_DIR     := $(FLOW_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_INPUTS  := flow/views.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_COMMON) $(SDC_EXTRA) $(FINAL_DEF)

$(eval $(call content_key,$(VIEW_DIR)/views.key,$(VIEW_INPUTS)))

# One session a corner
$(VIEW_DIR)/bude_chn_%.lib: $(VIEW_DIR)/views.key
	$(call logged,FLOW_VIEW_CORNER=$* $(LAYOUT) flow/views.tcl,$(VIEW_DIR)/views_$*.log)

$(VIEW_DIR)/bude_chn.lef: $(VIEW_DIR)/bude_chn_slow.lib

views: $(GDS) $(VIEW_DIR)/bude_chn.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/bude_chn_$(corner).lib)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

PLACE_PICTURE := $(FLOW_DIR)/reports/place.png

$(eval $(call content_key,$(FLOW_DIR)/picture.key,flow/picture.tcl $(FLOW_DIR)/7_detail_place.def))

$(PLACE_PICTURE): $(FLOW_DIR)/picture.key
	@mkdir -p $(@D)
	$(call logged,FLOW_PICTURE_DEF=$(FLOW_DIR)/7_detail_place.def FLOW_PICTURE=$(abspath $@) $(PICTURE) flow/picture.tcl,$(FLOW_DIR)/picture.log)

picture: $(PLACE_PICTURE)

ROUTE_PICTURE := $(FLOW_DIR)/reports/route.png

$(eval $(call content_key,$(FLOW_DIR)/route_picture.key,flow/picture.tcl $(FINAL_DEF)))

$(ROUTE_PICTURE): $(FLOW_DIR)/route_picture.key
	@mkdir -p $(@D)
	$(call logged,FLOW_PICTURE_DEF=$(FINAL_DEF) FLOW_PICTURE=$(abspath $@) $(PICTURE) flow/picture.tcl,$(FLOW_DIR)/route_picture.log)

route-picture: $(ROUTE_PICTURE)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

SIGNOFF_DIR := $(BUILD)/signoff/full

# --record to write runs/signoff.csv, --release for the release bars
SIGNOFF_FLAGS ?=

# The command's checks, then the project's own: scan shift through every
# chain, the four-state reset check on the final netlist, the power ratios,
# the gated-flop share and the clock tree's skew and insertion delay. Release
# 1.0 comes first, then the ECO of release 1.1 on its database, then the
# low-power layout of release 1.2, then its 160 MHz grade, release 1.3, then
# that grade with spare cells, release 1.4, then the metal-only ECO on it,
# release 1.5, with the masks that it changed, then release 1.5 in a
# rectangle, release 2.0, then release 2.0 with fill, release 2.1, which runs
# without the release bars (fill.mk), then the memory self-test in 2.0's
# outline, release 2.2, and 2.2 with fill, also without the bars (bist.mk),
# then 2.2 with the scheduler's correction, release 2.3 (drain.mk), whose
# spare check misses and goes on as listed in tb/pending (listed-miss-bad
# shows the wrapper failing first).
signoff: $(GDS) $(ROUTE_PICTURE) views
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)
	$(MAKE) scan-shift power gated-flops clock-tree
	$(MAKE) xcheck XCHECK_NETLIST=$(FLOW_DIR)/$(TOP).v
	$(MAKE) eco-signoff
	$(MAKE) eco-checks
	$(MAKE) lp-signoff
	$(MAKE) lp-checks
	$(MAKE) f160-signoff
	$(MAKE) f160-checks
	$(MAKE) spare-signoff
	$(MAKE) spare-checks
	$(MAKE) metal-signoff
	$(MAKE) metal-checks
	$(MAKE) metal-masks metal-masks-bad
	$(MAKE) rect-signoff
	$(MAKE) rect-checks
	$(MAKE) fill-signoff
	$(MAKE) fill-checks
	$(MAKE) bist-signoff
	$(MAKE) bist-checks
	$(MAKE) bist-fill-signoff
	$(MAKE) bist-fill-checks
	$(MAKE) listed-miss-bad
	$(MAKE) drain-signoff
	$(MAKE) drain-checks
	$(MAKE) release-sums release-sums-bad

# Every released layout keeps its file: final DEFs, and GDS from release 1.4
# on. The check must fail on a list with one sum changed.
.PHONY: release-sums release-sums-bad

RELEASE_SUMS := runs/release.sha256

release-sums:
	sha256sum -c $(RELEASE_SUMS)

release-sums-bad:
	@mkdir -p $(BUILD)/release_sums
	sed '1s/^./0/; 1s/^00/01/' $(RELEASE_SUMS) > $(BUILD)/release_sums/bad.sha256
	@if sha256sum -c $(BUILD)/release_sums/bad.sha256 > $(BUILD)/release_sums/bad.log 2>&1; then \
	  echo "release-sums passed a list with one sum changed"; exit 1; fi
	grep -c FAILED $(BUILD)/release_sums/bad.log

# A miss of one of the project's scripts stands in tb/pending under a key
# without a colon, and scripts/listed_miss.py runs that script: OPEN lets
# make go on, and anything but the listed item with its figure fails. The
# wrapper must fail a check that passes while listed, a miss with no row, a
# miss that the row does not cover, a figure that the row does not hold (a
# count, a part of a larger count, or a figure that --figure finds in the
# output), a check that ends without a verdict, and a key with a colon.
.PHONY: listed-miss-bad

LISTED_BAD     := $(BUILD)/listed_miss
LISTED_RUN      = python3 scripts/listed_miss.py --key check_bad --item '^FAIL spare pin access:' --pending $(LISTED_BAD)/$(1) --
LISTED_FAILING := sh -c 'echo "FAIL spare pin access: 9 of 2,982 unused spare pins"; exit 1'
LISTED_PASSING := sh -c 'echo "PASS spare pin access: 0 of 2,982 unused spare pins"'
LISTED_OTHER   := sh -c 'echo "FAIL spare pin access: 9 of 2,982 unused spare pins"; echo "FAIL spare registers: 1 of 8,368"; exit 1'
LISTED_STALE   := sh -c 'echo "FAIL spare pin access: 10 of 2,982 unused spare pins"; exit 1'
LISTED_CRASH   := sh -c 'echo "FAIL spare pin access: 9 of 2,982 unused spare pins"; exit 2'
LISTED_SILENT  := sh -c 'exit 1'
LISTED_SKEW    := sh -c 'echo "clk slow: 7981 sinks, skew 0.252 ns (limit 0.25)"; echo "FAIL clock tree: 1 clocks over"; exit 1'
LISTED_FIGURE  := --figure '^clk slow: .*skew ([0-9.]+ ns) '

# $(call listed_bad,NAME,PENDING,COMMAND,MESSAGE): exit status 1 and MESSAGE
define listed_bad
	$(call LISTED_RUN,$(2)) $(3) > $(LISTED_BAD)/$(1).log 2>&1; \
	  test $$? -eq 1 || { cat $(LISTED_BAD)/$(1).log; echo "listed_miss.py did not fail: $(1)"; exit 1; }
	grep -F 'FAIL check_bad: $(4)' $(LISTED_BAD)/$(1).log
endef

listed-miss-bad:
	@mkdir -p $(LISTED_BAD)
	echo 'check_bad  9 of 2,982 unused spare pins crossed' > $(LISTED_BAD)/listed
	echo 'other_check  a row of another check' > $(LISTED_BAD)/other
	echo 'check_bad  19 of 2,982 unused spare pins crossed' > $(LISTED_BAD)/larger
	echo 'check_bad  register skew 0.252 ns against 0.25 ns' > $(LISTED_BAD)/skew
	echo 'check_bad  register skew 0.251 ns against 0.25 ns' > $(LISTED_BAD)/skew_stale
	$(call LISTED_RUN,listed) $(LISTED_FAILING) > $(LISTED_BAD)/open.log 2>&1 || { cat $(LISTED_BAD)/open.log; exit 1; }
	grep '^OPEN check_bad: listed in ' $(LISTED_BAD)/open.log
	$(call LISTED_RUN,other) $(LISTED_PASSING) > $(LISTED_BAD)/pass.log 2>&1 || { cat $(LISTED_BAD)/pass.log; exit 1; }
	grep '^PASS check_bad: ' $(LISTED_BAD)/pass.log
	$(call listed_bad,unlisted,other,$(LISTED_FAILING),failed and $(LISTED_BAD)/other has no row)
	$(call listed_bad,passed,listed,$(LISTED_PASSING),the check passed and $(LISTED_BAD)/listed still lists it)
	$(call listed_bad,other_miss,listed,$(LISTED_OTHER),a miss that the row does not cover: FAIL spare registers)
	$(call listed_bad,stale,listed,$(LISTED_STALE),the figure in the row is not the measured 10 of)
	$(call listed_bad,larger,larger,$(LISTED_FAILING),the figure in the row is not the measured 9 of)
	python3 scripts/listed_miss.py --key check_bad --item '^FAIL clock tree: 1 clocks' $(LISTED_FIGURE) --pending $(LISTED_BAD)/skew -- \
	  $(LISTED_SKEW) > $(LISTED_BAD)/skew.log 2>&1 || { cat $(LISTED_BAD)/skew.log; exit 1; }
	grep '^OPEN check_bad: ' $(LISTED_BAD)/skew.log
	python3 scripts/listed_miss.py --key check_bad --item '^FAIL clock tree: 1 clocks' $(LISTED_FIGURE) --pending $(LISTED_BAD)/skew_stale -- \
	  $(LISTED_SKEW) > $(LISTED_BAD)/skew_stale.log 2>&1; test $$? -eq 1 || { cat $(LISTED_BAD)/skew_stale.log; echo "listed_miss.py did not fail: skew_stale"; exit 1; }
	grep -F 'FAIL check_bad: the figure in the row is not the measured 0.252 ns' $(LISTED_BAD)/skew_stale.log
	$(call listed_bad,crash,listed,$(LISTED_CRASH),the check did not run to a verdict (exit status 2))
	$(call listed_bad,silent,listed,$(LISTED_SILENT),exit status 1 without a FAIL line)
	python3 scripts/listed_miss.py --key 'bude_chn:spare' --item x --pending $(LISTED_BAD)/listed -- true \
	  > $(LISTED_BAD)/colon.log 2>&1; test $$? -eq 2 || { cat $(LISTED_BAD)/colon.log; echo "listed_miss.py took a key with a colon"; exit 1; }

# The kit's extra DRC rules, left out of the whole run, on the same GDS from a
# copy of the configuration. They run on one core for about two hours.
.PHONY: drc-extra

drc-extra: $(GDS)
	@mkdir -p $(BUILD)/signoff
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(TOP).toml > $(BUILD)/signoff/$(TOP).toml
	grep -q '^extra_rules = true' $(BUILD)/signoff/$(TOP).toml
	$(SIGNOFF) run $(BUILD)/signoff/$(TOP).toml --only drc --out $(BUILD)/signoff/drc_extra

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

.PHONY: clock-tree clock-tree-bad

CLOCK_CORNERS   := slow fast
CLOCK_SPEF_BASE ?= $(FLOW_DIR)/10_eco
CLOCK_RESULTS := $(foreach corner,$(CLOCK_CORNERS),$(FLOW_DIR)/reports/clock_tree_$(corner).txt)

# Window of the SRAMs' scheduled clock advance by corner ("least most" in
# ns), for a release that schedules them; empty where they are balanced
CLOCK_SRAM_ADVANCE_slow ?=
CLOCK_SRAM_ADVANCE_fast ?=

# SRAM test clock pins that the block clocks (release 2.2: six)
CLOCK_TEST_PINS ?= 0

# Skew and insertion delay of clk and pclk, one corner a session
$(FLOW_DIR)/reports/clock_tree_%.txt: $(FINAL_DEF) scripts/clock_tree.tcl $(SDC_FUNC)
	$(call logged,CLOCK_CORNER=$* CLOCK_RESULT=$@ CLOCK_DEF=$(FINAL_DEF) CLOCK_SDC=$(SDC_FUNC) \
	  CLOCK_SRAM_ADVANCE="$(CLOCK_SRAM_ADVANCE_$*)" CLOCK_TEST_PINS=$(CLOCK_TEST_PINS) \
	  CLOCK_SPEF=$(CLOCK_SPEF_BASE)_$*.spef $(CHECKER) scripts/clock_tree.tcl,$(FLOW_DIR)/clock_tree_$*.log)
	@grep -E '^(clk|pclk) ' $(FLOW_DIR)/clock_tree_$*.log

clock-tree: $(CLOCK_RESULTS)

# The check must fail on a layout where one register hangs on the clock root
clock-tree-bad: $(FINAL_DEF)
	perl -ne 'push @lines, $$_; END { for (@lines) { if (/^\s+- clknet_leaf\S* .*?( \( \S+ CLK \))/) { $$pin = $$1; s/\Q$$pin\E//; last } } \
	  s/^(\s+- clk \( PIN clk \).*?\( \S+ A \))/$$1$$pin/ for @lines; print @lines }' \
	  $(FINAL_DEF) > $(FLOW_DIR)/clock_bad.def
	@! cmp -s $(FINAL_DEF) $(FLOW_DIR)/clock_bad.def || { echo "no register was moved"; exit 1; }
	@if CLOCK_CORNER=slow CLOCK_RESULT=$(FLOW_DIR)/clock_bad.txt CLOCK_DEF=$(FLOW_DIR)/clock_bad.def CLOCK_SDC=$(SDC_FUNC) \
	  CLOCK_SPEF=$(CLOCK_SPEF_BASE)_slow.spef $(CHECKER) scripts/clock_tree.tcl > $(FLOW_DIR)/clock_bad.log 2>&1; then \
	  echo "clock-tree passed a register on the clock root"; exit 1; fi
	grep '^FAIL clock tree' $(FLOW_DIR)/clock_bad.log

# Where the block clocks the SRAMs' test clock pins, the check must fail on a
# layout with the first such pin moved to a register leaf net (off its A_CLK
# arrival) and on one with that pin taken off its net (unclocked)
.PHONY: clock-tree-test-bad

CLOCK_TEST_BAD = CLOCK_CORNER=slow CLOCK_RESULT=$(FLOW_DIR)/clock_test_$(1).txt CLOCK_DEF=$(FLOW_DIR)/clock_test_$(1).def \
  CLOCK_SDC=$(SDC_FUNC) CLOCK_SPEF=$(CLOCK_SPEF_BASE)_slow.spef CLOCK_SRAM_ADVANCE="$(CLOCK_SRAM_ADVANCE_slow)" \
  CLOCK_TEST_PINS=$(CLOCK_TEST_PINS) $(CHECKER) scripts/clock_tree.tcl > $(FLOW_DIR)/clock_test_$(1).log 2>&1

clock-tree-test-bad: $(FINAL_DEF) scripts/clock_test_bad.py
	@test $(CLOCK_TEST_PINS) -gt 0 || { echo "this release clocks no SRAM test clock pin"; exit 1; }
	python3 scripts/clock_test_bad.py open $(FINAL_DEF) $(FLOW_DIR)/clock_test_open.def
	python3 scripts/clock_test_bad.py moved $(FINAL_DEF) $(FLOW_DIR)/clock_test_moved.def
	@for bad in open moved; do \
	  ! cmp -s $(FINAL_DEF) $(FLOW_DIR)/clock_test_$$bad.def || { echo "no test clock pin changed ($$bad)"; exit 1; }; done
	@if $(call CLOCK_TEST_BAD,open); then echo "clock-tree passed a test clock pin off its net"; exit 1; fi
	grep '^FAIL clock tree: .* SRAM test clock pins clocked' $(FLOW_DIR)/clock_test_open.log
	@if $(call CLOCK_TEST_BAD,moved); then echo "clock-tree passed a test clock pin on a register leaf net"; exit 1; fi
	grep '^test .* fail .*A_BIST_CLK' $(FLOW_DIR)/clock_test_moved.txt

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

CHECK_FLOORPLAN := $(FLOW_DIR)/4_scan.def
CHECK_PLACED    := $(FLOW_DIR)/7_detail_place.def

check-floorplan: $(CHECK_FLOORPLAN) $(CHECK_PLACED)
	CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN) CHECK_PLACED_DEF=$(CHECK_PLACED) \
	  $(CHECKER) scripts/check_floorplan.tcl

# The check must fail on a placed design with one input pin moved north
check-floorplan-bad: $(CHECK_FLOORPLAN) $(CHECK_PLACED)
	CHECK_PLACED_DEF=$(CHECK_PLACED) CHECK_BAD_DEF=$(FLOW_DIR)/bad_pin.def \
	  $(CHECKER) scripts/check_floorplan_bad.tcl
	if CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN) CHECK_PLACED_DEF=$(FLOW_DIR)/bad_pin.def \
	  $(CHECKER) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_bad.log 2>&1; then \
	  echo "check-floorplan passed a moved pin"; exit 1; \
	fi
	grep "FAIL pins s_axis_.*misplaced: s_axis_tvalid" $(FLOW_DIR)/check_bad.log

clean-flow:
	rm -rf $(FLOW_DIR)

# -----------------------------------------------------------------------------
# Testbench and continuous integration
# -----------------------------------------------------------------------------

.PHONY: bench signoff-ci signoff-early ci

bench:
	$(MAKE) -f tb/bench.mk bench

# Checks that need only the sources. CI runs them all on the current
# release, 2.3 (drain-ci), whose RTL holds that of every earlier release,
# and the lock and design checks on the others, whose bench, coverage and
# mutants run in make signoff.
CI_CHECKS        := lock,design,bench,coverage,mutants
CI_SOURCE_CHECKS := lock,design

signoff-ci:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_SOURCE_CHECKS) --out $(BUILD)/signoff/ci

# Constraints and taps on the globally placed block
signoff-early: $(FLOW_DIR)/6_global_place.def
	$(SIGNOFF) run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff/early

CI_STEPS := signoff-ci place check-floorplan check-floorplan-bad equiv xcheck signoff-early eco-ci lp-ci f160-ci spare-ci metal-ci rect-ci fill-ci bist-ci drain-ci listed-miss-bad

# Make stops at the first failing step, so the count is printed only on success
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# -----------------------------------------------------------------------------
# Releases 1.1 to 2.0
# -----------------------------------------------------------------------------

include eco.mk
include lp.mk
include f160.mk
include spare.mk
include spare_check.mk
include metal.mk
include gds_masks.mk
include rect.mk
include bist.mk
include bist_faults.mk
include bist_power.mk
include fill.mk
include drain.mk
