# -----------------------------------------------------------------------------
# fill.mk  Release 2.1, release 2.0 with density fill
# -----------------------------------------------------------------------------

# The layout that takes the fill: release 2.0's, or release 2.2's when a
# sub-make sets FILL_FROM to BIST and its own folders
FILL_FROM            := RECT
FILL_FROM_TARGET      = $(call lowercase,$(FILL_FROM))
FILL_LAYOUT_DEF       = $($(FILL_FROM)_FINAL)
FILL_LAYOUT_GDS       = $($(FILL_FROM)_GDS)
FILL_LAYOUT_NETLIST   = $($(FILL_FROM)_NETLIST)
FILL_LAYOUT_FLOW      = $($(FILL_FROM)_FLOW)
FILL_LAYOUT_SIGNOFF   = $($(FILL_FROM)_SIGNOFF)
FILL_LAYOUT_MAKE      = $($(FILL_FROM)_VIEW_MAKE)
FILL_LAYOUT_POWER     = $($(FILL_FROM)_DIR)/power
FILL_LAYOUT_SETTINGS  = $($(FILL_FROM)_SETTINGS)
FILL_LAYOUT_TARGETS   = $(FILL_FROM_TARGET)-gds $(FILL_FROM_TARGET)-layout
FILL_LAYOUT_SRC       = $(FILL_FROM_TARGET)-src
FILL_LAYOUT_VIEWS     = $(FILL_FROM_TARGET)-views
FILL_CONFIG          := signoff/$(TOP)_fill.toml

lowercase = $(subst B,b,$(subst C,c,$(subst E,e,$(subst I,i,$(subst R,r,$(subst S,s,$(subst T,t,$(1))))))))

FILL_DIR      := build/fill
FILL_GDS      := $(FILL_DIR)/$(TOP).gds
FILL_DATABASE := $(FILL_DIR)/$(TOP).def
FILL_SIGNOFF  := $(BUILD)/signoff/fill
FILL_BASE     := $(FILL_DIR)/timing/base
FILL_TIMED    := $(FILL_DIR)/timing/fill

# Keep-outs round the SRAMs, the block's pins and, on Metal1 and Metal2, the
# spare cells, um (plan section 16.3)
FILL_MACRO_HALO := 2
FILL_PIN_HALO   := 2
FILL_SPARE_HALO := 1

# Guard of the clock wires and of the wires of paths near failing: um beside
# them on their layer, and round them on the layers above and below (plan
# section 16.4)
FILL_CLOCK_GUARD    := 1.0 0.5
FILL_CRITICAL_GUARD := 1.0 0
FILL_MARGIN_NS      := 0.3

FILL_MODES       := func shift capture
FILL_SDC_func    := $(F160_SDC)
FILL_SDC_shift   := $(SDC_SHIFT)
FILL_SDC_capture := constraints/$(TOP)_capture.sdc

.PHONY: fill-gds fill-timing fill-timing-bad fill-clock fill-check fill-check-bad fill-frozen fill-frozen-bad fill-signoff fill-checks \
  fill-handoff fill-picture fill-ci

# -----------------------------------------------------------------------------
# Timing without fill, and the guarded wires
# -----------------------------------------------------------------------------

FILL_TIMING_INPUTS := $(FILL_LAYOUT_DEF) flow/fill_extract.tcl flow/fill_timing.tcl flow/config.tcl flow/checks.tcl \
  $(FILL_LAYOUT_SETTINGS) $(F160_SDC) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON) $(FILL_SDC_capture)

# Keys on the content of files that rect.mk builds, which are not made again
# from here: its sub-make knows their own settings
define inputs_key
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call fill_timing,folder,tiles): extraction, then each mode at both corners
define fill_timing
	@rm -rf $(1) && mkdir -p $(1)
	$(call logged,FLOW_BUILD=$(1) FLOW_NETLIST=$(FILL_LAYOUT_NETLIST) FLOW_SDC=$(F160_SDC) FLOW_DERIVATIVE=$(FILL_LAYOUT_SETTINGS) \
	  FILL_DEF=$(FILL_LAYOUT_DEF) FILL_BOXES=$(2) FILL_SPEF_BASE=$(1)/extract $(LAYOUT) flow/fill_extract.tcl,$(1)/extract.log)
	for mode in $(FILL_MODES); do \
	  case $$mode in func) sdc=$(FILL_SDC_func) ;; shift) sdc=$(FILL_SDC_shift) ;; capture) sdc=$(FILL_SDC_capture) ;; esac; \
	  FLOW_BUILD=$(1) FLOW_NETLIST=$(FILL_LAYOUT_NETLIST) FLOW_SDC=$$sdc FLOW_DERIVATIVE=$(FILL_LAYOUT_SETTINGS) \
	    FILL_DEF=$(FILL_LAYOUT_DEF) FILL_SPEF_BASE=$(1)/extract FILL_MODE=$$mode FILL_RESULT=$(1)/$$mode.txt \
	    FILL_NETS=$(1)/$${mode}_nets.txt FILL_ENDPOINTS=$(1)/$${mode}_endpoints.txt \
	    FILL_MARGIN_NS=$(FILL_MARGIN_NS) FILL_ENDPOINT_NS=1.5 \
	    $(LAYOUT) flow/fill_timing.tcl > $(1)/$$mode.log 2>&1 || { tail -25 $(1)/$$mode.log; exit 1; }; \
	done
endef

$(eval $(call inputs_key,$(FILL_DIR)/base.key,$(FILL_TIMING_INPUTS)))

$(FILL_BASE)/capture.txt: $(FILL_DIR)/base.key
	$(call fill_timing,$(FILL_BASE),)

$(eval $(call inputs_key,$(FILL_DIR)/guard.key,$(FILL_BASE)/capture.txt flow/fill_guard.py))

$(FILL_DIR)/guard.key: $(FILL_BASE)/capture.txt

FILL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

$(FILL_DIR)/guard_clock.boxes: $(FILL_DIR)/guard.key
	python3 flow/fill_guard.py $(FILL_LAYOUT_DEF) $(foreach mode,$(FILL_MODES),$(FILL_BASE)/$(mode)_nets.txt) \
	  --tech-lef $(FILL_LEF)/sg13g2_tech.lef --cell-lef $(FILL_LEF)/sg13g2_stdcell.lef \
	  --clock-out $(FILL_DIR)/guard_clock.boxes --critical-out $(FILL_DIR)/guard_critical.boxes \
	  --spare-out $(FILL_DIR)/spares.boxes

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

$(eval $(call inputs_key,$(FILL_DIR)/fill.key,$(FILL_LAYOUT_GDS) $(FILL_DIR)/guard_clock.boxes $(FILL_DIR)/guard_critical.boxes \
  $(FILL_DIR)/spares.boxes flow/fill.py))

$(FILL_DIR)/fill.key: $(FILL_DIR)/guard_clock.boxes

# The database of 2.1 is a copy of 2.0's final DEF
$(FILL_GDS): $(FILL_DIR)/fill.key
	cp $(FILL_LAYOUT_DEF) $(FILL_DATABASE)
	$(call logged,$(PIN_CPUS) $(PYTHON_EXE) flow/fill.py $(FILL_LAYOUT_GDS) $@ --report $(FILL_DIR)/fill.txt \
	  --boxes $(FILL_DIR)/fill.boxes --macro-halo $(FILL_MACRO_HALO) --pin-halo $(FILL_PIN_HALO) \
	  --guard $(FILL_DIR)/guard_clock.boxes $(FILL_CLOCK_GUARD) \
	  --guard $(FILL_DIR)/guard_critical.boxes $(FILL_CRITICAL_GUARD) \
	  --spares $(FILL_DIR)/spares.boxes --spare-halo $(FILL_SPARE_HALO) --processes 7,$(FILL_DIR)/fill.log)
	@cat $(FILL_DIR)/fill.txt

fill-gds: $(FILL_LAYOUT_TARGETS)
	$(MAKE) $(FILL_GDS)

# -----------------------------------------------------------------------------
# Checks of the fill
# -----------------------------------------------------------------------------

# Every tile inside the die less its edge margin, outside the keep-outs of
# the SRAMs and spares and in the top cell, and the die marked as filled
FILL_CHECK = $(PIN_CPUS) $(PYTHON_EXE) scripts/fill_check.py $(1) --macro-halo $(FILL_MACRO_HALO) \
  --spares $(FILL_DIR)/spares.boxes --spare-halo $(FILL_SPARE_HALO) --report $(2)

fill-check: fill-gds
	$(call FILL_CHECK,$(FILL_GDS),$(FILL_DIR)/fill_check.txt)

# The check must fail on a copy with one Metal2 tile inside an SRAM keep-out,
# a micron off the macro's west edge, and on one without the no-fill shape of
# Metal3
FILL_BAD := $(FILL_DIR)/bad
BAD_TILE := import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
  sram = next(inst for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13")).dbbox(); \
  top.shapes(layout.layer(10, 22)).insert(db.DBox(sram.left - 1.0, sram.bottom + 20.0, sram.left, sram.bottom + 21.0)); \
  layout.write(sys.argv[2])
NO_MARK := import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  layout.top_cell().shapes(layout.layer(30, 23)).clear(); layout.write(sys.argv[2])

fill-check-bad: fill-gds
	@mkdir -p $(FILL_BAD)
	$(PIN_CPUS) $(PYTHON_EXE) -c '$(BAD_TILE)' $(FILL_GDS) $(FILL_BAD)/tile_in_keepout.gds
	@if $(call FILL_CHECK,$(FILL_BAD)/tile_in_keepout.gds,$(FILL_BAD)/fill_check.txt) > $(FILL_BAD)/fill_check.log 2>&1; then \
	  echo "fill_check.py passed a tile inside an SRAM keep-out"; exit 1; fi
	grep '^Metal2: tile .* in an SRAM or spare keep-out' $(FILL_BAD)/fill_check.log
	$(PIN_CPUS) $(PYTHON_EXE) -c '$(NO_MARK)' $(FILL_GDS) $(FILL_BAD)/no_mark.gds
	@if $(call FILL_CHECK,$(FILL_BAD)/no_mark.gds,$(FILL_BAD)/no_mark.txt) > $(FILL_BAD)/no_mark.log 2>&1; then \
	  echo "fill_check.py passed a die without its Metal3 no-fill shape"; exit 1; fi
	grep '^Metal3: the die is not marked as filled' $(FILL_BAD)/no_mark.log

# Timing with the tiles as a grounded net, against timing without them, each
# endpoint's change added to sign-off's slack of release 2.0
$(eval $(call inputs_key,$(FILL_DIR)/timed.key,$(FILL_TIMING_INPUTS) $(FILL_GDS)))

$(FILL_DIR)/timed.key: $(FILL_GDS)

$(FILL_TIMED)/capture.txt: $(FILL_DIR)/timed.key
	$(call fill_timing,$(FILL_TIMED),$(FILL_DIR)/fill.boxes)

fill-timing: fill-gds
	$(MAKE) $(FILL_TIMED)/capture.txt
	@test -f $(FILL_LAYOUT_SIGNOFF)/report.json || { echo "no sign-off of release 2.0 in $(FILL_LAYOUT_SIGNOFF): run make rect-signoff"; exit 1; }
	python3 scripts/fill_timing.py --base $(FILL_BASE) --fill $(FILL_TIMED) --signoff $(FILL_LAYOUT_SIGNOFF)/timing \
	  --report $(FILL_DIR)/fill_timing.txt

# The comparison must fail on a copy of the fill run without the shift mode's
# slack and with a setup slack beyond the fill's reach
fill-timing-bad: fill-timing
	@rm -rf $(FILL_BAD)/timing && mkdir -p $(FILL_BAD) && cp -r $(FILL_TIMED) $(FILL_BAD)/timing
	rm $(FILL_BAD)/timing/shift.txt
	perl -i -pe 's/^(max slow) (\S+) (u_level_bank0\.rdata\[15\]\S*)$$/sprintf("%s %.4f %s", $$1, $$2 - 1.0, $$3)/e' \
	  $(FILL_BAD)/timing/func_endpoints.txt
	@if python3 scripts/fill_timing.py --base $(FILL_BASE) --fill $(FILL_BAD)/timing --signoff $(FILL_LAYOUT_SIGNOFF)/timing \
	  --report $(FILL_BAD)/fill_timing.txt > $(FILL_BAD)/fill_timing.log 2>&1; then \
	  echo "fill_timing.py passed a run without a mode"; exit 1; fi
	grep 'shift.txt: No such file' $(FILL_BAD)/fill_timing.log
	grep '^func slow setup: sign-off slack with the fill.s change -' $(FILL_BAD)/fill_timing.log

# Clock tree with the tiles: the tree check (skew, insertion, SRAM advance and
# test clock pins against plan section 7.5) on the flow's extraction without
# and with them, at both corners; sign-off's extraction does not see the fill
FILL_CLOCK          := $(FILL_DIR)/clock
FILL_TEST_PINS_RECT := 0
FILL_TEST_PINS_BIST := 6

# A run whose miss stands in tb/pending, named as "fill_slow", and the row's
# key: scripts/listed_miss.py runs it, which goes on with the listed skew
# and fails on any other miss or figure
FILL_CLOCK_LISTED :=
FILL_CLOCK_KEY    :=
FILL_CLOCK_WRAP    = python3 scripts/listed_miss.py --key $(FILL_CLOCK_KEY) --item '^FAIL clock tree: 1 clocks or SRAMs over' \
  --figure "^clk $$corner: .*, skew ([0-9.]+ ns) " --

# One run's settings, for the shell's run and corner
FILL_CLOCK_ENV = CLOCK_CORNER=$$corner CLOCK_RESULT=$(FILL_CLOCK)/$${run}_$$corner.txt CLOCK_DEF=$(FILL_LAYOUT_DEF) \
  CLOCK_SDC=$(F160_SDC) CLOCK_SRAM_ADVANCE="$$advance" CLOCK_TEST_PINS=$(FILL_TEST_PINS_$(FILL_FROM)) \
  CLOCK_SPEF=$(FILL_DIR)/timing/$$run/extract_$$corner.spef

# Every run is made, and the target fails after them if any failed
fill-clock: fill-timing
	@rm -rf $(FILL_CLOCK) && mkdir -p $(FILL_CLOCK)
	@failed=0; for run in base fill; do for corner in slow fast; do \
	  case $$corner in slow) advance="$(F160_SRAM_ADVANCE_slow)" ;; fast) advance="$(F160_SRAM_ADVANCE_fast)" ;; esac; \
	  echo "clock tree $$run $$corner"; \
	  log=$(FILL_CLOCK)/$${run}_$$corner.log; \
	  if [ "$${run}_$$corner" = "$(FILL_CLOCK_LISTED)" ]; then \
	    $(FILL_CLOCK_ENV) $(FILL_CLOCK_WRAP) $(CHECKER) scripts/clock_tree.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(OPEN|PASS|FAIL) $(FILL_CLOCK_KEY):' $$log || { failed=1; tail -25 $$log; }; \
	  else \
	    $(FILL_CLOCK_ENV) $(CHECKER) scripts/clock_tree.tcl > $$log 2>&1 || { failed=1; grep '^FAIL' $$log || tail -25 $$log; }; \
	  fi; \
	  grep -H -E '^(clk|pclk) [a-z]+: [0-9]+ sinks' $$log || failed=1; \
	done; done; test $$failed = 0

# -----------------------------------------------------------------------------
# Sign-off, package and picture
# -----------------------------------------------------------------------------

# The record that 2.1's database is 2.0's final DEF, byte for byte. Sign-off's
# frozen check is for a changed layout, so 2.1's configuration has none. The
# comparison must fail against 2.0's DEF before the tie route.
FILL_SAME = cmp $(1) $(FILL_DATABASE) && echo "PASS frozen: $(FILL_DATABASE) equals $(1)"

fill-frozen: fill-gds
	$(call FILL_SAME,$(FILL_LAYOUT_DEF))

fill-frozen-bad: fill-gds
	@mkdir -p $(FILL_BAD)
	@if { $(call FILL_SAME,$(FILL_LAYOUT_FLOW)/11_finish.def); } > $(FILL_BAD)/frozen.log 2>&1; then \
	  echo "the frozen comparison passed 2.0's DEF before the tie route"; exit 1; fi
	grep 'differ' $(FILL_BAD)/frozen.log

# The TopMetal2 density item stands open by the specification's layer rule,
# and an open item fails the release bars, so they are left out here
fill-signoff: $(FILL_LAYOUT_SRC) fill-gds
	$(SIGNOFF) run $(FILL_CONFIG) $(filter-out --release,$(SIGNOFF_FLAGS)) --out $(FILL_SIGNOFF)

fill-checks: fill-check fill-check-bad fill-timing fill-timing-bad fill-clock fill-frozen fill-frozen-bad

# The 2.0 package with the filled GDS, checked against 2.1's sign-off
FILL_VIEW_MAKE := $(FILL_LAYOUT_MAKE) BUILD=$(FILL_DIR) GDS=$(FILL_GDS) SIGNOFF_DIR=$(FILL_SIGNOFF) \
  POWER_DIR=$(FILL_LAYOUT_POWER)

fill-handoff: $(FILL_LAYOUT_VIEWS) fill-gds
	$(FILL_VIEW_MAKE) handoff

# A filled detail of the 2.1 GDS, 60 x 40 um: lane rows and the halo at the
# north-west corner of level bank 0
FILL_PICTURE := runs/2026-12-25-release-2.1-detail.png

fill-picture: fill-gds
	$(PIN_CPUS) $(PYTHON_EXE) flow/fill_picture.py $(FILL_GDS) $(FILL_PICTURE) 670 330 730 370

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The configuration against the lock and the design description; the fill
# needs a routed layout, so it runs in make signoff
fill-ci: rect-src
	$(SIGNOFF) run signoff/$(TOP)_fill.toml --only lock,design --out $(BUILD)/signoff/fill_ci
