# -----------------------------------------------------------------------------
# drain.mk  Release 2.3, block finish after a disable
# -----------------------------------------------------------------------------

DRAIN_DIR     := build/drain
DRAIN_FLOW    := $(DRAIN_DIR)/flow
DRAIN_FINAL   := $(DRAIN_FLOW)/12_ties.def
DRAIN_GDS     := $(DRAIN_FLOW)/$(TOP).gds
DRAIN_SIGNOFF := $(BUILD)/signoff/drain

.PHONY: drain-src drain-bench drain-synth drain-layout drain-gds drain-views drain-signoff drain-checks \
  drain-handoff drain-picture drain-ci drain-lanes

# -----------------------------------------------------------------------------
# Release 2.2's rules on 2.3's sources
# -----------------------------------------------------------------------------

# The 2.3 sources are 2.2's with the patches of drain/ on top. Every rule of
# release 2.2 runs for them with its folders moved to build/drain, so that
# the layout takes 2.2's settings, outline and pins unchanged.
DRAIN_PATCHES := $(sort $(wildcard bist/*.patch)) $(sort $(wildcard drain/*.patch))
DRAIN_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("drain/design.json"))["files"]))' 2>/dev/null)

DRAIN_AS_BIST := BIST_DIR=$(DRAIN_DIR) BIST_PATCHES="$(DRAIN_PATCHES)" BIST_RTL_FILES="$(DRAIN_RTL)" \
  BIST_GLOBAL_PLACE=flow/drain_global_place.tcl BIST_PLACE_SOURCE=$(BIST_FLOW)/6_global_place.def \
  BIST_SIGNOFF=$(DRAIN_SIGNOFF) BIST_WORK=$(DRAIN_DIR)/faults \
  BIST_PICTURE=runs/2026-12-26-release-2.3.png BIST_README_PICTURE=doc/bude_chn_layout_2.3.png

drain-src:
	$(MAKE) $(DRAIN_AS_BIST) bist-src

drain-bench:
	$(MAKE) $(DRAIN_AS_BIST) bist-bench

drain-synth:
	$(MAKE) $(DRAIN_AS_BIST) bist-synth

drain-layout: bist-global-place
	$(MAKE) $(DRAIN_AS_BIST) bist-layout

drain-gds:
	$(MAKE) $(DRAIN_AS_BIST) bist-gds

drain-views:
	$(MAKE) $(DRAIN_AS_BIST) bist-views

drain-handoff:
	$(MAKE) $(DRAIN_AS_BIST) bist-handoff

drain-picture:
	$(MAKE) $(DRAIN_AS_BIST) bist-picture

# -----------------------------------------------------------------------------
# Sign-off and checks
# -----------------------------------------------------------------------------

# The frozen table's start is 2.2's final DEF
drain-signoff: drain-views bist-layout
	$(SIGNOFF) run signoff/$(TOP)_drain.toml $(SIGNOFF_FLAGS) --out $(DRAIN_SIGNOFF)

# The checks of release 2.2, then the disable sweep at six and ten lanes
.PHONY: drain-layout-checks

drain-checks:
	$(MAKE) $(DRAIN_AS_BIST) bist-checks
	$(MAKE) drain-lanes drain-disable-bad

drain-layout-checks:
	$(MAKE) $(DRAIN_AS_BIST) bist-layout-checks

# The bench's disable sweep with the lane count changed, on the 2.3 RTL
DRAIN_LANES := 6 10
DRAIN_SWEEP := RUNS=disable:+test=disable THREADS=4

drain-lanes: drain-src
	for lanes in $(DRAIN_LANES); do \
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

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The configuration against the lock, the design description against the
# sources, the function checks of the 2.3 RTL and the fault runs, the flow
# through global placement with its floorplan and scan check, and sign-off's
# early checks on the placed DEF
drain-ci: drain-src
	$(SIGNOFF) run signoff/$(TOP)_drain.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/drain_ci
	$(MAKE) $(DRAIN_AS_BIST) bist-faults bist-faults-bad
	$(MAKE) $(DRAIN_AS_BIST) bist-check-floorplan
	$(SIGNOFF) run signoff/$(TOP)_drain.toml --early $(DRAIN_FLOW)/6_global_place.def --out $(BUILD)/signoff/drain_early
