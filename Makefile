# Maturin-PRS build

TOP := maturin_prs
BUILD := build
THREADS := 3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS
export BUILD

include tools/tools.mk

STAMPS := $(BUILD)/stamps

.PHONY: all synth eq early ci signoff signoff-outline clean FORCE
all: synth
FORCE:

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when their hashes change, so that a new date
# alone redoes nothing. Each stamp lists its files in STAMP_<name> and may add a line in STAMP_<name>_NOTE.
# Every make call hashes into a file of its own, because CI runs make calls side by side and they all check the
# stamps of the stages they share.
define stamp_rule
$(1)/%.sha: FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); \
	sha256sum $$(STAMP_$$*) > $$$$new || { rm -f $$$$new; exit 1; }; \
	echo "$$(STAMP_$$*_NOTE)" >> $$$$new; \
	chmod 644 $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: inputs of $$* changed"; fi
endef
$(eval $(call stamp_rule,$(STAMPS)))

# Outline of the layout: empty for release 1.0's die, or the name of a derivative's outline, whose settings are in
# flow/outline_NAME.tcl and whose builds have a folder of their own
OUTLINE ?=
ifeq ($(OUTLINE),)
OUTLINE_BUILD := $(BUILD)
OUTLINE_SETTINGS :=
CONFIG := $(TOP)
else
OUTLINE_BUILD := $(BUILD)/$(OUTLINE)
# The derivative's settings start from the compact outline's
OUTLINE_SETTINGS := flow/outline_$(OUTLINE).tcl $(if $(filter lp,$(OUTLINE)),flow/outline_compact.tcl)
CONFIG := $(TOP)_$(OUTLINE)
endif
export OUTLINE
LAYOUT_STAMPS := $(OUTLINE_BUILD)/stamps
ifneq ($(LAYOUT_STAMPS),$(STAMPS))
$(eval $(call stamp_rule,$(LAYOUT_STAMPS)))
endif

# Design description
# A derivative whose RTL differs has design_OUTLINE.json, whose defines select that RTL, and a synthesis of its own.
DESIGN := $(if $(and $(OUTLINE),$(wildcard design_$(OUTLINE).json)),design_$(OUTLINE).json,design.json)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
export RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines", [])))')
export DESIGN

# Synthesis
SYNTH_DIR := $(if $(filter design.json,$(DESIGN)),$(BUILD)/synth,$(OUTLINE_BUILD)/synth)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_HINTS := $(SYNTH_DIR)/out/hints
# The design description's RTL files and defines are stamped, not the file, whose bench lines synthesis never reads.
STAMP_synth := $(RTL) constraints/func.sdc tools/synth.tcl tools/gate_test_pins.py scripts/cell_mix.py
STAMP_synth_NOTE := $(SYNTH_VERSION)$(if $(RTL_DEFINES), defines $(RTL_DEFINES))

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

SYNTH_STAMPS := $(if $(filter design.json,$(DESIGN)),$(STAMPS),$(LAYOUT_STAMPS))
$(SYNTH_NETLIST): $(SYNTH_STAMPS)/synth.sha
	@echo "synth: $(words $(RTL)) RTL files, log in $(SYNTH_DIR)/synth.log"
	@mkdir -p $(SYNTH_DIR)
	@$(SYNTH) $(SYNTH_DIR)/out constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; echo "synth: FAIL"; exit 1; }
	@$(SYNTH_POST) $(SYNTH_DIR)/out/$(TOP).v $@.tmp
	@python3 scripts/cell_mix.py $@.tmp | tee $(SYNTH_DIR)/cells.txt
	@mv $@.tmp $@

# The layout times the scan paths in functional mode too, so that they get hold repair.
STAMP_sdc := constraints/func.sdc

$(SYNTH_SDC): $(STAMPS)/sdc.sha
	@mkdir -p $(@D)
	@{ echo "set flow_scan_free 1"; cat constraints/func.sdc; } > $@

# Layout stages
export LAYOUT_DIR := $(OUTLINE_BUILD)/layout
-include flow/layout.mk
-include scripts/checks.mk
-include scripts/power.mk
-include scripts/power_idle.mk
-include scripts/release.mk

# Equivalence of the last netlist of the flow with the RTL
EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_DIR := $(OUTLINE_BUILD)/eq
STAMP_eq := $(RTL) $(EQ_NETLIST) $(SYNTH_HINTS)/hints.lec tools/equivalence.sh scripts/remove_port.py
STAMP_eq_NOTE := $(EQ_VERSION)$(if $(RTL_DEFINES), defines $(RTL_DEFINES))

eq: $(EQ_DIR)/pass

$(LAYOUT_STAMPS)/eq.sha: $(EQ_NETLIST) $(SYNTH_NETLIST)

$(EQ_DIR)/pass: $(LAYOUT_STAMPS)/eq.sha
	@rm -f $@
	@$(EQUIVALENCE) $(EQ_DIR)/work $(EQ_NETLIST) $(SYNTH_HINTS) $(RTL)
	@touch $@

# Constraints and taps on the placed design
EARLY_THREADS ?= $(THREADS)

early: $(PLACED_DEF)
	signoff run signoff/$(CONFIG).toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early_$(CONFIG) -j $(EARLY_THREADS)

# Continuous integration
ci:
	@scripts/ci.sh

# Full sign-off of each outline, release 1.0's first, with its B0 stepping
# The project's own checks and the sign-off command all run, and a failure of one does not stop the others.
# OUTLINES names the outlines to sign off, and "default" stands for release 1.0's. With OUTLINES_TOGETHER=1 the
# outlines run side by side, each with half the threads and its output in build/signoff/NAME.log.
OUTLINES ?= default compact lp
OUTLINES_TOGETHER ?= 0

signoff:
	@mkdir -p $(BUILD)/signoff
	@status=0; pids=; \
	for outline in $(OUTLINES); do \
	    name=$$outline; \
	    [ "$$outline" != default ] || outline=; \
	    if [ "$(OUTLINES_TOGETHER)" = 1 ]; then \
	        $(MAKE) --no-print-directory signoff-outline OUTLINE=$$outline THREADS=$$(( ($(THREADS) + 1) / 2 )) \
	            > $(BUILD)/signoff/$$name.log 2>&1 & pids="$$pids $$!"; \
	    else \
	        $(MAKE) --no-print-directory signoff-outline OUTLINE=$$outline || status=1; \
	    fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ "$(OUTLINES_TOGETHER)" = 1 ]; then \
	    for outline in $(OUTLINES); do \
	        echo "signoff: outline $$outline"; \
	        grep -h "^signoff: \|^SIGNOFF\|^OWN CHECKS\|passed, .* failed$$" $(BUILD)/signoff/$$outline.log; \
	    done; \
	fi; \
	exit $$status

signoff-outline: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_ODB) $(FINAL_SPEF) $(SYNTH_NETLIST) $(PLACED_NETLIST)
	scripts/signoff.sh

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQ_DIR) $(STAMPS) $(LAYOUT_STAMPS) $(BUILD)/signoff

# Revision B0, built by a metal-only ECO on the A0 database
include eco/b0.mk
