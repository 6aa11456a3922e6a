# -----------------------------------------------------------------------------
# eco.mk  Release 1.1, SAT as an ECO on the 1.0 database
# -----------------------------------------------------------------------------

# Fixed paths, so that a make run for the ECO's checks that moves BUILD and
# FLOW_DIR still finds the release 1.0 database
ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_FLOW     := $(ECO_DIR)/flow
ECO_BASE     := build/flow
ECO_BASE_DEF := $(ECO_BASE)/11_finish.def
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_NETLIST  := $(ECO_SYNTH)/$(TOP).v
ECO_FINAL    := $(ECO_FLOW)/eco_3_finish.def
ECO_GDS      := $(ECO_FLOW)/$(TOP).gds
ECO_SIGNOFF  := $(BUILD)/signoff/sat

.PHONY: eco-src eco-bench eco-synth eco-layout eco-gds eco-views eco-signoff eco-checks eco-handoff eco-placer-trial eco-drc-extra eco-density eco-ci

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# A copy of the 1.0 sources with the patches applied, and the case files
# that the patched model writes
ECO_COPIED := design.json tools/bench_sim.mk $(RTL_FILES) $(wildcard tb/*.sv tb/*.mk tb/pending tb/models/* model/*.py tests/cases/*)

$(eval $(call content_key,$(ECO_DIR)/src.key,$(ECO_COPIED) $(ECO_PATCHES)))

$(ECO_SRC)/design.json: $(ECO_DIR)/src.key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb model tests $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tools && cp tools/bench_sim.mk $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log

eco-src: $(ECO_SRC)/design.json

# The patched testbench in both simulators, run inside the copy
eco-bench: eco-src
	$(MAKE) -f $(ECO_SRC)/tb/bench.mk bench

# -----------------------------------------------------------------------------
# Synthesis and cones
# -----------------------------------------------------------------------------

ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Keyed on the content of the RTL, since the copy is made again whenever
# any copied file changes
$(ECO_RTL): $(ECO_SRC)/design.json ;

$(eval $(call content_key,$(ECO_SYNTH)/synth.key,$(ECO_RTL) $(SDC_SYNTH) $(SDC_COMMON) tools/bude_chn_synth.tcl))

$(ECO_NETLIST): $(ECO_SYNTH)/synth.key
	@mkdir -p $(ECO_SYNTH)
	$(call logged,$(SYNTHESIS) $(ECO_SYNTH) $(SDC_SYNTH) $(ECO_RTL),$(ECO_SYNTH)/$(TOP).log)

eco-synth: $(ECO_NETLIST)

ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib:$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib:$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

$(ECO_FLOW)/eco_patch.tcl: $(ECO_NETLIST) $(ECO_BASE)/$(TOP).v flow/eco_cones.py eco/changed_registers.txt
	@mkdir -p $(@D)
	$(call logged,python3 flow/eco_cones.py $(ECO_NETLIST) $(ECO_BASE)/$(TOP).v $(ECO_LIBERTY) eco/changed_registers.txt $@ $(ECO_FLOW)/eco_cones.rpt,$(ECO_FLOW)/eco_cones.log)
	@head -6 $(ECO_FLOW)/eco_cones.rpt

# -----------------------------------------------------------------------------
# Layout stages on the 1.0 database
# -----------------------------------------------------------------------------

ECO_ENV := FLOW_BUILD=$(ECO_FLOW) FLOW_ECO_START=$(ECO_BASE) FLOW_NETLIST=$(ECO_NETLIST)

# Keyed on the 1.0 settings alone, which a derivative's make run extends
ECO_SETTINGS := flow/config.tcl flow/checks.tcl

define eco_stage
$(eval $(call content_key,$(ECO_FLOW)/$(1).key,flow/$(1).tcl $(ECO_SETTINGS) $(2)))
$(ECO_FLOW)/$(1).def: $(ECO_FLOW)/$(1).key
	$$(call logged,$(ECO_ENV) $(LAYOUT) flow/$(1).tcl,$(ECO_FLOW)/$(1).log)
endef

$(eval $(call eco_stage,eco_1_patch,$(ECO_FLOW)/eco_patch.tcl $(ECO_BASE_DEF) $(ECO_BASE)/scan_chains.txt))
$(eval $(call eco_stage,eco_2_repair,$(ECO_FLOW)/eco_1_patch.def $(SDC_FUNC) $(SDC_COMMON)))
$(eval $(call eco_stage,eco_3_finish,$(ECO_FLOW)/eco_2_repair.def))

eco-layout: $(ECO_FINAL)

$(eval $(call content_key,$(ECO_FLOW)/gds.key,flow/gds_merge.py $(ECO_FINAL)))

$(ECO_GDS): $(ECO_FLOW)/gds.key
	$(call logged,$(GDS_MERGE) flow/gds_merge.py $(ECO_FINAL) $@,$(ECO_FLOW)/gds.log)

eco-gds: $(ECO_GDS)

# -----------------------------------------------------------------------------
# Views, checks and sign-off of the ECO
# -----------------------------------------------------------------------------

# The 1.0 rules run again with the ECO's folders and final stage. In that run
# the rules above for the ECO's netlist and GDS replace the 1.0 rules of the
# same targets, which make reports as overridden recipes. The ECO stages key
# on ECO_BASE_DEF, not on FINAL_DEF, which this run points at the ECO's own
# final DEF.
ECO_MAKE := FLOW_VIEW_STAGE=eco_3_finish FLOW_VIEW_SPEF=eco_2_repair $(MAKE) \
  BUILD=$(ECO_DIR) FLOW_DIR=$(ECO_FLOW) FINAL_DEF=$(ECO_FINAL) GDS=$(ECO_GDS) \
  SIGNOFF_DIR=$(ECO_SIGNOFF) CLOCK_SPEF_BASE=$(ECO_FLOW)/eco_2_repair \
  POWER_LAYOUT=$(ECO_FINAL) POWER_SPEF=$(ECO_FLOW)/eco_2_repair.spef \
  HANDOFF_SPEF=$(ECO_FLOW)/eco_2_repair.spef HANDOFF_SPEF_slow=$(ECO_FLOW)/eco_2_repair_slow.spef \
  HANDOFF_SPEF_fast=$(ECO_FLOW)/eco_2_repair_fast.spef

eco-views: $(ECO_GDS)
	$(ECO_MAKE) views

eco-signoff: eco-src eco-views check-eco-frozen
	$(SIGNOFF) run signoff/$(TOP)_sat.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

eco-checks: eco-layout
	$(ECO_MAKE) scan-shift power gated-flops clock-tree
	$(ECO_MAKE) xcheck XCHECK_NETLIST=$(ECO_FLOW)/$(TOP).v

eco-handoff: eco-views
	$(ECO_MAKE) handoff

# The kit's density rules on the ECO's GDS, from a copy of its configuration
# with density = true, which the whole run leaves out. The block carries no
# fill, so this run fails on the minimum densities (run record of release 1.1).
eco-density: eco-src $(ECO_GDS)
	@mkdir -p $(ECO_DIR)/signoff
	sed 's/^extra_rules = false/extra_rules = false\ndensity = true/' signoff/$(TOP)_sat.toml > $(ECO_DIR)/signoff/$(TOP)_sat_density.toml
	grep -q '^density = true' $(ECO_DIR)/signoff/$(TOP)_sat_density.toml
	$(SIGNOFF) run $(ECO_DIR)/signoff/$(TOP)_sat_density.toml --only drc --out $(ECO_DIR)/signoff/drc_density

# The placer trial of the datasheet on the ECO's abstract
eco-placer-trial: eco-views
	$(ECO_MAKE) placer-trial

# The kit's extra DRC rules on the ECO's GDS, from a copy of its configuration,
# as drc-extra runs them on the 1.0 GDS
eco-drc-extra: eco-src $(ECO_GDS)
	@mkdir -p $(ECO_DIR)/signoff
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(TOP)_sat.toml > $(ECO_DIR)/signoff/$(TOP)_sat.toml
	grep -q '^extra_rules = true' $(ECO_DIR)/signoff/$(TOP)_sat.toml
	$(SIGNOFF) run $(ECO_DIR)/signoff/$(TOP)_sat.toml --only drc --out $(ECO_DIR)/signoff/drc_extra

# The ECO configuration against the lock and the sources, for CI. Its RTL
# is part of every later release's, whose bench, coverage and mutants CI
# runs, so those of 1.1 run in make signoff alone, to keep CI within 20
# minutes once release 2.2's checks joined it.
eco-ci: eco-src
	$(SIGNOFF) run signoff/$(TOP)_sat.toml --only lock,design --out $(BUILD)/signoff/sat_ci

# -----------------------------------------------------------------------------
# Frozen exceptions
# -----------------------------------------------------------------------------

# The except list of the ECO configuration is generated from the two layouts
# and kept in the repository. The sign-off target fails when it is stale.
ECO_FROZEN   := signoff/$(TOP)_sat.frozen.toml
ECO_PATTERNS := eco_sat_*,u_regs.sat*,u_regs.u_sat_gate*,u_rndsat.sat_*,u_rndsat.u_sat_gate*

.PHONY: eco-frozen check-eco-frozen

eco-frozen: $(ECO_FINAL) $(ECO_BASE_DEF)
	python3 scripts/frozen_except.py $(ECO_BASE_DEF) $(ECO_FINAL) '$(ECO_PATTERNS)' $(ECO_FROZEN)

check-eco-frozen: $(ECO_FINAL) $(ECO_BASE_DEF)
	@mkdir -p $(ECO_DIR)
	python3 scripts/frozen_except.py $(ECO_BASE_DEF) $(ECO_FINAL) '$(ECO_PATTERNS)' $(ECO_DIR)/frozen.toml
	cmp -s $(ECO_DIR)/frozen.toml $(ECO_FROZEN) || { echo "FAIL $(ECO_FROZEN) is stale: run make eco-frozen"; exit 1; }

# -----------------------------------------------------------------------------
# Picture of the ECO
# -----------------------------------------------------------------------------

# Kept in the run record, and redrawn on every call for the same reason as
# the floorplan picture
ECO_PICTURE     := runs/2026-12-24-eco-sat.png
ECO_PICTURE_LOG := $(ECO_DIR)/eco_picture.log

.PHONY: eco-picture

$(ECO_PICTURE): FORCE scripts/eco_picture.py $(ECO_BASE_DEF) $(ECO_FINAL)
	@mkdir -p $(ECO_DIR)
	$(call logged,$(PIN_CPUS) $(PYTHON_EXE) scripts/eco_picture.py $(ECO_BASE_DEF) $(ECO_FINAL) $@,$(ECO_PICTURE_LOG))
	@cat $(ECO_PICTURE_LOG)

eco-picture: $(ECO_PICTURE)
