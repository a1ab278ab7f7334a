SYNTH ?= gatesyn
PNR ?= laypnr
VIEWER ?= openroad
ELABORATOR ?= yosys
PROVER ?= sby

SYNTH_RUN = STAGES=$(FLOW_BUILD)/stages $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
# the flattened elaboration that names the RTL's registers for synthesis runs a Tcl script of its own
ELABORATE_RUN = $(ELABORATOR) -c
# a unit proof by induction from a job file, which also names the front end and the solver
PROVE_RUN = $(PROVER) -f

# the tree builder's own options: a bound on skew, and pin latencies built as skew and then removed
CTS_OPTIONS ?= -max_skew 0.2 -latency_as_skew
export CTS_OPTIONS

# the tools come with the machine; a missing one fails here rather than as a skipped test
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(VIEWER) $(ELABORATOR) $(PROVER) yices-smt2 eqcheck poppy verilator signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
