# Tool commands

# Synthesis: OUT SDC RTL..., then the clock gate test pins: IN OUT
SYNTH = gatesyn tools/synth.tcl
SYNTH_POST = python3 tools/gate_test_pins.py
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)

# Place and route
PNR_CMD = laypnr
PNR_HOOK = tools/router_options.tcl
MODEL_HOOK = tools/model_options.tcl
PNR_VERSION := $(shell laypnr -version 2>&1 | head -1)

# Simulation: [--gates] [--verdict WORD]... TOP FILELIST [+PLUSARGS]
SIM_CMD = poppy
SIMULATE = tools/simulate.sh

# Equivalence: WORK NETLIST HINTS RTL...
EQUIVALENCE = tools/equivalence.sh
EQ_VERSION := $(shell eqcheck --version 2>&1 | head -1)

# Check that every tool is installed
.PHONY: tools
tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	    echo "tools: $$($$tool --version 2>&1 | head -1)"; \
	done
