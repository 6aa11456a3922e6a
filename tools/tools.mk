# -----------------------------------------------------------------------------
# tools.mk  Tool commands used by the Makefile
# -----------------------------------------------------------------------------

# Eight threads, pinned to these cores
CPUS      ?= 0-7
PIN_CPUS  := taskset -c $(CPUS)

# Synthesis: gatesyn, driven by its own Tcl script
SYNTHESIS := $(PIN_CPUS) gatesyn tools/bude_chn_synth.tcl

# Layout stages: laypnr runs OpenROAD's Tcl
LAYOUT    := $(PIN_CPUS) laypnr -exit

# laypnr draws no picture, so openroad renders the DEF in an offscreen window
PICTURE   := QT_QPA_PLATFORM=offscreen $(PIN_CPUS) openroad -no_splash -gui -exit

# Checks of the project's own read DEF in openroad
CHECKER   := $(PIN_CPUS) openroad -no_splash -exit
