# -----------------------------------------------------------------------------
# bench.mk  Builds and runs the testbench in both simulators
# -----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_DIR := $(ROOT)/build/tb
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
THREADS   ?= 4
PERIOD    ?= 7.27
SEED      ?= 1

RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
BENCH     := tb/bude_chn_tb.sv
MODELS    := tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_1.v
SRAMS     := $(SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
             $(SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SOURCES   := $(MODELS) $(SRAMS) $(RTL) $(BENCH)

# Runs as name:plusargs, with commas for spaces
RUNS      := throughput:+test=throughput workload:+test=workload partial:+test=partial \
             idle:+test=idle masks:+test=masks random1:+test=random,+seed=1 \
             random2:+test=random,+seed=2 backpressure:+test=backpressure \
             extremes:+test=extremes config:+test=config resets:+test=resets \
             apbreset:+test=apbreset

# A run passes when the last line before the simulator's own trailer is
# BENCH PASS and no failure was printed.
JUDGE     = last=$$(grep -v '^- ' $$log | tail -n 1); \
            if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|^Error' $$log; \
            then result=PASS; else result=FAIL; status=1; fi

VERILATOR_BIN := $(BENCH_DIR)/verilator/Vbude_chn_tb

.PHONY: bench bench-build bench-verilator bench-fourstate bench-clean

bench: bench-verilator bench-fourstate

bench-build: $(VERILATOR_BIN)

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

$(VERILATOR_BIN): $(addprefix $(ROOT)/,$(MODELS) $(RTL) $(BENCH))
	mkdir -p $(BENCH_DIR)/verilator
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    +define+FUNCTIONAL --top-module bude_chn_tb -j $(THREADS) \
	    -Mdir $(BENCH_DIR)/verilator $(SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || (tail -30 $(BENCH_DIR)/verilator/build.log; exit 1)

bench-verilator: $(VERILATOR_BIN)
	@cd $(ROOT) && status=0; for entry in $(RUNS); do \
	  run=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ',' ' '); \
	  log=$(BENCH_DIR)/verilator/$$run.log; \
	  start=$$(date +%s%N); \
	  $(VERILATOR_BIN) $$args +period_ns=$(PERIOD) > $$log 2>&1 || echo "Error: exit $$?" >> $$log; \
	  end=$$(date +%s%N); \
	  $(JUDGE); \
	  printf "verilator  %-13s %s %6d ms  %s\n" $$run $$result $$(( (end - start) / 1000000 )) \
	    "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Four-state simulator
# -----------------------------------------------------------------------------

# The simulator's command comes from tools/, as SIM4_RUN with the file list as
# its first argument.
-include $(ROOT)/tools/bench_sim.mk

bench-fourstate:
	@[ -n "$(SIM4_RUN)" ] || { echo "bench-fourstate: SIM4_RUN is not set (tools/bench_sim.mk)"; exit 1; }
	mkdir -p $(BENCH_DIR)/fourstate
	@cd $(ROOT) && printf "%s\n" +define+FUNCTIONAL $(SOURCES) > $(BENCH_DIR)/fourstate/files.f
	@cd $(ROOT) && status=0; for entry in $(RUNS); do \
	  run=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ',' ' '); \
	  log=$(BENCH_DIR)/fourstate/$$run.log; \
	  start=$$(date +%s%N); \
	  $(call SIM4_RUN,$(BENCH_DIR)/fourstate/files.f) $$args +period_ns=$(PERIOD) > $$log 2>&1 \
	    || echo "Error: exit $$?" >> $$log; \
	  end=$$(date +%s%N); \
	  $(JUDGE); \
	  printf "four-state %-13s %s %6d ms  %s\n" $$run $$result $$(( (end - start) / 1000000 )) \
	    "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; exit $$status

bench-clean:
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/fourstate
