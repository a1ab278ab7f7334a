# make ir-peak: power of the workload's peak span on the final netlist, and the static drop of each rail
# at IR_SCALE times that power, with the maps in doc/

IR_BUILD ?= $(FLOW_BUILD)/ir_peak
IR_CONFIG ?= signoff/gilmer_fhb.toml
IR_SCALE ?= 1.25
# the requirement, in percent of the supply per rail at IR_SCALE times the peak
IR_LIMIT ?= 2
IR_TILE ?= 100
IR_NETS ?= VDD VSS
WORKLOAD_TEST ?= workload
# plusargs of both runs beyond the test and period, and the probes bound into each run
IR_RUN_ARGS ?=
IR_SPAN_PROBES ?= flow/power_span.sv
IR_DUMP_PROBES ?= flow/power_dump.sv
IR_DESIGN ?= design.json
# the maps' names take IR_MAP_NAME after ir_map_ and ir_, for a second design beside the base's
IR_MAP_NAME ?=
IR_TARGET ?= ir-peak
# a sign-off power/instances.tsv here adds a solve at that power, as a cross-check of the grid
IR_COMPARE_POWER ?=

TYP_CELL_LIB ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_IO_LIB ?= $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
TYP_MACRO_LIBS ?= $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
export IR_BUILD IR_SCALE IR_NETS IR_COMPARE_POWER TYP_CELL_LIB TYP_IO_LIB TYP_MACRO_LIBS

WORKLOAD_PERIOD = $(shell $(PYTHON) -c "import json; print(json.load(open('$(IR_DESIGN)'))['clocks'][0]['period_ns'])")
TB_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(IR_DESIGN)'))['bench']['files']))")
WORKLOAD_ARGS = +test=$(WORKLOAD_TEST) +period_ns=$(WORKLOAD_PERIOD)

# the runs' plusargs are kept in a file of the folder, rewritten only when they change, so that a run with
# other plusargs finds the span again rather than reusing one found with the old
IR_ARGS_FILE = $(IR_BUILD)/run_args.txt
ifneq ($(filter ir-peak,$(MAKECMDGOALS)),)
$(shell mkdir -p $(IR_BUILD) && { echo '$(WORKLOAD_ARGS) $(IR_RUN_ARGS)' | cmp -s - $(IR_ARGS_FILE) \
  || echo '$(WORKLOAD_ARGS) $(IR_RUN_ARGS)' > $(IR_ARGS_FILE); })
endif

# the flow's files go in by their absolute names, which no rule of the flow matches, so that this
# target reads a finished build as it stands and never starts a stage of the flow
FLOW_FINAL = $(abspath $(FLOW_BUILD))

.PHONY: ir-peak
ir-peak: $(IR_BUILD)/ir.log flow/ir_map.py
	$(PYTHON) flow/ir_map.py --build $(IR_BUILD) --nets $(IR_NETS) --tile $(IR_TILE) --limit $(IR_LIMIT) \
	  --csv-dir doc --image-dir doc/images --target $(IR_TARGET) $(if $(IR_MAP_NAME),--name $(IR_MAP_NAME))

# the peak span, found on the RTL, where the design's own signals show which flows play
$(IR_BUILD)/span.txt: $(RTL_FILES) $(TB_FILES) $(IR_SPAN_PROBES) $(IR_DESIGN) $(IR_ARGS_FILE)
	@mkdir -p $(IR_BUILD)
	$(SIM_RUN) $(SIM_TOP) gilmer_fhb_tb $(SIM_MODELS) $(RTL_FILES) $(TB_FILES) $(IR_SPAN_PROBES) $(WORKLOAD_ARGS) $(IR_RUN_ARGS) \
	  > $(IR_BUILD)/span.log 2>&1 || { tail -20 $(IR_BUILD)/span.log; exit 1; }
	@grep -q "^BENCH PASS" $(IR_BUILD)/span.log || { echo "the $(WORKLOAD_TEST) run failed on the RTL"; exit 1; }
	@grep "^span" $(IR_BUILD)/span.log
	grep "^span_ns " $(IR_BUILD)/span.log | cut -d' ' -f2,3 > $@
	@test -s $@

# the same run on the final netlist, dumped over the span; its notes must match the RTL run's cycle for cycle
$(IR_BUILD)/peak.vcd: $(IR_BUILD)/span.txt $(FLOW_FINAL)/final.v $(TB_FILES) $(IR_DUMP_PROBES) flow/dump_trim.py
	read from to < $(IR_BUILD)/span.txt && \
	  $(SIM_RUN) $(SIM_TOP) gilmer_fhb_tb $(SIM_MODELS) $(FLOW_FINAL)/final.v $(TB_FILES) $(IR_DUMP_PROBES) $(WORKLOAD_ARGS) $(IR_RUN_ARGS) \
	  +dump_file=$@ +dump_from_ns=$$from +dump_to_ns=$$to > $(IR_BUILD)/netlist.log 2>&1 || { tail -20 $(IR_BUILD)/netlist.log; rm -f $@; exit 1; }
	@grep -q "^BENCH PASS" $(IR_BUILD)/netlist.log || { echo "the $(WORKLOAD_TEST) run failed on the final netlist"; rm -f $@; exit 1; }
	@diff <(grep -E '^\[[0-9]+\]|^test ' $(IR_BUILD)/span.log) <(grep -E '^\[[0-9]+\]|^test ' $(IR_BUILD)/netlist.log) > /dev/null \
	  || { echo "the final netlist's run departs from the RTL run, so the span does not hold"; rm -f $@; exit 1; }
	@grep -E "^(dump|pool)" $(IR_BUILD)/netlist.log
	$(PYTHON) flow/dump_trim.py $@ || { rm -f $@; exit 1; }

$(IR_BUILD)/instances.json: $(IR_BUILD)/peak.vcd $(FLOW_FINAL)/final.odb $(FLOW_FINAL)/eco.spef $(SDC) flow/power_peak.tcl
	$(PNR_RUN) -log $(IR_BUILD)/power.log flow/power_peak.tcl > /dev/null 2>&1 || { tail -20 $(IR_BUILD)/power.log; exit 1; }
	@grep -E "^(span|annotated)" $(IR_BUILD)/power.log
	@cat $(IR_BUILD)/power.rpt

# feed points of each rail, a line each: net, layer, x and y in um
$(IR_BUILD)/feeds.txt: $(IR_CONFIG)
	@mkdir -p $(IR_BUILD)
	$(PYTHON) -c "import sys, tomllib; sources = tomllib.load(open(sys.argv[1], 'rb'))['power']['sources']; \
	  [print(net, layer, x, y) for net, points in sources.items() for layer, x, y in points]" $< > $@ || { rm -f $@; exit 1; }

$(IR_BUILD)/ir.log: $(IR_BUILD)/instances.json $(IR_BUILD)/feeds.txt $(FLOW_FINAL)/final.odb flow/ir_peak.tcl $(IR_COMPARE_POWER)
	$(PNR_RUN) -log $@.tmp flow/ir_peak.tcl > /dev/null 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "^(feed|solve|linear)" $@
