# make checks [CHECK_STAGE=detail_place]: the project's own layout targets, beside sign-off

CHECK_STAGE ?= final
CHECK_BUILD ?= build/checks
RCX_RULES ?= $(KIT_PLATFORM)/rcx_patterns.rules
OWN_CHECKS = utilization spares decap clocks signal_layers gds

.PHONY: checks check-utilization check-spares check-decap check-clocks check-signal_layers check-gds

# every check runs, and any failure fails the target. the clock spread is read on the routed repair's
# parasitics, so it runs on the final layout alone
checks:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory check-$$check CHECK_STAGE=$(CHECK_STAGE) || status=1; done; \
	for bench in scan-shift scan-capture reset-state-netlist; do $(MAKE) --no-print-directory $$bench SIM_STAGE=$(CHECK_STAGE) || status=1; done; \
	if [ $(CHECK_STAGE) = final ]; then \
	  $(MAKE) --no-print-directory clock-spread CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_SPEF=$(FLOW_BUILD)/eco_slow.spef || status=1; \
	fi; \
	exit $$status

# each script prints its own lines after its name or FAIL; the log holds the rest
check-utilization check-spares check-decap check-clocks check-signal_layers: check-%: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(CHECK_BUILD)
	CHECK_STAGE=$(CHECK_STAGE) RCX_RULES=$(RCX_RULES) $(PNR_RUN) -log $(CHECK_BUILD)/$*.log scripts/check_$*.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E "^(FAIL|$*)" $(CHECK_BUILD)/$*.log; [ $$status -eq 0 ] || tail -3 $(CHECK_BUILD)/$*.log; exit $$status

check-gds: $(FLOW_BUILD)/$(CHECK_STAGE).gds
	@mkdir -p $(CHECK_BUILD)
	$(PYTHON) scripts/check_gds.py $< --def $(FLOW_BUILD)/$(CHECK_STAGE).def --top $(TOP) > $(CHECK_BUILD)/gds.log 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/gds.log; exit $$status

# make clock-spread [CLOCK_STAGE=cts | CLOCK_DB=FILE.odb CLOCK_SPEF=FILE.spef]: register clock arrivals of each
# domain at the slow corner, gated and ungated apart, with the gates, tree cells and their power
CLOCK_STAGE ?= cts
CLOCK_DB ?= $(FLOW_BUILD)/$(CLOCK_STAGE).odb
CLOCK_SPEF ?=

.PHONY: clock-spread
clock-spread: $(CLOCK_DB)
	@mkdir -p $(CHECK_BUILD)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) $(PNR_RUN) -log $(CHECK_BUILD)/clock_spread.log scripts/clock_spread.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E "^(FAIL|clock_spread)" $(CHECK_BUILD)/clock_spread.log; [ $$status -eq 0 ] || tail -3 $(CHECK_BUILD)/clock_spread.log; exit $$status

# make hold-classes [HOLD_STAGE=cts | HOLD_STAGE=spares HOLD_PARASITICS=global_route]: the timing ends by class (SRAM
# inputs and read data, pads, scan shift, clock crossings, register to register within a unit or across), with the
# ends behind hold buffers, their buffers by repair, area and clock skew at the fast corner
HOLD_STAGE ?= final
HOLD_PARASITICS ?=

.PHONY: hold-classes
hold-classes: $(FLOW_BUILD)/$(HOLD_STAGE).odb
	@mkdir -p $(FLOW_LOGS)
	HOLD_STAGE=$(HOLD_STAGE) HOLD_PARASITICS=$(HOLD_PARASITICS) $(PNR_RUN) -log $(FLOW_LOGS)/hold_classes_$(HOLD_STAGE).log \
	  scripts/hold_classes.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E "^(FAIL|hold classes)" $(FLOW_LOGS)/hold_classes_$(HOLD_STAGE).log; \
	  [ $$status -eq 0 ] || tail -3 $(FLOW_LOGS)/hold_classes_$(HOLD_STAGE).log; exit $$status

# make hold-power HOLD_POWER_INSTANCES=FILE: power of the hold buffers by class, from the instance table of a
# power check on the same final layout (signoff run ... --only power); make hold-classes writes the buffers' table
HOLD_POWER_INSTANCES ?=

.PHONY: hold-power
hold-power:
	@[ -n "$(HOLD_POWER_INSTANCES)" ] || { echo "hold-power: HOLD_POWER_INSTANCES names no instance table"; exit 1; }
	$(PYTHON) scripts/hold_power.py $(FLOW_BUILD)/reports/hold_buffers_final.tsv $(HOLD_POWER_INSTANCES)

# make compare-masks MASKS_AFTER=FILE.gds [MASKS_BEFORE=FILE.gds MASKS_ALLOW="8 10"]: the GDS layers whose shapes
# differ between two merged layouts, each a failure unless its number is allowed
MASKS_BEFORE ?= $(FLOW_BUILD)/final.gds
MASKS_AFTER ?=
# a metal-only ECO may change the metal and via stack, and no base layer
MASKS_ALLOW ?= 8 19 10 29 30 49 50 66 67 125 126 133 134

# the layouts are no prerequisites, because make would otherwise rebuild a flow build that is older than its scripts
.PHONY: compare-masks
compare-masks:
	@[ -n "$(MASKS_AFTER)" ] || { echo "compare-masks: MASKS_AFTER names no layout"; exit 1; }; \
	for file in $(MASKS_BEFORE) $(MASKS_AFTER); do \
	  [ -e $$file ] || { echo "compare-masks: cannot run without $$file"; exit 1; }; \
	done
	@mkdir -p $(CHECK_BUILD)
	$(PYTHON) scripts/compare_masks.py $(MASKS_BEFORE) $(MASKS_AFTER) --top $(TOP) $(addprefix --allow ,$(MASKS_ALLOW)) \
	  > $(CHECK_BUILD)/masks.log 2>&1; status=$$?; cat $(CHECK_BUILD)/masks.log; exit $$status
