# -----------------------------------------------------------------------------
# handoff.mk  Hand-off package for chip integration
# -----------------------------------------------------------------------------

# Parasitics of the final netlist: typical RC, and the corner extractions
# from which the slow and fast views are written
HANDOFF_SPEF      ?= $(FLOW_DIR)/10_eco.spef
HANDOFF_SPEF_slow ?= $(FLOW_DIR)/10_eco_slow.spef
HANDOFF_SPEF_typ  ?= $(HANDOFF_SPEF)
HANDOFF_SPEF_fast ?= $(FLOW_DIR)/10_eco_fast.spef

HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work

# Outline of the abstract, L or rect, and the notch of the L in um, from the
# frozen outline
HANDOFF_OUTLINE ?= L
HANDOFF_NOTCH   ?= 1036.32 691.74 2072.64 1383.48

HANDOFF_SHAPE := --outline $(HANDOFF_OUTLINE) $(if $(filter L,$(HANDOFF_OUTLINE)),--notch $(HANDOFF_NOTCH))

HANDOFF_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
HANDOFF_MODES     := func shift capture
HANDOFF_LOADS     := idle partial full

# Sign-off corner of each timing view
HANDOFF_SIGNOFF_slow := slow_1p08V_125C
HANDOFF_SIGNOFF_typ  := typ_1p20V_25C
HANDOFF_SIGNOFF_fast := fast_1p32V_m40C

.PHONY: handoff check-views check-views-bad pin-table check-pin-table integration-figures port-slack port-slack-bad placer-trial

# GDS, VIEW_DIR and SIGNOFF_DIR are set further down the Makefile, so the
# prerequisites below that name them are expanded a second time, once the
# whole Makefile has been read
.SECONDEXPANSION:

# -----------------------------------------------------------------------------
# Files of the package
# -----------------------------------------------------------------------------

HANDOFF_CORNERS := slow typ fast

HANDOFF_VIEWS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES) common,$(HANDOFF_DIR)/sdc/$(TOP)_$(mode).sdc)
HANDOFF_POWER   := $(foreach load,$(HANDOFF_LOADS),$(HANDOFF_DIR)/power/$(load).rpt)
HANDOFF_FIGURES := $(HANDOFF_DIR)/clock_insertion.txt $(HANDOFF_DIR)/ir_drop.txt
HANDOFF_RECORD  := $(HANDOFF_DIR)/check_views.txt

HANDOFF_SPEFS   := $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP)_fast.spef

HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_VIEWS) \
                 $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v $(HANDOFF_SPEFS) \
                 $(HANDOFF_SDC) $(HANDOFF_POWER) $(HANDOFF_FIGURES)

handoff_copy = @mkdir -p $(@D) && cp $< $@ && echo "copied $< to $@"

$(HANDOFF_DIR)/$(TOP).gds: $$(GDS)
	$(handoff_copy)

$(HANDOFF_DIR)/$(TOP).lef: $$(VIEW_DIR)/$(TOP).lef
	$(handoff_copy)

$(HANDOFF_DIR)/$(TOP)_%.lib: $$(VIEW_DIR)/$(TOP)_%.lib
	$(handoff_copy)

$(HANDOFF_DIR)/$(TOP).spef: $$(HANDOFF_SPEF)
	$(handoff_copy)

$(HANDOFF_DIR)/$(TOP)_slow.spef: $$(HANDOFF_SPEF_slow)
	$(handoff_copy)

$(HANDOFF_DIR)/$(TOP)_fast.spef: $$(HANDOFF_SPEF_fast)
	$(handoff_copy)

$(HANDOFF_DIR)/%.v: $(FLOW_DIR)/%.v
	$(handoff_copy)

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	$(handoff_copy)

$(HANDOFF_DIR)/power/%.rpt: $(POWER_DIR)/%.rpt
	$(handoff_copy)

# Written by the layout stages beside the final DEF, and by the power run
$(FLOW_DIR)/$(TOP)_pg.v $(FLOW_DIR)/$(TOP).spef $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast): $$(FINAL_DEF) ;
$(foreach load,$(HANDOFF_LOADS),$(POWER_DIR)/$(load).rpt): $(POWER_DIR)/summary.txt ;

# -----------------------------------------------------------------------------
# Measured figures
# -----------------------------------------------------------------------------

FIGURE_DIR := $(HANDOFF_WORK)/figures
FIGURE_ENV  = FIGURE_CORNER=$* FIGURE_DEF=$(FINAL_DEF) FIGURE_SPEF=$(HANDOFF_SPEF_$*) FIGURE_RESULT=$@

# Insertion delay of clk and pclk, nominal and without a driver on the pins
$(FIGURE_DIR)/clock_insertion_%.txt: $$(FINAL_DEF) $$(HANDOFF_SPEF_$$*) scripts/clock_insertion.tcl $(SDC_FUNC) $(SDC_COMMON)
	@mkdir -p $(@D)
	$(call logged,$(FIGURE_ENV) $(LAYOUT) scripts/clock_insertion.tcl,$(FIGURE_DIR)/clock_insertion_$*.log)

# Static drop of both rails under the full-load activity
$(FIGURE_DIR)/ir_drop_%.txt: $$(FINAL_DEF) $$(HANDOFF_SPEF_$$*) scripts/ir_drop.tcl $(POWER_DIR)/workload.saif
	@mkdir -p $(@D)
	$(call logged,$(FIGURE_ENV) FIGURE_SAIF=$(POWER_DIR)/workload.saif $(LAYOUT) scripts/ir_drop.tcl,$(FIGURE_DIR)/ir_drop_$*.log)

# One table of all corners
join_figures = @mkdir -p $(@D) && { head -n 1 $<; for part in $^; do tail -n +2 $$part; done; } > $@ && cat $@

$(HANDOFF_DIR)/clock_insertion.txt: $(foreach corner,$(HANDOFF_CORNERS),$(FIGURE_DIR)/clock_insertion_$(corner).txt)
	$(join_figures)

$(HANDOFF_DIR)/ir_drop.txt: $(foreach corner,$(HANDOFF_CORNERS),$(FIGURE_DIR)/ir_drop_$(corner).txt)
	$(join_figures)

integration-figures: $(HANDOFF_FIGURES)

# Worst slack of each port group in the functional mode, for section 5.2 of
# the datasheet, from sign-off's timing records
PORT_SLACK_BAD := $(HANDOFF_WORK)/port_slack_bad

port-slack: scripts/port_slack.py
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/port_slack.py $(SIGNOFF_DIR) $(HANDOFF_WORK)/port_slack.txt

# The script must fail on a record with one slack line cut short
port-slack-bad: scripts/port_slack.py
	@mkdir -p $(PORT_SLACK_BAD)/timing/func
	cp -r $(SIGNOFF_DIR)/timing/func/slow_1p08V_125C $(SIGNOFF_DIR)/timing/func/fast_1p32V_m40C $(PORT_SLACK_BAD)/timing/func/
	perl -i -pe 's/^(slack\t\S+\t[^\t]+\t\S+\t\S+)\t.*$$/$$1/ if /^slack\t/ && !$$done++' $(PORT_SLACK_BAD)/timing/func/slow_1p08V_125C/sta.tsv
	@if python3 scripts/port_slack.py $(PORT_SLACK_BAD) > $(PORT_SLACK_BAD)/check.log 2>&1; then \
	  echo "port_slack.py read a cut slack line"; exit 1; fi
	grep 'cannot read the slack line' $(PORT_SLACK_BAD)/check.log

# A trial of OpenROAD's global placer on the abstract's L outline (datasheet,
# section 1): not a check, its lines are quoted in the datasheet
TRIAL_DIR := $(HANDOFF_WORK)/placer_trial

placer-trial: $(HANDOFF_DIR)/$(TOP).lef scripts/placer_trial.tcl
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	TRIAL_LEF=$(HANDOFF_DIR)/$(TOP).lef TRIAL_DIR=$(TRIAL_DIR) TRIAL_RESULT=$(TRIAL_DIR)/result.txt \
	  $(PIN_CPUS) openroad -no_splash -exit scripts/placer_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/trial.log; exit 1; }
	grep -h -e 'IFP-0103' -e 'GPL-0017' -e 'GPL-0019' -e 'GPL-0301' $(TRIAL_DIR)/trial.log >> $(TRIAL_DIR)/result.txt || true
	cat $(TRIAL_DIR)/result.txt

# -----------------------------------------------------------------------------
# Pin tables of the datasheet
# -----------------------------------------------------------------------------

# Signal pins first, supply straps second
# The make target that writes them
PIN_TABLE_TARGET ?= pin-table

PIN_TABLES ?= doc/integration_pins.rst doc/integration_supply.rst

# $(call pin_table,prefix)
pin_table = $(PIN_CPUS) $(PYTHON_EXE) scripts/pin_table.py $(FINAL_DEF) $(addprefix $(1),$(PIN_TABLES)) $(HANDOFF_SHAPE)

pin-table: $$(FINAL_DEF) scripts/pin_table.py scripts/def_layout.py
	$(call pin_table,)

# The committed tables must be those of the layout handed off
check-pin-table: $$(FINAL_DEF) scripts/pin_table.py scripts/def_layout.py
	@mkdir -p $(sort $(dir $(addprefix $(HANDOFF_WORK)/,$(PIN_TABLES))))
	$(call pin_table,$(HANDOFF_WORK)/)
	@for table in $(PIN_TABLES); do \
	  cmp -s $$table $(HANDOFF_WORK)/$$table || { echo "FAIL pin tables: $$table differs from $(FINAL_DEF); run make $(PIN_TABLE_TARGET)"; exit 1; }; \
	done
	@echo "PASS pin tables: $(PIN_TABLES) agree with $(FINAL_DEF)"

# -----------------------------------------------------------------------------
# View check
# -----------------------------------------------------------------------------

CHECK_VIEWS_INPUTS := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_VIEWS) $$(FINAL_DEF) \
                      scripts/check_views.py scripts/def_layout.py

# $(call check_views,lef,record[,gds])
check_views = $(PIN_CPUS) $(PYTHON_EXE) scripts/check_views.py --lef $(1) --def $(FINAL_DEF) \
  --gds $(or $(3),$(HANDOFF_DIR)/$(TOP).gds) --layer-map $(HANDOFF_LAYER_MAP) $(HANDOFF_SHAPE) \
  $(foreach corner,$(HANDOFF_CORNERS),--view $(corner) $(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_SIGNOFF_$(corner))) \
  --timing $(SIGNOFF_DIR)/timing --signoff-report $(SIGNOFF_DIR)/report.json --record $(2)

# A manifest of an earlier package never stands beside a failed check
check-views: $(CHECK_VIEWS_INPUTS)
	rm -f $(HANDOFF_DIR)/MANIFEST.txt
	$(call check_views,$(HANDOFF_DIR)/$(TOP).lef,$(HANDOFF_RECORD))

# The check must fail on a copy of the LEF with m_axis_tdata[0] moved half a
# track north and the first Metal4 obstruction removed. The L must also fail
# without the OVERLAP outline and with the outline moved a site east, the
# rectangle with SIZE a site wider, with an OVERLAP outline a site narrower
# than the die, and on a GDS with a Metal1 shape a site west of the die.
VIEWS_BAD := $(HANDOFF_WORK)/bad

# Metal1 shape on GDS layer 8/0, a site west of the die
STRAY_SHAPE := import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  layout.top_cell().shapes(layout.layer(8, 0)).insert(db.DBox(-0.48, 10.0, 0.0, 10.2)); layout.write(sys.argv[2])

check-views-bad: $(CHECK_VIEWS_INPUTS)
	@mkdir -p $(VIEWS_BAD)
	perl -ne 'if (/^  PIN m_axis_tdata\[0\]$$/) { $$pin = 1 }' \
	  -e 'if ($$pin && s/^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)/sprintf("%s%s %.3f %s %.3f", $$1, $$2, $$3 + 0.42, $$4, $$5 + 0.42)/e) { $$pin = 0 }' \
	  -e 'if (/^  OBS$$/) { $$obs = 1 }' \
	  -e 'if ($$obs && /^\s+LAYER Metal4 ;/) { $$gap = 1; print; next }' \
	  -e 'if ($$gap && /^\s+RECT/) { $$gap = 0; next }' \
	  -e 'print' $(HANDOFF_DIR)/$(TOP).lef > $(VIEWS_BAD)/$(TOP).lef
	@[ $$(diff $(HANDOFF_DIR)/$(TOP).lef $(VIEWS_BAD)/$(TOP).lef | grep -c '^<') -eq 2 ] || { echo "LEF copy not corrupted as intended"; exit 1; }
	@if $(call check_views,$(VIEWS_BAD)/$(TOP).lef,$(VIEWS_BAD)/check_views.txt) > $(VIEWS_BAD)/check.log 2>&1; then \
	  echo "check-views passed a LEF with a moved pin and an open gap"; exit 1; fi
	grep '^FAIL pins/shapes: 1 pins differ: m_axis_tdata\[0\] Metal3 .* in the LEF' $(VIEWS_BAD)/check.log
	grep '^FAIL cover/lef: Metal4 leaves' $(VIEWS_BAD)/check.log
ifeq ($(HANDOFF_OUTLINE),rect)
	perl -pe 's/^(\s+SIZE\s+)(\S+)/sprintf("%s%.3f", $$1, $$2 + 0.48)/e' $(HANDOFF_DIR)/$(TOP).lef > $(VIEWS_BAD)/wide_size.lef
	perl -pe '($$width, $$height) = ($$1, $$2) if /^\s+SIZE\s+(\S+) BY (\S+)/;' \
	  -e '$$_ .= sprintf("    LAYER OVERLAP ;\n     RECT 0.000 0.000 %.3f %.3f ;\n", $$width - 0.48, $$height) if /^  OBS$$/' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(VIEWS_BAD)/narrow_outline.lef
	@[ $$(diff $(HANDOFF_DIR)/$(TOP).lef $(VIEWS_BAD)/wide_size.lef | grep -c '^<') -eq 1 ] || { echo "SIZE not widened as intended"; exit 1; }
	@[ $$(diff $(HANDOFF_DIR)/$(TOP).lef $(VIEWS_BAD)/narrow_outline.lef | grep -c '^>') -eq 2 ] || { echo "OVERLAP outline not added as intended"; exit 1; }
	@for copy in wide_size narrow_outline; do \
	  if $(call check_views,$(VIEWS_BAD)/$$copy.lef,$(VIEWS_BAD)/$$copy.txt) > $(VIEWS_BAD)/$$copy.log 2>&1; then \
	    echo "check-views passed $(VIEWS_BAD)/$$copy.lef"; exit 1; fi; \
	done
	grep '^FAIL lef/size: SIZE ' $(VIEWS_BAD)/wide_size.log
	grep '^FAIL outline/lef: SIZE, without an OVERLAP shape, differs from the die' $(VIEWS_BAD)/wide_size.log
	grep '^FAIL outline/lef: OVERLAP differs from the die' $(VIEWS_BAD)/narrow_outline.log
	$(PIN_CPUS) $(PYTHON_EXE) -c '$(STRAY_SHAPE)' $(HANDOFF_DIR)/$(TOP).gds $(VIEWS_BAD)/stray_shape.gds
	@if $(call check_views,$(HANDOFF_DIR)/$(TOP).lef,$(VIEWS_BAD)/stray_shape.txt,$(VIEWS_BAD)/stray_shape.gds) > $(VIEWS_BAD)/stray_shape.log 2>&1; then \
	  echo "check-views passed $(VIEWS_BAD)/stray_shape.gds"; exit 1; fi
	grep '^FAIL die/gds: shapes outside the die .* Metal1 8/0 1 shapes within (-0.48 10 0 10.2)' $(VIEWS_BAD)/stray_shape.log
else
	perl -ne 'print unless /^\s+LAYER OVERLAP ;/ .. /^\s+POLYGON/' $(HANDOFF_DIR)/$(TOP).lef > $(VIEWS_BAD)/no_outline.lef
	perl -pe 's/(-?[\d.]+) (-?[\d.]+)/sprintf("%.3f %s", $$1 + 0.48, $$2)/ge if /^\s+POLYGON/' $(HANDOFF_DIR)/$(TOP).lef > $(VIEWS_BAD)/moved_outline.lef
	@[ $$(diff $(HANDOFF_DIR)/$(TOP).lef $(VIEWS_BAD)/no_outline.lef | grep -c '^<') -eq 2 ] || { echo "OVERLAP outline not removed as intended"; exit 1; }
	@[ $$(diff $(HANDOFF_DIR)/$(TOP).lef $(VIEWS_BAD)/moved_outline.lef | grep -c '^<') -eq 1 ] || { echo "OVERLAP outline not moved as intended"; exit 1; }
	@for copy in no_outline moved_outline; do \
	  if $(call check_views,$(VIEWS_BAD)/$$copy.lef,$(VIEWS_BAD)/$$copy.txt) > $(VIEWS_BAD)/$$copy.log 2>&1; then \
	    echo "check-views passed $(VIEWS_BAD)/$$copy.lef"; exit 1; fi; \
	done
	grep '^FAIL outline/lef: no OVERLAP shape' $(VIEWS_BAD)/no_outline.log
	grep '^FAIL outline/lef: OVERLAP differs from the L' $(VIEWS_BAD)/moved_outline.log
endif

# -----------------------------------------------------------------------------
# Package
# -----------------------------------------------------------------------------

# The manifest is written last, so a failed check leaves none
$(HANDOFF_DIR)/MANIFEST.txt: FORCE check-views check-pin-table $(HANDOFF_FILES)
	@{ echo "commit  $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain | wc -l); \
	  if [ $$changed -eq 0 ]; then echo "tree    clean"; else echo "tree    not clean, $$changed paths changed or untracked"; fi; \
	  echo "final   $(FINAL_DEF) sha256 $$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1)"; \
	  echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES) $(HANDOFF_RECORD)); } > $@.part
	mv $@.part $@
	@cat $@

handoff: $(HANDOFF_DIR)/MANIFEST.txt
