# -----------------------------------------------------------------------------
# bench_sim.mk  Four-state simulator command for the testbench runs
# -----------------------------------------------------------------------------

SIM4_RUN = poppy sim -f $(1) --top bude_chn_tb --timescale 1ns/1ps --threads $(THREADS) --seed $(SEED)
