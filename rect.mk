# -----------------------------------------------------------------------------
# rect.mk  Release 2.0, release 1.5 in a rectangular outline
# -----------------------------------------------------------------------------

RECT_DIR      := build/rect
RECT_SRC      := $(RECT_DIR)/src
RECT_SYNTH    := $(RECT_DIR)/synth
RECT_FLOW     := $(RECT_DIR)/flow
RECT_NETLIST  := $(RECT_SYNTH)/$(TOP).v
RECT_SETTINGS := flow/rect.tcl
RECT_GDS      := $(RECT_FLOW)/$(TOP).gds
RECT_SIGNOFF  := $(BUILD)/signoff/rect

.PHONY: rect-src rect-bench rect-synth rect-floorplan rect-global-place rect-place rect-cts rect-route rect-layout \
  rect-gds rect-views rect-signoff rect-checks rect-handoff rect-ci

# -----------------------------------------------------------------------------
# Sources and netlist
# -----------------------------------------------------------------------------

# The sources of release 1.5, with its patches applied
$(eval $(call content_key,$(RECT_DIR)/src.key,$(METAL_DIR)/src.key))

$(RECT_SRC)/design.json: $(RECT_DIR)/src.key $(METAL_SRC)/design.json
	rm -rf $(RECT_SRC) && mkdir -p $(RECT_SRC)
	cp -r $(METAL_SRC)/. $(RECT_SRC)/

rect-src: $(RECT_SRC)/design.json

rect-bench: rect-src
	cd $(RECT_SRC) && $(MAKE) -f tb/bench.mk bench

# The 1.5 RTL synthesized anew for the 1.2 period, as release 1.3 found best
# (plan section 12.4), so HOLD is ordinary logic here
$(RECT_NETLIST): $(METAL_NETLIST)
	@mkdir -p $(RECT_SYNTH)
	cp $< $@

rect-synth: metal-synth $(RECT_NETLIST)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The stages of release 1.4 with the rectangle's own floorplan, macro and pin
# stages, and the tie route and finish of its spares after them
RECT_MAKE := FLOW_DERIVATIVE=$(RECT_SETTINGS) $(MAKE) $(F160_TOOL_VARS) $(RECT_TOOL_VARS) \
  BUILD=$(RECT_DIR) FLOW_DIR=$(RECT_FLOW) SYNTH_DIR=$(RECT_SYNTH) \
  SDC_FUNC=$(F160_SDC) SDC_EXTRA=$(SDC_FUNC) \
  STAGE_SCRIPT_1_floorplan=flow/rect_floorplan.tcl STAGE_SCRIPT_2_macros=flow/rect_macros.tcl \
  STAGE_SCRIPT_3_pins=flow/rect_pins.tcl \
  FLOW_SETTINGS="$(FLOW_SETTINGS) $(LP_SETTINGS) $(F160_SETTINGS) $(SPARE_SETTINGS) $(RECT_SETTINGS) tools/tools.mk" \
  SIGNOFF_DIR=$(RECT_SIGNOFF) \
  POWER_PERIOD=6.25 POWER_SDC=$(F160_SDC) POWER_FULL_LIMIT=49.16 \
  POWER_BENCH=$(RECT_SRC)/tb/$(TOP)_tb.sv POWER_DEFINES="'+define+CASES_DIR=\\\"$(RECT_SRC)/tests/cases/\\\"'" \
  CLOCK_SRAM_ADVANCE_slow="$(F160_SRAM_ADVANCE_slow)" CLOCK_SRAM_ADVANCE_fast="$(F160_SRAM_ADVANCE_fast)" \
  HANDOFF_MODES="f160_func func shift capture"

rect-floorplan: rect-synth
	$(RECT_MAKE) $(RECT_FLOW)/5_grid.def

rect-global-place: rect-synth
	$(RECT_MAKE) $(RECT_FLOW)/6_global_place.def

rect-place: rect-synth
	$(RECT_MAKE) $(RECT_FLOW)/7_detail_place.def

rect-cts: rect-synth
	$(RECT_MAKE) cts

rect-route: rect-synth
	$(RECT_MAKE) route

# -----------------------------------------------------------------------------
# Tie route and finish
# -----------------------------------------------------------------------------

# After the timing ECO the spares' tie nets are routed on their own, every
# other net held as it is, and spliced into the finished DEF
RECT_TIE_NETS := $(RECT_FLOW)/spare_tie_nets.txt
RECT_TIES     := $(RECT_FLOW)/12_ties.def
RECT_FINAL    := $(RECT_TIES)

$(eval $(call content_key,$(RECT_FLOW)/ties.key,$(RECT_FLOW)/11_finish.def flow/metal_route.tcl flow/metal_splice.py tools/metal_route.mk $(FLOW_SETTINGS)))

$(RECT_TIES): $(RECT_FLOW)/ties.key
	$(call logged,FLOW_BUILD=$(RECT_FLOW) FLOW_DERIVATIVE=$(RECT_SETTINGS) METAL_ROUTE_DEF=$(RECT_FLOW)/11_finish.def \
	  METAL_ROUTE_NETS=$(RECT_TIE_NETS) METAL_ROUTE_LAYERS="Metal2 Metal3" METAL_ROUTE_OUT=$(RECT_FLOW)/12_ties_routed.def \
	  METAL_ROUTE_THREADS=8 $(LAYOUT) flow/metal_route.tcl,$(RECT_FLOW)/12_ties_route.log)
	$(call logged,python3 flow/metal_splice.py $(RECT_FLOW)/11_finish.def $(RECT_FLOW)/12_ties_routed.def $(RECT_TIE_NETS) $@,$(RECT_FLOW)/12_ties_splice.log)

$(eval $(call content_key,$(RECT_FLOW)/finish.key,$(RECT_TIES) flow/rect_finish.tcl $(F160_SDC) $(SDC_FUNC) $(SDC_COMMON) $(FLOW_SETTINGS)))

$(RECT_FLOW)/12_finish.odb: $(RECT_FLOW)/finish.key
	$(call logged,FLOW_BUILD=$(RECT_FLOW) FLOW_DERIVATIVE=$(RECT_SETTINGS) FLOW_NETLIST=$(RECT_NETLIST) FLOW_SDC=$(F160_SDC) \
	  FLOW_EXTRACT_OPTIONS= $(LAYOUT) flow/rect_finish.tcl,$(RECT_FLOW)/12_finish.log)

.PHONY: rect-ties rect-finish

# Run inside RECT_MAKE, where the stages' rules have the rectangle's folders.
# Every net is routed by then, so the finish extracts without the tool
# layer's allowance for open tie nets.
rect-ties: $(RECT_FLOW)/12_finish.odb

rect-layout: rect-synth
	$(RECT_MAKE) rect-ties

# -----------------------------------------------------------------------------
# Judging the floorplan
# -----------------------------------------------------------------------------

# Setup endpoints within 0.3 ns of failing, by class, at placement and on the
# tree before its repair, with placement parasitics
.PHONY: rect-slack-classes

RECT_SLACK := $(RECT_FLOW)/reports/slack_classes

rect-slack-classes:
	@mkdir -p $(RECT_SLACK)
	for stage in 7_detail_place 8_1_tree; do \
	  FLOW_BUILD=$(RECT_FLOW) FLOW_DERIVATIVE=$(RECT_SETTINGS) FLOW_NETLIST=$(RECT_NETLIST) FLOW_SDC=$(F160_SDC) \
	    SLACK_STAGE=$(RECT_FLOW)/$$stage.odb SLACK_RESULT=$(RECT_SLACK)/$$stage.tsv SLACK_LIMIT_NS=0.3 \
	    $(LAYOUT) scripts/slack_classes.tcl > $(RECT_SLACK)/$$stage.log 2>&1 || { tail -20 $(RECT_SLACK)/$$stage.log; exit 1; }; \
	  python3 scripts/slack_classes.py $(RECT_SLACK)/$$stage.tsv $(RECT_SLACK)/$$stage.txt || exit 1; \
	done

# -----------------------------------------------------------------------------
# GDS, views, checks and sign-off
# -----------------------------------------------------------------------------

# The 1.0 rules run again with the rectangle's folders, final DEF and
# extraction, and with the constraints, power figures and SRAM windows of
# release 1.3
RECT_VIEW_MAKE := FLOW_VIEW_STAGE=12_finish FLOW_VIEW_SPEF=12_finish $(RECT_MAKE) \
  FINAL_DEF=$(RECT_FINAL) GDS=$(RECT_GDS) CLOCK_SPEF_BASE=$(RECT_FLOW)/12_finish \
  POWER_LAYOUT=$(RECT_FINAL) POWER_SPEF=$(RECT_FLOW)/12_finish.spef \
  HANDOFF_SPEF=$(RECT_FLOW)/12_finish.spef HANDOFF_SPEF_slow=$(RECT_FLOW)/12_finish_slow.spef \
  HANDOFF_SPEF_fast=$(RECT_FLOW)/12_finish_fast.spef HANDOFF_OUTLINE=rect \
  PIN_TABLES="doc/integration_pins_2.0.rst doc/integration_supply_2.0.rst" PIN_TABLE_TARGET=rect-pin-table

rect-gds: rect-layout
	$(RECT_VIEW_MAKE) gds

rect-views: rect-src rect-layout
	$(RECT_VIEW_MAKE) views

rect-signoff: rect-src rect-views
	$(SIGNOFF) run signoff/$(TOP)_rect.toml $(SIGNOFF_FLAGS) --out $(RECT_SIGNOFF)

rect-checks: rect-src rect-layout
	$(RECT_VIEW_MAKE) scan-shift power power-breakdown gated-flops clock-tree
	$(RECT_VIEW_MAKE) xcheck XCHECK_NETLIST=$(RECT_FLOW)/$(TOP).v
	$(MAKE) rect-spare-check rect-check-floorplan

# The spare bars on the routed layout, the area against its own cells without
# the spares, and the pin access, seen failing on release 1.4's layout and on
# one with a wire added over a spare pin
.PHONY: rect-spare-check

RECT_SPARE_CHECK := SPARE_CHECK_DEF=$(RECT_FINAL) SPARE_CHECK_REFERENCE=$(RECT_FINAL) \
  SPARE_CHECK_REPORT=$(RECT_FLOW)/reports/spare_check.txt \
  SPARE_CHECK_OPTIONS='$$(SPARE_CHECK_ACCESS) --reference-without-spares'

rect-spare-check: rect-layout
	$(MAKE) spare-check spare-access-bad $(RECT_SPARE_CHECK)

rect-handoff: rect-views
	$(RECT_VIEW_MAKE) handoff

# The datasheet's pin and supply tables of the rectangle
.PHONY: rect-pin-table

rect-pin-table: rect-layout
	$(RECT_VIEW_MAKE) pin-table

# Pictures of the routed 2.0 layout, spares marked: a large one for the run
# record and a small one for the README
RECT_PICTURE        := runs/2026-12-25-release-2.0.png
RECT_README_PICTURE := doc/bude_chn_layout.png

.PHONY: rect-picture rect-drc-extra

rect-picture: rect-layout
	$(call logged,FLOW_PICTURE_DEF=$(RECT_FINAL) FLOW_PICTURE=$(abspath $(RECT_PICTURE)) FLOW_PICTURE_WIDTH=1400 FLOW_PICTURE_CELLS='spare_g*' \
	  $(PICTURE) flow/picture.tcl,$(RECT_DIR)/rect_picture.log)
	$(call logged,FLOW_PICTURE_DEF=$(RECT_FINAL) FLOW_PICTURE=$(abspath $(RECT_README_PICTURE)) FLOW_PICTURE_WIDTH=640 FLOW_PICTURE_CELLS='spare_g*' \
	  $(PICTURE) flow/picture.tcl,$(RECT_DIR)/rect_readme_picture.log)

# The kit's extra DRC rules on the 2.0 GDS, from a copy of its configuration,
# as drc-extra runs them on the 1.0 GDS
rect-drc-extra: rect-src rect-gds
	@mkdir -p $(RECT_DIR)/signoff
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(TOP)_rect.toml > $(RECT_DIR)/signoff/$(TOP)_rect.toml
	grep -q '^extra_rules = true' $(RECT_DIR)/signoff/$(TOP)_rect.toml
	$(SIGNOFF) run $(RECT_DIR)/signoff/$(TOP)_rect.toml --only drc --out $(RECT_DIR)/signoff/drc_extra

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

# Held to the rectangle's own targets on its global placement, as CI runs it,
# and seen to fail with an input pin moved to the north edge
.PHONY: rect-check-floorplan

rect-check-floorplan: rect-synth
	$(RECT_MAKE) check-floorplan check-floorplan-bad CHECK_PLACED=$(RECT_FLOW)/6_global_place.def

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The configuration against the lock, the design description against the
# sources, the flow through global placement with its floorplan and scan
# check, and sign-off's early checks on the placed DEF. The function checks
# are 2.3's (drain-ci), whose RTL holds 1.5's.
rect-ci: rect-src
	$(SIGNOFF) run signoff/$(TOP)_rect.toml --only lock,design --out $(BUILD)/signoff/rect_ci
	$(MAKE) rect-check-floorplan
	$(SIGNOFF) run signoff/$(TOP)_rect.toml --early $(RECT_FLOW)/6_global_place.def --out $(BUILD)/signoff/rect_early
