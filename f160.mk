# -----------------------------------------------------------------------------
# f160.mk  Release 1.3, the 160 MHz grade of release 1.2
# -----------------------------------------------------------------------------

F160_DIR      := build/f160
F160_SRC      := $(F160_DIR)/src
F160_SYNTH    := $(F160_DIR)/synth
F160_FLOW     := $(F160_DIR)/flow
F160_NETLIST  := $(F160_SYNTH)/$(TOP).v
F160_PATCHES  := $(sort $(wildcard f160/*.patch))
F160_SETTINGS := flow/f160.tcl
F160_SDC      := constraints/$(TOP)_f160_func.sdc
F160_FINAL    := $(F160_FLOW)/11_finish.def
F160_GDS      := $(F160_FLOW)/$(TOP).gds
F160_SIGNOFF  := $(BUILD)/signoff/f160

.PHONY: f160-src f160-bench f160-synth f160-place f160-cts f160-layout f160-gds f160-views f160-signoff f160-checks f160-handoff f160-ci

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The release 1.2 sources, with the grade's patches on top where it has any
$(eval $(call content_key,$(F160_DIR)/src.key,$(LP_DIR)/src.key $(F160_PATCHES)))

$(F160_SRC)/design.json: $(F160_DIR)/src.key $(LP_SRC)/design.json
	rm -rf $(F160_SRC) && mkdir -p $(F160_SRC)
	cp -r $(LP_SRC)/. $(F160_SRC)/
	for patch in $(F160_PATCHES); do patch -d $(F160_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done

f160-src: $(F160_SRC)/design.json

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Without RTL of its own the grade lays out the netlist of release 1.2,
# synthesized for 7.27 ns. A netlist synthesized for 6.25 ns (runs f160-1
# and f160-2) met the clock after the tree's repair by no more than the 1.2
# netlist did, and drew 1.0 mW more at full load and 0.9 mW more by
# sign-off: its logic was larger where the repair of the 1.2 netlist added
# buffers only on the paths that needed them. A patch of the grade's own
# is synthesized for 6.25 ns.
F160_RTL := $(addprefix $(F160_SRC)/,$(RTL_FILES))

ifeq ($(F160_PATCHES),)
$(F160_NETLIST): $(LP_NETLIST)
	@mkdir -p $(F160_SYNTH)
	cp $< $@
else
# Keyed on the content of the RTL, since the copy is made again whenever
# any copied file changes
$(F160_RTL): $(F160_SRC)/design.json ;

$(eval $(call content_key,$(F160_SYNTH)/synth.key,$(F160_RTL) $(F160_SDC) $(SDC_SYNTH) $(SDC_COMMON) tools/bude_chn_synth.tcl))

$(F160_NETLIST): $(F160_SYNTH)/synth.key
	@mkdir -p $(F160_SYNTH)
	$(call logged,$(SYNTHESIS) $(F160_SYNTH) $(F160_SDC) $(F160_RTL),$(F160_SYNTH)/$(TOP).log)
endif

f160-synth: lp-synth $(F160_NETLIST)

# -----------------------------------------------------------------------------
# Layout, views, checks and sign-off
# -----------------------------------------------------------------------------

# Windows of the SRAMs' clock advance on the registers' mean arrival, in ns
F160_SRAM_ADVANCE_slow := 0.05 0.35
F160_SRAM_ADVANCE_fast := 0.02 0.20

# The 1.0 rules run again in the grade's folders with its settings file, its
# SDC (which sources the functional SDC of release 1.2 after setting the
# period) and the tool options of tools.mk among the stages' inputs. The
# netlist rule above replaces the 1.0 one, which make reports as an
# overridden recipe.
#
# The power runs clock the bench at 6.25 ns, and the full load at the
# typical corner is held to 49.16 mW: 40.238 mW of release 1.2 (run
# release-4) x 160 / 137.5 x 1.05. The clock tree check takes the SRAMs'
# scheduled advance on the registers in the windows of plan section 7.5.
# The package carries the grade's functional SDC beside the one it sources.
F160_MAKE := FLOW_DERIVATIVE=$(F160_SETTINGS) $(MAKE) $(F160_TOOL_VARS) \
  BUILD=$(F160_DIR) FLOW_DIR=$(F160_FLOW) SYNTH_DIR=$(F160_SYNTH) \
  SDC_FUNC=$(F160_SDC) SDC_EXTRA=$(SDC_FUNC) \
  FLOW_SETTINGS="$(FLOW_SETTINGS) $(LP_SETTINGS) $(F160_SETTINGS) tools/tools.mk" SIGNOFF_DIR=$(F160_SIGNOFF) \
  PIN_SOURCE=$(LP_FINAL) POWER_PERIOD=6.25 POWER_SDC=$(F160_SDC) POWER_FULL_LIMIT=49.16 \
  CLOCK_SRAM_ADVANCE_slow="$(F160_SRAM_ADVANCE_slow)" CLOCK_SRAM_ADVANCE_fast="$(F160_SRAM_ADVANCE_fast)" \
  HANDOFF_MODES="f160_func func shift capture"


f160-place: f160-synth lp-layout
	$(F160_MAKE) $(F160_FLOW)/7_detail_place.def

f160-cts: f160-synth lp-layout
	$(F160_MAKE) cts

f160-layout: f160-synth lp-layout
	$(F160_MAKE) finish

f160-gds: f160-synth lp-layout
	$(F160_MAKE) gds

f160-views: f160-synth lp-layout
	$(F160_MAKE) views

f160-signoff: f160-src f160-views
	$(SIGNOFF) run signoff/$(TOP)_f160.toml $(SIGNOFF_FLAGS) --out $(F160_SIGNOFF)

f160-checks: f160-layout
	$(F160_MAKE) scan-shift power power-breakdown gated-flops clock-tree
	$(F160_MAKE) xcheck XCHECK_NETLIST=$(F160_FLOW)/$(TOP).v

f160-handoff: f160-views
	$(F160_MAKE) handoff

# Release 1.3 runs the RTL of release 1.2, whose function checks lp-ci runs.
# CI checks the grade's configuration against the lock and its design
# description against the sources.
f160-ci: f160-src
	$(SIGNOFF) run signoff/$(TOP)_f160.toml --only lock,design --out $(BUILD)/signoff/f160_ci

# The clock tree check must fail where the SRAMs' advance lies outside its
# window: here one of 0.50 to 0.60 ns, which no SRAM of the layout reaches
.PHONY: f160-clock-tree-bad

f160-clock-tree-bad: f160-layout
	@if CLOCK_CORNER=slow CLOCK_RESULT=$(F160_FLOW)/clock_sram_bad.txt CLOCK_DEF=$(F160_FINAL) CLOCK_SDC=$(F160_SDC) \
	  CLOCK_SRAM_ADVANCE="0.50 0.60" CLOCK_SPEF=$(F160_FLOW)/10_eco_slow.spef \
	  $(CHECKER) scripts/clock_tree.tcl > $(F160_FLOW)/clock_sram_bad.log 2>&1; then \
	  echo "clock-tree passed SRAMs outside their advance window"; exit 1; fi
	grep '^FAIL clock tree: .* advance limits' $(F160_FLOW)/clock_sram_bad.log
	grep -c 'before the registers. mean (window 0.50 to 0.60)' $(F160_FLOW)/clock_sram_bad.log

# The kit's extra DRC rules on the 1.3 GDS, from a copy of its configuration,
# as drc-extra runs them on the 1.0 GDS
.PHONY: f160-drc-extra f160-picture f160-lef-diff

f160-drc-extra: f160-src f160-gds
	@mkdir -p $(F160_DIR)/signoff
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(TOP)_f160.toml > $(F160_DIR)/signoff/$(TOP)_f160.toml
	grep -q '^extra_rules = true' $(F160_DIR)/signoff/$(TOP)_f160.toml
	$(SIGNOFF) run $(F160_DIR)/signoff/$(TOP)_f160.toml --only drc --out $(F160_DIR)/signoff/drc_extra

# Picture of the routed 1.3 layout for the run record
F160_PICTURE := runs/2026-12-25-release-1.3.png

f160-picture: f160-layout
	$(call logged,FLOW_PICTURE_DEF=$(F160_FINAL) FLOW_PICTURE=$(abspath $(F160_PICTURE)) FLOW_PICTURE_WIDTH=1400 \
	  $(PICTURE) flow/picture.tcl,$(F160_DIR)/f160_picture.log)

# Every line of the 1.3 abstract that differs from the 1.2 abstract, by pin,
# kept in the run record
F160_LEF_DIFF := runs/2026-12-25-release-1.3-lef.txt

f160-lef-diff: lp-views f160-views
	python3 scripts/lef_diff.py $(LP_FLOW)/views/$(TOP).lef $(F160_FLOW)/views/$(TOP).lef $(F160_LEF_DIFF)

# The slack-class script must stop on a line that it cannot read: here a
# file whose second endpoint has lost its slack
.PHONY: slack-classes-bad

slack-classes-bad: scripts/slack_classes.py
	@mkdir -p $(F160_DIR)/slack_bad
	printf 'slack\tendpoint\tstartpoint\tlaunch_clock\tcapture_clock\tdata_arrival\n0.1\ta/D\tb/Q\t1.0\t1.0\t5.0\n\tc/D\td/Q\t1.0\t1.0\t5.0\n' > $(F160_DIR)/slack_bad/endpoints.tsv
	@if python3 scripts/slack_classes.py $(F160_DIR)/slack_bad/endpoints.tsv $(F160_DIR)/slack_bad/classes.txt > $(F160_DIR)/slack_bad/check.log 2>&1; then \
	  echo "slack_classes.py read a line without a slack"; exit 1; fi
	grep 'FAIL slack classes: line 3 has no slack' $(F160_DIR)/slack_bad/check.log
