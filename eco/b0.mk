# Revision B0, the metal-only stepping

B0_DIR := $(if $(filter design.json,$(DESIGN)),$(BUILD)/b0,$(OUTLINE_BUILD)/b0)
B0_RTL := $(patsubst rtl/%,$(B0_DIR)/rtl/%,$(RTL))
B0_DESIGN := $(B0_DIR)/design.json
B0_SYNTH_DIR := $(B0_DIR)/synth
B0_SYNTH_NETLIST := $(B0_SYNTH_DIR)/$(TOP).v
B0_START_DIR ?= $(LAYOUT_DIR)
LAYOUT_B0_DIR ?= $(OUTLINE_BUILD)/layout_b0
B0_ODB := $(LAYOUT_B0_DIR)/final.odb
B0_VIEWS := $(addprefix $(LAYOUT_B0_DIR)/final.,def v spef)
B0_GDS := $(LAYOUT_B0_DIR)/final.gds
B0_XOR := $(LAYOUT_B0_DIR)/xor.rst
EQ_B0_DIR := $(OUTLINE_BUILD)/eq_b0
ASAP7_LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

.PHONY: rtl-b0 synth-b0 layout-b0 eq-b0 xor-b0 doc-b0 views-b0

# Patch a copy of the RTL, and describe it with a bench that runs as B0
rtl-b0: $(B0_DESIGN)

$(B0_DESIGN): $(DESIGN) $(RTL) eco/b0.patch eco/b0_design.py
	@rm -rf $(B0_DIR)/rtl
	@mkdir -p $(B0_DIR)
	@cp -r rtl $(B0_DIR)/rtl
	@patch -p1 -s -d $(B0_DIR) < eco/b0.patch
	@python3 eco/b0_design.py $(DESIGN) $(B0_DIR)/rtl > $@
	@echo "rtl-b0: patched RTL in $(B0_DIR)/rtl, described in $@"

# Synthesize the patched RTL, for sign-off's netlist comparison and the equivalence hints
synth-b0: $(B0_SYNTH_NETLIST)

$(B0_SYNTH_NETLIST): $(B0_DESIGN) constraints/func.sdc tools/synth.tcl tools/gate_test_pins.py
	@echo "synth-b0: log in $(B0_SYNTH_DIR)/synth.log"
	@mkdir -p $(B0_SYNTH_DIR)
	@$(SYNTH) $(B0_SYNTH_DIR)/out constraints/func.sdc $(B0_RTL) > $(B0_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(B0_SYNTH_DIR)/synth.log; echo "synth-b0: FAIL"; exit 1; }
	@$(SYNTH_POST) $(B0_SYNTH_DIR)/out/$(TOP).v $@.tmp
	@mv $@.tmp $@

# Apply the ECO to the routed A0 database
layout-b0: $(B0_ODB) $(B0_VIEWS) $(B0_GDS)

$(B0_ODB): $(B0_START_DIR)/final.odb $(B0_START_DIR)/final.spef $(SYNTH_SDC) flow/eco_b0.tcl $(LAYOUT_COMMON)
	@mkdir -p $(LAYOUT_B0_DIR)
	@echo "layout-b0: ECO on $(B0_START_DIR)/final.odb, log in $(LAYOUT_B0_DIR)/eco_b0.log"
	@start=$$(date +%s); \
	B0_START_DIR=$(B0_START_DIR) LAYOUT_DIR=$(LAYOUT_B0_DIR) $(LAYOUT_ENV) $(PNR_CMD) -exit flow/eco_b0.tcl \
	    > $(LAYOUT_B0_DIR)/eco_b0.log 2>&1 \
	    || { tail -20 $(LAYOUT_B0_DIR)/eco_b0.log; echo "layout-b0: FAIL"; exit 1; }; \
	grep -h "^eco: " $(LAYOUT_B0_DIR)/eco_b0.log; \
	echo "layout-b0: done in $$(( $$(date +%s) - start )) s"
$(B0_VIEWS): $(B0_ODB)

# Write B0's hand-off views and check them with A0's rules
views-b0: $(call view_files,$(LAYOUT_B0_DIR))
	@ls $(LAYOUT_B0_DIR)/views

$(eval $(call view_rules,$(LAYOUT_B0_DIR)))

$(B0_GDS): $(LAYOUT_B0_DIR)/final.def flow/gds_merge.py
	@echo "layout-b0: gds merge started"
	@$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(LAYOUT_B0_DIR)/final.def --top $(TOP) --out $@ \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    $(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty '^fake(ram|regfile)_' > $(LAYOUT_B0_DIR)/gds_merge.log 2>&1 \
	    || { tail -5 $(LAYOUT_B0_DIR)/gds_merge.log; echo "layout-b0: gds merge FAIL"; exit 1; }
	@grep "^gds merge" $(LAYOUT_B0_DIR)/gds_merge.log

# Prove the B0 netlist equal to the patched RTL
eq-b0: $(EQ_B0_DIR)/pass

$(EQ_B0_DIR)/pass: $(LAYOUT_B0_DIR)/final.v $(B0_SYNTH_NETLIST) tools/equivalence.sh scripts/remove_port.py
	@rm -f $@
	@$(EQUIVALENCE) $(EQ_B0_DIR)/work $(LAYOUT_B0_DIR)/final.v $(B0_SYNTH_DIR)/out/hints $(B0_RTL)
	@touch $@

# Compare the layers of the A0 and B0 layouts
# The merge writes the DEF's die area and placement blockages on two layers that the kit's map lacks.
xor-b0: $(B0_XOR)

$(B0_XOR): $(B0_START_DIR)/final.gds $(B0_GDS) scripts/xor_gds.py
	@rm -f $@
	@$(KLAYOUT_PYTHON) scripts/xor_gds.py --layer-map $(ASAP7_LAYER_MAP) --top $(TOP) --threads $(THREADS) \
	    --layer 235/0=DIEAREA --layer 31/0=PLACEMENT_BLOCKAGE --out $@.tmp $(B0_START_DIR)/final.gds $(B0_GDS)
	@mv $@.tmp $@

# Copy the spare list and the XOR result into the documents, under the outline's name for a derivative
B0_DOC := doc/b0$(if $(OUTLINE),_$(OUTLINE))
doc-b0: $(B0_ODB) $(B0_XOR)
	cp $(LAYOUT_B0_DIR)/spare_cells_used.rst $(B0_DOC)_spares.rst
	cp $(B0_XOR) $(B0_DOC)_xor.rst

# Build B0 with the full sign-off, whose script judges both revisions
# The released outlines share the patched RTL and its synthesis, which are built before they start. A derivative
# with RTL of its own builds its own, so a sign-off of it alone leaves the shared builds to the released layouts,
# which the release run builds beside it.
# The layer XOR is made first as well, since B0's sign-off compares it while its own checks run beside it.
signoff-outline: $(B0_ODB) $(B0_VIEWS) $(B0_GDS) $(B0_SYNTH_NETLIST) $(B0_XOR)
ifneq ($(filter default compact,$(OUTLINES)),)
signoff: $(B0_SYNTH_NETLIST) $(SYNTH_NETLIST) $(SYNTH_SDC)
endif

# Run B0's bench with unknown macro read data
.PHONY: xmacro-b0
xmacro-b0: $(B0_DESIGN)
	SIMULATE="$(SIMULATE)" python3 scripts/macro_x/macro_x.py --design $(B0_DESIGN) --work $(CHECK_DIR)/macro_x_b0

# Remove the B0 build along with the rest
.PHONY: clean-b0
clean: clean-b0
clean-b0:
	rm -rf $(B0_DIR) $(LAYOUT_B0_DIR) $(EQ_B0_DIR)
