# -----------------------------------------------------------------------------
# lp.mk  Release 1.2, the low-power layout of release 1.1
# -----------------------------------------------------------------------------

LP_DIR      := build/lp
LP_SRC      := $(LP_DIR)/src
LP_SYNTH    := $(LP_DIR)/synth
LP_FLOW     := $(LP_DIR)/flow
LP_NETLIST  := $(LP_SYNTH)/$(TOP).v
LP_PATCHES  := $(sort $(wildcard lp/*.patch))
LP_SETTINGS := flow/lp.tcl
LP_FINAL    := $(LP_FLOW)/11_finish.def
LP_GDS      := $(LP_FLOW)/$(TOP).gds
LP_SIGNOFF  := $(BUILD)/signoff/lp

.PHONY: lp-src lp-bench lp-synth lp-layout lp-gds lp-views lp-signoff lp-checks lp-handoff lp-ci

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The 1.1 sources with the release 1.2 patches on top
$(eval $(call content_key,$(LP_DIR)/src.key,$(ECO_DIR)/src.key $(LP_PATCHES)))

$(LP_SRC)/design.json: $(LP_DIR)/src.key $(ECO_SRC)/design.json
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/. $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done

lp-src: $(LP_SRC)/design.json

# The locked testbench with its 1.1 patch, on the patched RTL
lp-bench: lp-src
	cd $(LP_SRC) && $(MAKE) -f tb/bench.mk bench

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

LP_RTL := $(addprefix $(LP_SRC)/,$(RTL_FILES))

# Keyed on the content of the RTL, since the copy is made again whenever
# any copied file changes
$(LP_RTL): $(LP_SRC)/design.json ;

$(eval $(call content_key,$(LP_SYNTH)/synth.key,$(LP_RTL) $(SDC_SYNTH) $(SDC_COMMON) tools/bude_chn_synth.tcl))

$(LP_NETLIST): $(LP_SYNTH)/synth.key
	@mkdir -p $(LP_SYNTH)
	$(call logged,$(SYNTHESIS) $(LP_SYNTH) $(SDC_SYNTH) $(LP_RTL),$(LP_SYNTH)/$(TOP).log)

lp-synth: $(LP_NETLIST)

# -----------------------------------------------------------------------------
# Layout, views, checks and sign-off
# -----------------------------------------------------------------------------

# The 1.0 rules run again in the derivative's folders, with its settings
# file and the tool options of tools.mk among the stages' inputs. As in the
# ECO's runs, the netlist rule above replaces the 1.0 one, which make reports
# as an overridden recipe. The full load is held to 48.61 mW at the typical
# corner, 10% below the 54.015 mW of release 1.1 (run release-2).
LP_MAKE := FLOW_DERIVATIVE=$(LP_SETTINGS) $(MAKE) $(LP_TOOL_VARS) \
  BUILD=$(LP_DIR) FLOW_DIR=$(LP_FLOW) SYNTH_DIR=$(LP_SYNTH) \
  FLOW_SETTINGS="$(FLOW_SETTINGS) $(LP_SETTINGS) tools/tools.mk" SIGNOFF_DIR=$(LP_SIGNOFF) \
  PIN_SOURCE=$(ECO_FINAL) POWER_FULL_LIMIT=48.61

lp-layout: lp-synth eco-layout
	$(LP_MAKE) finish

lp-gds: lp-synth eco-layout
	$(LP_MAKE) gds

lp-views: lp-synth eco-layout
	$(LP_MAKE) views

lp-signoff: lp-src lp-views
	$(SIGNOFF) run signoff/$(TOP)_lp.toml $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF)

lp-checks: lp-layout
	$(LP_MAKE) scan-shift power power-breakdown gated-flops clock-tree
	$(LP_MAKE) xcheck XCHECK_NETLIST=$(LP_FLOW)/$(TOP).v

lp-handoff: lp-views
	$(LP_MAKE) handoff

# The release 1.2 configuration against the lock and the sources, for CI;
# its function checks run in make signoff alone, as 1.1's do
lp-ci: lp-src
	$(SIGNOFF) run signoff/$(TOP)_lp.toml --only lock,design --out $(BUILD)/signoff/lp_ci

# The kit's extra DRC rules on the 1.2 GDS, from a copy of its configuration,
# as drc-extra runs them on the 1.0 GDS
.PHONY: lp-drc-extra

lp-drc-extra: lp-src lp-gds
	@mkdir -p $(LP_DIR)/signoff
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(TOP)_lp.toml > $(LP_DIR)/signoff/$(TOP)_lp.toml
	grep -q '^extra_rules = true' $(LP_DIR)/signoff/$(TOP)_lp.toml
	$(SIGNOFF) run $(LP_DIR)/signoff/$(TOP)_lp.toml --only drc --out $(LP_DIR)/signoff/drc_extra

# Picture of the routed 1.2 layout for the run record
LP_PICTURE := runs/2026-12-24-release-1.2.png

.PHONY: lp-picture

lp-picture: lp-layout
	$(call logged,FLOW_PICTURE_DEF=$(LP_FINAL) FLOW_PICTURE=$(abspath $(LP_PICTURE)) FLOW_PICTURE_WIDTH=1400 \
	  $(PICTURE) flow/picture.tcl,$(LP_DIR)/lp_picture.log)

# Every line of the 1.2 abstract that differs from the 1.1 abstract, by pin,
# kept in the run record
LP_LEF_DIFF := runs/2026-12-24-release-1.2-lef.txt

.PHONY: lp-lef-diff

lp-lef-diff: eco-views lp-views
	python3 scripts/lef_diff.py $(ECO_FLOW)/views/$(TOP).lef $(LP_FLOW)/views/$(TOP).lef $(LP_LEF_DIFF)
