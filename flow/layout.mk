# Layout stages

OPENROAD ?= openroad
LAYOUT_COMMON := flow/settings.tcl flow/read_design.tcl flow/checks.tcl
PLACED_DEF := $(LAYOUT_DIR)/placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/placed.v
LAYOUT_ENV := SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_SDC=$(SYNTH_SDC) TOP=$(TOP)

.PHONY: place place-report check-floorplan picture

# Run one stage script in the router, with its log and run time
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1) started, log in $(LAYOUT_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(PNR_CMD) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(1).log; echo "layout: $(1) FAIL"; exit 1; }; \
	grep -h "^[a-z ]*: " $(LAYOUT_DIR)/$(1).log | grep -v "^read \|^wrote " || true; \
	echo "layout: $(1) done in $$(( $$(date +%s) - start )) s"
endef

place: $(PLACED_DEF) $(PLACED_NETLIST)

# Floorplan: outline, macros, taps and pins
STAMP_floorplan := $(SYNTH_NETLIST) $(SYNTH_SDC) flow/floorplan.tcl $(LAYOUT_COMMON)
STAMP_floorplan_NOTE := $(PNR_VERSION)
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) $(SYNTH_SDC)
$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout_stage,floorplan)

# Power grid
STAMP_power_grid := $(LAYOUT_DIR)/1_floorplan.odb flow/power_grid.tcl $(LAYOUT_COMMON)
$(STAMPS)/power_grid.sha: $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/2_power_grid.odb: $(STAMPS)/power_grid.sha
	$(call layout_stage,power_grid)

# Scan flop swap
STAMP_scan_swap := $(LAYOUT_DIR)/2_power_grid.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
$(STAMPS)/scan_swap.sha: $(LAYOUT_DIR)/2_power_grid.odb
$(LAYOUT_DIR)/3_scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call layout_stage,scan_swap)

# Global placement
STAMP_global_place := $(LAYOUT_DIR)/3_scan_swap.odb flow/global_place.tcl $(LAYOUT_COMMON)
$(STAMPS)/global_place.sha: $(LAYOUT_DIR)/3_scan_swap.odb
$(LAYOUT_DIR)/4_global_place.odb: $(STAMPS)/global_place.sha
	$(call layout_stage,global_place)

# Spare cells
STAMP_spare_cells := $(LAYOUT_DIR)/4_global_place.odb flow/spare_cells.tcl $(LAYOUT_COMMON)
$(STAMPS)/spare_cells.sha: $(LAYOUT_DIR)/4_global_place.odb
$(LAYOUT_DIR)/5_spare_cells.odb: $(STAMPS)/spare_cells.sha
	$(call layout_stage,spare_cells)

# Scan chain stitching
STAMP_scan_stitch := $(LAYOUT_DIR)/5_spare_cells.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)
$(STAMPS)/scan_stitch.sha: $(LAYOUT_DIR)/5_spare_cells.odb
$(LAYOUT_DIR)/6_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call layout_stage,scan_stitch)

# Detailed placement, with the placed DEF and netlist
STAMP_detail_place := $(LAYOUT_DIR)/6_scan_stitch.odb flow/detail_place.tcl $(LAYOUT_COMMON)
$(STAMPS)/detail_place.sha: $(LAYOUT_DIR)/6_scan_stitch.odb
$(LAYOUT_DIR)/7_placed.odb: $(STAMPS)/detail_place.sha
	$(call layout_stage,detail_place)
$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/7_placed.odb

# Timing, threshold voltages and congestion of the placed design
place-report: $(LAYOUT_DIR)/7_placed.odb
	$(call layout_stage,report_placed)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) $(OPENROAD) -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO ODB"

# Picture of the placed layout for the documents
picture: $(PLACED_DEF)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=doc/images/placed.png PICTURE_WIDTH=800 \
	    $(OPENROAD) -exit flow/picture.tcl 2>&1 | grep -v "^\[INFO ODB"
