# Power breakdown and clock enable duty

SIMULATE ?= tools/simulate.sh
POWER_REPORT ?= $(BUILD)/signoff/$(CONFIG)/power/instances.tsv
POWER_NETLIST ?= $(LAYOUT_DIR)/final.v
POWER_LIMITS ?= signoff/$(CONFIG).limits.toml
POWER_WORK ?= $(BUILD)/power/$(CONFIG)
POWER_TEST ?= +test=workload

.PHONY: power-breakdown enable-duty

# Split the sign-off power by kind of cell
power-breakdown:
	@mkdir -p $(POWER_WORK)
	python3 scripts/power/breakdown.py $(POWER_REPORT) --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS) \
	    --design $(DESIGN) | tee $(POWER_WORK)/breakdown.txt

# Count the clock enables on a gate-level bench run
enable-duty:
	@mkdir -p $(POWER_WORK)
	SIMULATE="$(SIMULATE)" python3 scripts/power/enable_duty.py $(POWER_NETLIST) --power $(POWER_REPORT) \
	    --design $(DESIGN) --test "$(POWER_TEST)" --work $(POWER_WORK)/enable_duty | tee $(POWER_WORK)/enable_duty.txt
