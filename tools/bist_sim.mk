# -----------------------------------------------------------------------------
# bist_sim.mk  Simulator command for the memory self-test fault runs
# -----------------------------------------------------------------------------

# $(call BIST_SIM_RUN,FILE_LIST): one run of mbist_fault_tb, plusargs follow
BIST_SIM_RUN  = poppy sim -f $(1) --top mbist_fault_tb --timescale 1ns/1ps --threads 1 --build-threads 1 --seed $(BIST_SEED)

# A run keeps two threads busy even with one simulation and one build
# thread, so two runs side by side hold the fault runs to four threads.
BIST_SIM_JOBS = 2
