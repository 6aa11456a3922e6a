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

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. A
# bound of 0.1 ns narrowed the spread of register clock arrivals at the slow
# corner from 1.27 to 0.72 ns.
export FLOW_CTS_OPTIONS := -max_skew 0.1

# GDS merge in KLayout's Python
PYTHON_EXE ?= /opt/eda/bin/python3
GDS_MERGE := $(PIN_CPUS) $(PYTHON_EXE)

# Sign-off command, on the same cores
SIGNOFF   := $(PIN_CPUS) signoff

# Checks of the project's own read DEF in openroad
CHECKER   := $(PIN_CPUS) openroad -no_splash -exit

# Release 1.2: the tree may aim at a slower edge at the registers, whose
# clock-pin power is flat in slew up to 0.33 ns, and at a wider skew, which
# needs fewer and smaller buffers
LP_TOOL_VARS := FLOW_CTS_OPTIONS="-max_skew 0.15 -max_slew 0.18"

# Release 1.3: tree options of the 160 MHz grade
F160_TOOL_VARS := FLOW_CTS_OPTIONS="-max_skew 0.15 -max_slew 0.18"

# Release 2.0: the spares' tie nets are held unrouted until the last stage,
# so laypnr's extraction keeps its result despite their opens before then
export FLOW_EXTRACT_OPTIONS :=
RECT_TOOL_VARS := FLOW_EXTRACT_OPTIONS="-allow_connection_faults"

# Release 2.2: with a skew aim of 0.15 ns the tree builder left 0.315 ns
# between registers after extraction (run bist-6); an aim of 0.10 ns left
# 0.224 ns after routing (trial bist-6b)
BIST_TOOL_VARS := FLOW_CTS_OPTIONS="-max_skew 0.10 -max_slew 0.18"
