# -----------------------------------------------------------------------------
# metal.mk  Release 1.5, HOLD as a metal-only ECO on release 1.4
# -----------------------------------------------------------------------------

METAL_DIR      := build/metal
METAL_SRC      := $(METAL_DIR)/src
METAL_SYNTH    := $(METAL_DIR)/synth
METAL_FLOW     := $(METAL_DIR)/flow
METAL_PATCHES  := $(sort $(wildcard metal/*.patch))
METAL_NETLIST  := $(METAL_SYNTH)/$(TOP).v
METAL_SIGNOFF  := $(BUILD)/signoff/metal

.PHONY: metal-src metal-bench metal-synth metal-ci metal-views metal-signoff metal-checks metal-handoff metal-masks metal-masks-bad

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The release 1.2 sources with the release 1.5 patches on top, and the case
# files of the patched model
$(eval $(call content_key,$(METAL_DIR)/src.key,$(LP_DIR)/src.key $(METAL_PATCHES)))

$(METAL_SRC)/design.json: $(METAL_DIR)/src.key $(LP_SRC)/design.json
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(LP_SRC)/. $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(METAL_SRC) && python3 model/gen_cases.py > gen_cases.log

metal-src: $(METAL_SRC)/design.json

metal-bench: metal-src
	cd $(METAL_SRC) && $(MAKE) -f tb/bench.mk bench

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The patched RTL is synthesized as release 1.2's was, for the equivalence of
# the ECO's netlist
METAL_RTL := $(addprefix $(METAL_SRC)/,$(RTL_FILES))

# Keyed on the content of the RTL, since the copy is made again whenever
# any copied file changes
$(METAL_RTL): $(METAL_SRC)/design.json ;

$(eval $(call content_key,$(METAL_SYNTH)/synth.key,$(METAL_RTL) $(SDC_SYNTH) $(SDC_COMMON) tools/bude_chn_synth.tcl))

$(METAL_NETLIST): $(METAL_SYNTH)/synth.key
	@mkdir -p $(METAL_SYNTH)
	$(call logged,$(SYNTHESIS) $(METAL_SYNTH) $(SDC_SYNTH) $(METAL_RTL),$(METAL_SYNTH)/$(TOP).log)

metal-synth: $(METAL_NETLIST)

# Lock and design checks of the release 1.5 configuration, for CI
metal-ci: metal-src
	$(SIGNOFF) run signoff/$(TOP)_metal.toml --only $(CI_SOURCE_CHECKS) --out $(BUILD)/signoff/metal_ci

# -----------------------------------------------------------------------------
# ECO on the released 1.4 layout
# -----------------------------------------------------------------------------

# The ECO starts only from the final DEF of the release run of release 1.4
METAL_START    := $(SPARE_FINAL)
METAL_BASE_SUM := metal/spare_release.sha256
METAL_PATCH    := $(METAL_FLOW)/metal_1_patch.def
METAL_ROUTED   := $(METAL_FLOW)/metal_2_route.def
METAL_FINAL    := $(METAL_FLOW)/metal_3_final.def
METAL_GDS      := $(METAL_FLOW)/$(TOP).gds
METAL_LAYERS   := Metal2 Metal4

.PHONY: metal-patch metal-layout metal-gds metal-check-start

metal-check-start: spare-layout
	sha256sum -c $(METAL_BASE_SUM)

$(eval $(call content_key,$(METAL_FLOW)/patch.key,$(METAL_START) $(METAL_BASE_SUM) flow/metal_1_patch.tcl metal/hold_change.tcl $(FLOW_SETTINGS)))

$(METAL_PATCH): $(METAL_FLOW)/patch.key
	sha256sum -c $(METAL_BASE_SUM)
	$(call logged,FLOW_BUILD=$(METAL_FLOW) METAL_START=$(METAL_START) METAL_CHANGE=metal/hold_change.tcl \
	  METAL_CHAINS=$(SPARE_FLOW)/scan_chains.txt $(LAYOUT) flow/metal_1_patch.tcl,$(METAL_FLOW)/metal_1_patch.log)

$(eval $(call content_key,$(METAL_FLOW)/route.key,$(METAL_PATCH) flow/metal_route.tcl flow/metal_splice.py tools/metal_route.mk $(FLOW_SETTINGS)))

# Only the changed nets are routed, on Metal2 to Metal4, with every other
# net held as special wiring, and their routes go back into the patched DEF
$(METAL_FINAL): $(METAL_FLOW)/route.key
	$(call logged,FLOW_BUILD=$(METAL_FLOW) METAL_ROUTE_DEF=$(METAL_PATCH) METAL_ROUTE_NETS=$(METAL_FLOW)/metal_nets.txt \
	  METAL_ROUTE_LAYERS="$(METAL_LAYERS)" METAL_ROUTE_OUT=$(METAL_ROUTED) METAL_ROUTE_THREADS=8 \
	  $(LAYOUT) flow/metal_route.tcl,$(METAL_FLOW)/metal_2_route.log)
	$(call logged,python3 flow/metal_splice.py $(METAL_PATCH) $(METAL_ROUTED) $(METAL_FLOW)/metal_nets.txt $@,$(METAL_FLOW)/metal_3_splice.log)

metal-patch: $(METAL_PATCH)

metal-layout: $(METAL_FINAL)

$(eval $(call content_key,$(METAL_FLOW)/gds.key,flow/gds_merge.py $(METAL_FINAL)))

$(METAL_GDS): $(METAL_FLOW)/gds.key
	$(call logged,$(GDS_MERGE) flow/gds_merge.py $(METAL_FINAL) $@,$(METAL_FLOW)/gds.log)

metal-gds: $(METAL_GDS)

# Database, netlist, extraction and timing of the ECO
METAL_ENV := FLOW_BUILD=$(METAL_FLOW) METAL_BASE_FLOW=$(SPARE_FLOW) FLOW_SDC=$(F160_SDC) FLOW_DERIVATIVE=$(SPARE_SETTINGS)

$(eval $(call content_key,$(METAL_FLOW)/finish.key,$(METAL_FINAL) flow/metal_4_finish.tcl $(F160_SDC) $(SDC_FUNC) $(SDC_COMMON) $(FLOW_SETTINGS)))

$(METAL_FLOW)/metal_4_finish.odb: $(METAL_FLOW)/finish.key
	$(call logged,$(METAL_ENV) $(LAYOUT) flow/metal_4_finish.tcl,$(METAL_FLOW)/metal_4_finish.log)

metal-finish: $(METAL_FLOW)/metal_4_finish.odb

# -----------------------------------------------------------------------------
# Views, checks and sign-off of release 1.5
# -----------------------------------------------------------------------------

# The 1.0 rules run again with the ECO's folders, final DEF and extraction,
# and with the grade's constraints, power figures and SRAM windows. Make
# reports the rules above for the ECO's GDS as overridden recipes.
METAL_MAKE := FLOW_VIEW_STAGE=metal_4_finish FLOW_VIEW_SPEF=metal_4_finish FLOW_DERIVATIVE=$(SPARE_SETTINGS) \
  $(MAKE) BUILD=$(METAL_DIR) FLOW_DIR=$(METAL_FLOW) FINAL_DEF=$(METAL_FINAL) GDS=$(METAL_GDS) \
  SDC_FUNC=$(F160_SDC) SDC_EXTRA=$(SDC_FUNC) SIGNOFF_DIR=$(METAL_SIGNOFF) \
  FLOW_SETTINGS="$(FLOW_SETTINGS) $(LP_SETTINGS) $(F160_SETTINGS) $(SPARE_SETTINGS) tools/tools.mk" \
  CLOCK_SPEF_BASE=$(METAL_FLOW)/metal_4_finish POWER_LAYOUT=$(METAL_FINAL) POWER_SPEF=$(METAL_FLOW)/metal_4_finish.spef \
  HANDOFF_SPEF=$(METAL_FLOW)/metal_4_finish.spef HANDOFF_SPEF_slow=$(METAL_FLOW)/metal_4_finish_slow.spef \
  HANDOFF_SPEF_fast=$(METAL_FLOW)/metal_4_finish_fast.spef \
  POWER_PERIOD=6.25 POWER_SDC=$(F160_SDC) POWER_FULL_LIMIT=49.16 \
  POWER_BENCH=$(METAL_SRC)/tb/$(TOP)_tb.sv POWER_DEFINES="'+define+CASES_DIR=\\\"$(METAL_SRC)/tests/cases/\\\"'" \
  CLOCK_SRAM_ADVANCE_slow="$(F160_SRAM_ADVANCE_slow)" CLOCK_SRAM_ADVANCE_fast="$(F160_SRAM_ADVANCE_fast)" \
  HANDOFF_MODES="f160_func func shift capture"

metal-views: metal-finish $(METAL_GDS)
	$(METAL_MAKE) views

metal-signoff: metal-src metal-synth metal-views
	$(SIGNOFF) run signoff/$(TOP)_metal.toml $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF)

metal-checks: metal-src metal-finish
	$(METAL_MAKE) scan-shift power power-breakdown gated-flops clock-tree
	$(METAL_MAKE) xcheck XCHECK_NETLIST=$(METAL_FLOW)/$(TOP).v
	$(MAKE) spare-check SPARE_CHECK_DEF=$(METAL_FINAL) SPARE_CHECK_REPORT=$(METAL_FLOW)/reports/spare_check.txt

metal-handoff: metal-views
	$(METAL_MAKE) handoff
	$(MAKE) metal-masks

# The masks that the ECO changed, from a layer-by-layer comparison of the
# released 1.4 GDS and the 1.5 GDS. Metal1 and the power grid's layers are
# held. The comparison starts only from the released 1.4 layout.
GDS_MASKS_OLD    := $(SPARE_GDS)
GDS_MASKS_NEW    := $(METAL_GDS)
GDS_MASKS_REPORT := $(METAL_FLOW)/reports/gds_masks.txt
GDS_MASKS_HOLD   := Metal1,TopVia1,TopMetal1,TopVia2,TopMetal2

metal-masks: metal-gds
	sha256sum -c $(METAL_BASE_SUM)
	$(MAKE) gds-masks

metal-masks-bad: metal-gds
	$(MAKE) gds-masks-bad

# Picture of the routed 1.5 layout with the ECO's nets marked, for the run
# record
METAL_PICTURE := runs/2026-12-25-release-1.5.png

.PHONY: metal-picture

metal-picture: metal-layout
	$(call logged,FLOW_PICTURE_DEF=$(METAL_FINAL) FLOW_PICTURE=$(abspath $(METAL_PICTURE)) FLOW_PICTURE_WIDTH=1400 \
	  FLOW_PICTURE_NETS=$(METAL_FLOW)/metal_nets.txt $(PICTURE) flow/picture.tcl,$(METAL_DIR)/metal_picture.log)

# Every line of the 1.5 abstract that differs from the 1.4 abstract, by pin,
# kept in the run record
METAL_LEF_DIFF := runs/2026-12-25-release-1.5-lef.txt

.PHONY: metal-lef-diff

metal-lef-diff: spare-views metal-views
	python3 scripts/lef_diff.py $(SPARE_FLOW)/views/$(TOP).lef $(METAL_FLOW)/views/$(TOP).lef $(METAL_LEF_DIFF)

# The kit's extra DRC rules on the 1.5 GDS, from a copy of its configuration,
# as drc-extra runs them on the 1.0 GDS
.PHONY: metal-drc-extra

metal-drc-extra: metal-src metal-gds
	@mkdir -p $(METAL_DIR)/signoff
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(TOP)_metal.toml > $(METAL_DIR)/signoff/$(TOP)_metal.toml
	grep -q '^extra_rules = true' $(METAL_DIR)/signoff/$(TOP)_metal.toml
	$(SIGNOFF) run $(METAL_DIR)/signoff/$(TOP)_metal.toml --only drc --out $(METAL_DIR)/signoff/drc_extra
