# -----------------------------------------------------------------------------
# bist_faults.mk  Memory self-test against injected SRAM faults
# -----------------------------------------------------------------------------

include tools/bist_sim.mk

BIST_SRC       ?= build/bist/src
BIST_WORK      ?= build/bist/faults
BIST_CASES     ?= tests/cases/bist_faults.txt
BIST_CASES_BAD ?= tests/cases/bist_faults_bad.txt
BIST_JOBS      ?= $(BIST_SIM_JOBS)
BIST_SEED      ?= 1
BIST_TIMEOUT   ?= 600

PDK_ROOT       ?= /opt/pdk
BIST_SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BIST_KIT_SRAMS := $(BIST_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(BIST_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(BIST_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BIST_CELLS     := $(abspath tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v)
BIST_MODEL     := $(abspath bist/sram_fault_model.v)
BIST_BENCH     := $(abspath bist/mbist_fault_tb.sv)

# The RTL in the order of the source tree's design.json
BIST_RTL_LIST = python3 -c 'import json, os, sys; \
  root = os.path.abspath(sys.argv[1]); \
  print("\n".join(os.path.join(root, name) for name in json.load(open(os.path.join(root, "design.json")))["files"]))'

.PHONY: bist-faults bist-faults-bad bist-file-lists

# -----------------------------------------------------------------------------
# File lists
# -----------------------------------------------------------------------------

# One list with the PDK's SRAM models and one with the fault model, remade on
# every run so that a changed design.json is always taken
bist-file-lists:
	@test -f $(BIST_SRC)/design.json || { echo "bist-faults: no design.json in $(BIST_SRC)"; exit 1; }
	@mkdir -p $(BIST_WORK)
	@$(BIST_RTL_LIST) $(BIST_SRC) > $(BIST_WORK)/rtl.f
	@printf "%s\n" +define+FUNCTIONAL $(BIST_CELLS) $(BIST_KIT_SRAMS) > $(BIST_WORK)/kit.f
	@cat $(BIST_WORK)/rtl.f >> $(BIST_WORK)/kit.f
	@echo $(BIST_BENCH) >> $(BIST_WORK)/kit.f
	@printf "%s\n" +define+FUNCTIONAL $(BIST_CELLS) $(BIST_MODEL) > $(BIST_WORK)/model.f
	@cat $(BIST_WORK)/rtl.f >> $(BIST_WORK)/model.f
	@echo $(BIST_BENCH) >> $(BIST_WORK)/model.f

# -----------------------------------------------------------------------------
# Fault cases
# -----------------------------------------------------------------------------

# $(call bist_faults,cases,folder)
bist_faults = python3 scripts/bist_faults.py $(1) --command '$(call BIST_SIM_RUN,{files})' \
  --kit-files $(BIST_WORK)/kit.f --model-files $(BIST_WORK)/model.f --work $(2) \
  --jobs $(BIST_JOBS) --timeout $(BIST_TIMEOUT)

bist-faults: bist-file-lists
	@rm -rf $(BIST_WORK)/cases
	@$(call bist_faults,$(BIST_CASES),$(BIST_WORK)/cases) > $(BIST_WORK)/bist_faults.txt 2>&1; \
	  status=$$?; cat $(BIST_WORK)/bist_faults.txt; exit $$status

# The one case of the bad file expects the wrong address, so the script must
# fail on it with the address seen, after both fault-free runs have passed
bist-faults-bad: bist-file-lists
	@rm -rf $(BIST_WORK)/bad
	@if $(call bist_faults,$(BIST_CASES_BAD),$(BIST_WORK)/bad) > $(BIST_WORK)/bist_faults_bad.txt 2>&1; then \
	  cat $(BIST_WORK)/bist_faults_bad.txt; echo "bist_faults.py passed a case with a wrong address"; exit 1; fi
	grep '^PASS  reference_kit ' $(BIST_WORK)/bist_faults_bad.txt
	grep '^PASS  reference_model ' $(BIST_WORK)/bist_faults_bad.txt
	grep '^FAIL  [a-z0-9_]* *macro [0-5] .*ADDR expected [0-9]* seen [0-9]*' $(BIST_WORK)/bist_faults_bad.txt
