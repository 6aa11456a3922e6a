# -----------------------------------------------------------------------------
# drain.mk  Release 2.3, ECO on 2.2's routed database
# -----------------------------------------------------------------------------

# Fixed paths, so that the runs of 2.2's rules below, which move BIST_DIR
# and BIST_FLOW, still find the ECO's stages and 2.2's database
DRAIN_DIR     := build/drain
DRAIN_ECO     := $(DRAIN_DIR)/eco
DRAIN_NETLIST := $(DRAIN_DIR)/synth/$(TOP).v
DRAIN_FINAL   := $(DRAIN_ECO)/eco_3_finish.def
DRAIN_GDS     := $(DRAIN_ECO)/$(TOP).gds
DRAIN_SIGNOFF := $(BUILD)/signoff/drain
DRAIN_BASE    := build/bist/flow

.PHONY: drain-src drain-bench drain-synth drain-layout drain-eco-files drain-gds drain-views drain-signoff \
  drain-checks drain-layout-checks drain-handoff drain-picture drain-ci drain-lanes

# -----------------------------------------------------------------------------
# Release 2.2's rules on 2.3's sources and database
# -----------------------------------------------------------------------------

# The 2.3 sources are 2.2's with the patches of drain/ on top. 2.2's rules
# run for them with the sources and netlist in build/drain and the layout
# in the ECO's folder, whose last stage and parasitics they take.
DRAIN_PATCHES := $(sort $(wildcard bist/*.patch)) $(sort $(wildcard drain/*.patch))
DRAIN_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("drain/design.json"))["files"]))' 2>/dev/null)

DRAIN_AS_BIST := BIST_DIR=$(DRAIN_DIR) BIST_PATCHES="$(DRAIN_PATCHES)" BIST_RTL_FILES="$(DRAIN_RTL)" \
  BIST_FLOW=$(DRAIN_ECO) BIST_FINAL=$(DRAIN_FINAL) BIST_GDS=$(DRAIN_GDS) BIST_LAYOUT=drain-eco-files \
  BIST_VIEW_STAGE=eco_3_finish BIST_VIEW_SPEF=eco_2_repair BIST_FLOOR_CHECK= BIST_SPARE_CHECK_TARGET=drain-spare-listed \
  BIST_SIGNOFF=$(DRAIN_SIGNOFF) BIST_WORK=$(DRAIN_DIR)/faults

drain-src:
	$(MAKE) $(DRAIN_AS_BIST) bist-src

drain-bench:
	$(MAKE) $(DRAIN_AS_BIST) bist-bench

drain-synth:
	$(MAKE) $(DRAIN_AS_BIST) bist-synth

# 2.2's layout first, from its own rules
drain-layout:
	$(MAKE) bist-layout
	$(MAKE) $(DRAIN_AS_BIST) drain-eco-files

drain-gds: drain-layout
	$(MAKE) $(DRAIN_AS_BIST) bist-gds

drain-views: drain-layout
	$(MAKE) $(DRAIN_AS_BIST) bist-views

drain-handoff: drain-layout
	$(MAKE) $(DRAIN_AS_BIST) bist-handoff

# Pictures of the routed 2.3 layout, the ECO's cells selected: a large one
# for the run record and a small one for the README
drain-picture: drain-layout
	$(call logged,FLOW_PICTURE_DEF=$(DRAIN_FINAL) FLOW_PICTURE=$(abspath runs/2026-12-26-release-2.3.png) \
	  FLOW_PICTURE_WIDTH=1400 FLOW_PICTURE_CELLS='eco_drain*' $(PICTURE) flow/picture.tcl,$(DRAIN_DIR)/picture.log)
	$(call logged,FLOW_PICTURE_DEF=$(DRAIN_FINAL) FLOW_PICTURE=$(abspath doc/bude_chn_layout_2.3.png) \
	  FLOW_PICTURE_WIDTH=640 FLOW_PICTURE_CELLS='eco_drain*' $(PICTURE) flow/picture.tcl,$(DRAIN_DIR)/readme_picture.log)

# -----------------------------------------------------------------------------
# ECO stages
# -----------------------------------------------------------------------------

# The new registers come with their cones from the 2.3 netlist. The state
# register keeps 2.2's cone, and flow/drain_hold.py puts the hold in front
# of its data pins: the copied cone doubled the drain logic across the core.
DRAIN_LIBERTY := $(ECO_LIBERTY)

$(eval $(call content_key,$(DRAIN_ECO)/cones.key,$(DRAIN_NETLIST) $(DRAIN_BASE)/$(TOP).v flow/eco_cones.py flow/drain_hold.py drain/changed_registers.txt))

$(DRAIN_ECO)/eco_patch.tcl: $(DRAIN_ECO)/cones.key
	$(call logged,ECO_PREFIX=eco_drain ECO_MANUAL='u_sched.state*' python3 flow/eco_cones.py $(DRAIN_NETLIST) $(DRAIN_BASE)/$(TOP).v \
	  $(DRAIN_LIBERTY) drain/changed_registers.txt $(DRAIN_ECO)/eco_cones.tcl $(DRAIN_ECO)/eco_cones.rpt,$(DRAIN_ECO)/eco_cones.log)
	python3 flow/drain_hold.py $(DRAIN_ECO)/eco_cones.tcl $@
	@head -6 $(DRAIN_ECO)/eco_cones.rpt

# The cells of the logic within 12 um of a new cell may give way: the free
# sites of 2.2's layout are gaps of one or two sites
DRAIN_ECO_ENV := FLOW_BUILD=$(DRAIN_ECO) FLOW_ECO_START=$(DRAIN_BASE) FLOW_ECO_START_STAGE=12_finish \
  FLOW_NETLIST=$(DRAIN_NETLIST) FLOW_SDC=$(F160_SDC) FLOW_DERIVATIVE=$(BIST_SETTINGS) FLOW_ECO_PREFIX=eco_drain \
  FLOW_ECO_CLOCK_GATES= FLOW_ECO_MOVE_RADIUS=12 FLOW_EXTRACT_OPTIONS=

# Sorted, since 2.2's rules run these stages again where FLOW_SETTINGS
# already holds the derivatives' files
DRAIN_ECO_SETTINGS := $(sort $(FLOW_SETTINGS) $(LP_SETTINGS) $(F160_SETTINGS) $(SPARE_SETTINGS) $(RECT_SETTINGS) $(BIST_SETTINGS) tools/tools.mk)

define drain_stage
$(eval $(call content_key,$(DRAIN_ECO)/$(1).key,flow/$(1).tcl $(DRAIN_ECO_SETTINGS) $(2)))
$(DRAIN_ECO)/$(1).def: $(DRAIN_ECO)/$(1).key
	$$(call logged,$(DRAIN_ECO_ENV) $(LAYOUT) flow/$(1).tcl,$(DRAIN_ECO)/$(1).log)
endef

# 2.2's spare pin keep-outs for the ECO's routing, but those beside the tie
# routes
$(DRAIN_ECO)/spare_keepouts.txt: $(DRAIN_BASE)/12_ties.def $(DRAIN_BASE)/spare_keepouts.txt flow/spare_keepout_filter.py
	@mkdir -p $(@D)
	python3 flow/spare_keepout_filter.py $(DRAIN_BASE)/12_ties.def $(DRAIN_BASE)/spare_keepouts.txt $@

$(eval $(call drain_stage,eco_1_patch,$(DRAIN_ECO)/eco_patch.tcl $(DRAIN_ECO)/spare_keepouts.txt $(DRAIN_BASE)/12_ties.def $(DRAIN_BASE)/scan_chains.txt))
$(eval $(call drain_stage,eco_2_repair,$(DRAIN_ECO)/eco_1_patch.def $(F160_SDC) $(SDC_COMMON)))
$(eval $(call drain_stage,eco_3_finish,$(DRAIN_ECO)/eco_2_repair.def))

# Run with 2.2's rules moved to 2.3, so that the netlist rule is 2.3's
drain-eco-files: $(DRAIN_FINAL)

# -----------------------------------------------------------------------------
# Sign-off and checks
# -----------------------------------------------------------------------------

# The frozen table's start is 2.2's final DEF
drain-signoff: drain-views
	$(SIGNOFF) run signoff/$(TOP)_drain.toml $(SIGNOFF_FLAGS) --out $(DRAIN_SIGNOFF)

# The checks of 2.2 that need only the layout, but the floorplan's, whose
# global placement is 2.2's, with the spare check as a listed miss (below);
# then every bench run in both simulators, since sign-off takes at most 12
# and 2.3's list leaves out the second random seed, the disable sweep at six
# and ten lanes and on the 2.2 RTL, and test=disable on bad 2.3 RTL
drain-checks: drain-layout
	$(MAKE) $(DRAIN_AS_BIST) bist-layout-checks
	$(MAKE) drain-bench drain-lanes drain-disable-bad drain-bad-finish

drain-layout-checks: drain-layout
	$(MAKE) $(DRAIN_AS_BIST) bist-layout-checks

# The spare check of 2.2 on the ECO's layout. Its pin access misses: 9 of
# 2,982 unused spare pins have an ECO net within one track, where the tie
# routes leave no room for 2.2's keep-outs. The miss stands in tb/pending
# under DRAIN_SPARE_KEY, and drain-spare-listed goes on with it listed
# (scripts/listed_miss.py); drain-spare-check runs the check alone and fails.
.PHONY: drain-spare-check drain-spare-listed

DRAIN_SPARE_KEY   := bude_chn_drain_spare_pins
DRAIN_SPARE_CHECK  = $(SPARE_CHECK_VIEWS) $(SPARE_CHECK_ACCESS) --reference-without-spares \
  --reference $(DRAIN_FINAL) --def $(DRAIN_FINAL) --report $(DRAIN_ECO)/reports/spare_check.txt

drain-spare-check: drain-layout
	$(MAKE) $(DRAIN_AS_BIST) bist-spare-check

# The layout comes from the caller: drain-checks through 2.2's rules
drain-spare-listed:
	$(MAKE) spare-access-bad SPARE_CHECK_DEF=$(DRAIN_FINAL) SPARE_CHECK_REFERENCE=$(DRAIN_FINAL) \
	  SPARE_CHECK_REPORT=$(DRAIN_ECO)/reports/spare_check.txt SPARE_CHECK_OPTIONS='$$(SPARE_CHECK_ACCESS) --reference-without-spares'
	python3 scripts/listed_miss.py --key $(DRAIN_SPARE_KEY) --item '^FAIL spare pin access:' -- \
	  python3 scripts/spare_check.py $(DRAIN_SPARE_CHECK)

# The bench's disable sweep with the lane count changed, on the 2.3 RTL
DRAIN_LANES := 6 10
DRAIN_SWEEP := RUNS=disable:+test=disable THREADS=4

drain-lanes: drain-src
	for lanes in $(DRAIN_LANES); do \
	  echo "disable sweep, LANES = $$lanes"; \
	  $(MAKE) -C $(DRAIN_DIR)/src -f tb/bench.mk bench-verilator $(DRAIN_SWEEP) LANES=$$lanes \
	    BENCH_DIR=$(abspath $(DRAIN_DIR))/lanes_$$lanes || exit 1; \
	done

# The same sweep must fail on the 2.2 RTL, which drops a block completed on
# an idle engine when the disable follows within a few cycles
.PHONY: drain-disable-bad

DRAIN_BAD_SRC := $(DRAIN_DIR)/disable_bad/src

drain-disable-bad: bist-src
	rm -rf $(DRAIN_BAD_SRC) && mkdir -p $(DRAIN_BAD_SRC)
	cp -r $(BIST_SRC)/. $(DRAIN_BAD_SRC)/
	patch -d $(DRAIN_BAD_SRC) -p1 -s --no-backup-if-mismatch < drain/tb.patch
	@if $(MAKE) -C $(DRAIN_BAD_SRC) -f tb/bench.mk bench-verilator $(DRAIN_SWEEP) \
	    BENCH_DIR=$(abspath $(DRAIN_BAD_SRC))/build/tb > $(DRAIN_DIR)/disable_bad/bench.log 2>&1; then \
	  cat $(DRAIN_DIR)/disable_bad/bench.log; echo "test=disable passed the 2.2 RTL"; exit 1; fi
	grep -m 1 'block 0 not sent in full' $(DRAIN_BAD_SRC)/build/tb/verilator/disable.log

# The phase after the block before must fail on bad 2.3 RTL, which drops
# the block queued behind another at a disable, even one that started before
# the last leaf sample of the block before (drain/bad/finish.patch). The full
# tree comes out dropped and pass-through cut short.
.PHONY: drain-bad-finish

DRAIN_FINISH_SRC := $(DRAIN_DIR)/bad_finish/src

drain-bad-finish: drain-src
	rm -rf $(DRAIN_FINISH_SRC) && mkdir -p $(DRAIN_FINISH_SRC)
	cp -r $(DRAIN_DIR)/src/. $(DRAIN_FINISH_SRC)/
	patch -d $(DRAIN_FINISH_SRC) -p1 -s --no-backup-if-mismatch < drain/bad/finish.patch
	@if $(MAKE) -C $(DRAIN_FINISH_SRC) -f tb/bench.mk bench-verilator $(DRAIN_SWEEP) \
	    BENCH_DIR=$(abspath $(DRAIN_FINISH_SRC))/build/tb > $(DRAIN_DIR)/bad_finish/bench.log 2>&1; then \
	  cat $(DRAIN_DIR)/bad_finish/bench.log; echo "test=disable passed drain/bad/finish.patch"; exit 1; fi
	grep -m 1 'full_tree, .*block 1 dropped' $(DRAIN_FINISH_SRC)/build/tb/verilator/disable.log
	grep -m 1 'pass_through, .*block 1 ended after' $(DRAIN_FINISH_SRC)/build/tb/verilator/disable.log

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The configuration against the lock, the design description against the
# sources, the function checks of the 2.3 RTL and the fault runs. The flow
# through global placement is 2.2's (bist-ci).
drain-ci: drain-src
	$(SIGNOFF) run signoff/$(TOP)_drain.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/drain_ci
	$(MAKE) $(DRAIN_AS_BIST) bist-faults bist-faults-bad
