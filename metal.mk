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

.PHONY: metal-src metal-bench metal-synth metal-ci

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

$(METAL_NETLIST): $(METAL_SRC)/design.json $(SDC_FUNC) $(SDC_COMMON) tools/bude_chn_synth.tcl
	@mkdir -p $(METAL_SYNTH)
	$(call logged,$(SYNTHESIS) $(METAL_SYNTH) $(SDC_FUNC) $(METAL_RTL),$(METAL_SYNTH)/$(TOP).log)

metal-synth: $(METAL_NETLIST)

# Function checks of the release 1.5 configuration, for CI
metal-ci: metal-src
	$(SIGNOFF) run signoff/$(TOP)_metal.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/metal_ci
