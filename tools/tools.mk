SYNTH ?= gatesyn
PNR ?= laypnr
VIEWER ?= openroad

SYNTH_RUN = STAGES=$(FLOW_BUILD)/stages $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# the tree builder's own options: a bound on skew, and pin latencies built as skew and then removed
CTS_OPTIONS ?= -max_skew 0.2 -latency_as_skew
export CTS_OPTIONS

# the tools come with the machine; a missing one fails here rather than as a skipped test
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(VIEWER) eqcheck poppy verilator signoff yosys; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# cells of each unit, from a synthesis that keeps the units as modules; the flow's netlist stays flat
UNITS_BUILD = $(FLOW_BUILD)/units
synth-units: $(REGISTER_NAMES)
	@mkdir -p $(UNITS_BUILD)
	KEEP_UNITS="fhb_*" NETLIST=$(UNITS_BUILD)/synth.v STAGES=$(UNITS_BUILD)/stages $(SYNTH) tools/synth.tcl \
	  > $(UNITS_BUILD)/synth.log 2>&1 || { tail -20 $(UNITS_BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(UNITS_BUILD)/synth.log
