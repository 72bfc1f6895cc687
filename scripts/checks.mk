# Scan shift and reset checks

SIMULATE ?= tools/simulate.sh
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_DIR := $(OUTLINE_BUILD)/vs

.PHONY: scan-check xcheck xcheck-netlist xmacro xmacro-netlist check-spares

# Shift a pattern through every chain of the netlist
scan-check: $(CHECK_NETLIST)
	@test -n "$(CHECK_NETLIST)" || { echo "scan-check: no netlist, set CHECK_NETLIST"; exit 1; }
	SIMULATE="$(SIMULATE)" python3 scripts/scan_shift/scan_shift.py $(CHECK_NETLIST) --work $(CHECK_DIR)/scan_shift

# Reset the RTL from an unknown state
xcheck:
	SIMULATE="$(SIMULATE)" python3 scripts/reset_x/reset_x.py --design $(DESIGN) --work $(CHECK_DIR)/reset_x

# Reset the netlist from an unknown state
xcheck-netlist: $(CHECK_NETLIST)
	@test -n "$(CHECK_NETLIST)" || { echo "xcheck-netlist: no netlist, set CHECK_NETLIST"; exit 1; }
	SIMULATE="$(SIMULATE)" python3 scripts/reset_x/reset_x.py --netlist $(CHECK_NETLIST) \
	    --work $(CHECK_DIR)/reset_x_netlist

# Run the bench with unknown macro read data outside enabled reads
xmacro:
	SIMULATE="$(SIMULATE)" python3 scripts/macro_x/macro_x.py --design $(DESIGN) --work $(CHECK_DIR)/macro_x

# Run the bench on the netlist in the same way
XMACRO_DESIGN ?= $(DESIGN)
xmacro-netlist: $(CHECK_NETLIST)
	@test -n "$(CHECK_NETLIST)" || { echo "xmacro-netlist: no netlist, set CHECK_NETLIST"; exit 1; }
	SIMULATE="$(SIMULATE)" python3 scripts/macro_x/macro_x.py --design $(XMACRO_DESIGN) --netlist $(CHECK_NETLIST) \
	    --work $(CHECK_DIR)/macro_x_netlist

# Spare cells of a routed layout, with the spares that B0 used when their list lies beside the DEF or SPARE_USED names it
SPARE_DEF ?= $(LAYOUT_DIR)/final.def
SPARE_USED ?=
check-spares: $(SPARE_DEF)
	SPARE_DEF=$(SPARE_DEF) SPARE_USED=$(SPARE_USED) $(OPENROAD) -exit scripts/check_spares.tcl 2>&1 | grep -v "^\[INFO ODB"

# Register file clock pins of a derivative with gated register file clocks, each behind its own gate
.PHONY: check-regfile-gates
GATES_NETLIST ?= $(FINAL_NETLIST)
check-regfile-gates: $(GATES_NETLIST)
	python3 scripts/check_regfile_gates.py $(GATES_NETLIST)
