# -----------------------------------------------------------------------------
# equiv.mk  Equivalence of the placed netlist with the RTL
# -----------------------------------------------------------------------------

.PHONY: equiv equiv-selftest

EQUIV_DIR  := $(BUILD)/equiv

# Four threads, pinned to these cores
EQUIV_CPUS ?= 8-11
EQUIV_PIN  := taskset -c $(EQUIV_CPUS)
EQUIV_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Netlist under test: the last stage of the CI flow by default, or another
# one such as EQUIV_NETLIST=build/synth/bude_chn.v
EQUIV_DEF     ?= $(FLOW_DIR)/6_global_place.def
EQUIV_NETLIST ?= $(EQUIV_DIR)/6_global_place.v
EQUIV_RUN     := $(EQUIV_DIR)/$(basename $(notdir $(EQUIV_NETLIST)))

# -----------------------------------------------------------------------------
# Placed netlist
# -----------------------------------------------------------------------------

$(EQUIV_DIR)/6_global_place.v: $(EQUIV_DEF) tools/equiv/def_netlist.tcl
	@mkdir -p $(@D)
	EQUIV_DEF=$< EQUIV_NETLIST=$@ $(EQUIV_PIN) laypnr -exit tools/equiv/def_netlist.tcl \
	  > $(EQUIV_DIR)/def_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/def_netlist.log; exit 1; }

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# $(call equiv_job,netlist,folder): the reference, the netlist copy and the job
# file. The reference names array bits as synthesis now does (--names slang). eqcheck refuses a path through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
define equiv_job
rm -rf $(2) && mkdir -p $(2)/in
$(EQUIV_PIN) gatesyn ref --top $(TOP) $(EQUIV_LIBS:%=--lib %) --names slang --remove-port scan_out --threads 4 \
  --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(RTL_FILES) \
  > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
tclsh tools/equiv/netlist_copy.tcl $(1) $(2)/in/netlist.v drop scan_out
sed 's#@KIT@#$(EQUIV_KIT)#g' tools/equiv/job.yaml > $(2)/job.yaml
cd "$$(realpath $(2))" && { $(EQUIV_PIN) eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
grep -h 'Verdict' $(2)/eqcheck.out || { tail -20 $(2)/eqcheck.out; exit 1; }
endef

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Only exit 0 passes: 2 (no answer) can hide a real difference
equiv: $(EQUIV_NETLIST) $(RTL_FILES) tools/equiv/job.yaml tools/equiv/netlist_copy.tcl
	$(call equiv_job,$(EQUIV_NETLIST),$(EQUIV_RUN))
	test "$$(cat $(EQUIV_RUN)/status)" = 0

# The check must fail on a gate whose two inputs were swapped. Such a fault
# can end as no answer (2) as well as a difference (1), so either counts if
# the swapped gate is among the suspects.
EQUIV_FAULT := $(EQUIV_DIR)/swapped.v

equiv-selftest: $(EQUIV_NETLIST) $(RTL_FILES) tools/equiv/job.yaml tools/equiv/netlist_copy.tcl
	@mkdir -p $(EQUIV_DIR)
	tclsh tools/equiv/netlist_copy.tcl $(EQUIV_NETLIST) $(EQUIV_FAULT) swap sg13g2_nand2b_1 A_N B \
	  > $(EQUIV_DIR)/swapped.txt && cat $(EQUIV_DIR)/swapped.txt
	$(call equiv_job,$(EQUIV_FAULT),$(EQUIV_DIR)/swapped)
	grep -q -x -e 1 -e 2 $(EQUIV_DIR)/swapped/status
	grep -F "suspect: $$(awk '{print $$2}' $(EQUIV_DIR)/swapped.txt) " $(EQUIV_DIR)/swapped/eqcheck.out
