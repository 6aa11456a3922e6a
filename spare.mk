# -----------------------------------------------------------------------------
# spare.mk  Release 1.4, the 160 MHz grade with spare cells
# -----------------------------------------------------------------------------

SPARE_DIR      := build/spare
SPARE_SRC      := $(SPARE_DIR)/src
SPARE_SYNTH    := $(SPARE_DIR)/synth
SPARE_FLOW     := $(SPARE_DIR)/flow
SPARE_NETLIST  := $(SPARE_SYNTH)/$(TOP).v
SPARE_SETTINGS := flow/spare.tcl
SPARE_FINAL    := $(SPARE_FLOW)/11_finish.def
SPARE_GDS      := $(SPARE_FLOW)/$(TOP).gds
SPARE_SIGNOFF  := $(BUILD)/signoff/spare

.PHONY: spare-src spare-synth spare-place spare-cts spare-layout spare-gds spare-views spare-signoff spare-checks spare-handoff spare-ci

# -----------------------------------------------------------------------------
# Sources and netlist
# -----------------------------------------------------------------------------

# The sources and the netlist of release 1.3, which are release 1.2's
$(eval $(call content_key,$(SPARE_DIR)/src.key,$(F160_DIR)/src.key))

$(SPARE_SRC)/design.json: $(SPARE_DIR)/src.key $(F160_SRC)/design.json
	rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	cp -r $(F160_SRC)/. $(SPARE_SRC)/

spare-src: $(SPARE_SRC)/design.json

$(SPARE_NETLIST): $(F160_NETLIST)
	@mkdir -p $(SPARE_SYNTH)
	cp $< $@

spare-synth: f160-synth $(SPARE_NETLIST)

# -----------------------------------------------------------------------------
# Layout, views, checks and sign-off
# -----------------------------------------------------------------------------

# The stages of release 1.3 with the spare groups of flow/spare.tcl, placed
# after the scan chains are made. Power, clock tree and package take the
# grade's settings.
SPARE_MAKE := FLOW_DERIVATIVE=$(SPARE_SETTINGS) $(MAKE) $(F160_TOOL_VARS) \
  BUILD=$(SPARE_DIR) FLOW_DIR=$(SPARE_FLOW) SYNTH_DIR=$(SPARE_SYNTH) \
  SDC_FUNC=$(F160_SDC) SDC_EXTRA=$(SDC_FUNC) \
  FLOW_SETTINGS="$(FLOW_SETTINGS) $(LP_SETTINGS) $(F160_SETTINGS) $(SPARE_SETTINGS) tools/tools.mk" SIGNOFF_DIR=$(SPARE_SIGNOFF) \
  PIN_SOURCE=$(F160_FINAL) POWER_PERIOD=6.25 POWER_SDC=$(F160_SDC) POWER_FULL_LIMIT=49.16 \
  CLOCK_SRAM_ADVANCE_slow="$(F160_SRAM_ADVANCE_slow)" CLOCK_SRAM_ADVANCE_fast="$(F160_SRAM_ADVANCE_fast)" \
  HANDOFF_MODES="f160_func func shift capture"

spare-place: spare-synth f160-layout
	$(SPARE_MAKE) $(SPARE_FLOW)/7_detail_place.def

spare-cts: spare-synth f160-layout
	$(SPARE_MAKE) cts

spare-layout: spare-synth f160-layout
	$(SPARE_MAKE) finish

spare-gds: spare-synth f160-layout
	$(SPARE_MAKE) gds

spare-views: spare-synth f160-layout
	$(SPARE_MAKE) views

spare-signoff: spare-src spare-views
	$(SIGNOFF) run signoff/$(TOP)_spare.toml $(SIGNOFF_FLAGS) --out $(SPARE_SIGNOFF)

spare-checks: spare-layout
	$(SPARE_MAKE) scan-shift power power-breakdown gated-flops clock-tree
	$(SPARE_MAKE) xcheck XCHECK_NETLIST=$(SPARE_FLOW)/$(TOP).v
	$(MAKE) spare-check spare-check-bad

spare-handoff: spare-views
	$(SPARE_MAKE) handoff

spare-ci: spare-src
	$(SIGNOFF) run signoff/$(TOP)_spare.toml --only lock,design --out $(BUILD)/signoff/spare_ci

# The kit's extra DRC rules on the 1.4 GDS, from a copy of its configuration,
# as drc-extra runs them on the 1.0 GDS
.PHONY: spare-drc-extra spare-picture spare-lef-diff

spare-drc-extra: spare-src spare-gds
	@mkdir -p $(SPARE_DIR)/signoff
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(TOP)_spare.toml > $(SPARE_DIR)/signoff/$(TOP)_spare.toml
	grep -q '^extra_rules = true' $(SPARE_DIR)/signoff/$(TOP)_spare.toml
	$(SIGNOFF) run $(SPARE_DIR)/signoff/$(TOP)_spare.toml --only drc --out $(SPARE_DIR)/signoff/drc_extra

# Picture of the routed 1.4 layout for the run record
SPARE_PICTURE := runs/2026-12-25-release-1.4.png

spare-picture: spare-layout
	$(call logged,FLOW_PICTURE_DEF=$(SPARE_FINAL) FLOW_PICTURE=$(abspath $(SPARE_PICTURE)) FLOW_PICTURE_WIDTH=1400 FLOW_PICTURE_CELLS='spare_g*' \
	  $(PICTURE) flow/picture.tcl,$(SPARE_DIR)/spare_picture.log)

# Every line of the 1.4 abstract that differs from the 1.3 abstract, by pin,
# kept in the run record
SPARE_LEF_DIFF := runs/2026-12-25-release-1.4-lef.txt

spare-lef-diff: f160-views spare-views
	python3 scripts/lef_diff.py $(F160_FLOW)/views/$(TOP).lef $(SPARE_FLOW)/views/$(TOP).lef $(SPARE_LEF_DIFF)
