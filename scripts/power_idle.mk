# Idle power

NETLIST ?= $(LAYOUT_DIR)/final.v
SPEF ?= $(LAYOUT_DIR)/final.spef
IDLE_POWER_DIR ?= $(BUILD)/power/idle
IDLE_DUMP_CYCLES ?= 2000
IDLE_ENABLE ?= 1

.PHONY: idle-power

# Simulate the block at rest on the netlist and report its power at TT
idle-power:
	SIMULATE="$(SIMULATE)" OPENROAD="$(or $(OPENROAD),openroad)" python3 scripts/power/idle_power.py \
	    --netlist $(NETLIST) --spef $(SPEF) --work $(IDLE_POWER_DIR) --dump-cycles $(IDLE_DUMP_CYCLES) \
	    --enable $(IDLE_ENABLE) --threads $(THREADS)
