# scan shift, scan capture and four-state reset simulations

SIM ?= poppy
SIM_BUILD ?= build/sim
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_STAGE ?= detail_place

# macros of the testbenches, NAME=VALUE each, such as the top module's name of a derivative (DESIGN_TOP)
SIM_DEFINES ?=

SIM_RUN = $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  $(foreach define,$(SIM_DEFINES),-D $(define))
# the option that names the top module, for the includes outside tools/
SIM_TOP = --top
SIM_CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# the testbench imports the package of its own SRAM models, which wrap the kit's core models and come before it
SIM_MODELS = $(SIM_CELL_MODELS) tb/fhb_sram_models.sv
SIM_KIT_MODELS = $(SIM_CELL_MODELS) $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

SCAN_NETLIST ?= $(SIM_BUILD)/$(SIM_STAGE).v
SCAN_CHAINS ?= $(SIM_BUILD)/scan_chains.txt

.PHONY: scan-shift scan-capture reset-state reset-state-netlist

# the flow can rewrite its folder during a run, so the database and its chain list are copied together
$(SIM_BUILD)/$(SIM_STAGE).odb $(SIM_BUILD)/scan_chains.txt &: $(FLOW_BUILD)/$(SIM_STAGE).odb
	@mkdir -p $(SIM_BUILD)
	cp $(FLOW_BUILD)/$(SIM_STAGE).odb $(FLOW_BUILD)/scan_chains.txt $(SIM_BUILD)/

$(SIM_BUILD)/$(SIM_STAGE).v: $(SIM_BUILD)/$(SIM_STAGE).odb flow/netlist.tcl
	FLOW_BUILD=$(SIM_BUILD) NETLIST_STAGE=$(SIM_STAGE) NETLIST_OUT=$@ \
	  $(PNR_RUN) -log $(SIM_BUILD)/netlist.log flow/netlist.tcl > /dev/null 2>&1 || { tail -20 $(SIM_BUILD)/netlist.log; exit 1; }

# label, testbench, design and log; only the testbench's PASS line passes, so a run that stops early fails
define sim_check
	@mkdir -p $(SIM_BUILD)
	$(SIM_RUN) --top $(2) $(SIM_KIT_MODELS) $(3) scripts/$(2).sv > $(SIM_BUILD)/$(4).log 2>&1; \
	  status=$$?; grep -E "$(1)|^chain|unknown in|K28.5" $(SIM_BUILD)/$(4).log | head -30; \
	  grep -q "^$(1): PASS" $(SIM_BUILD)/$(4).log && exit $$status; echo "$(1): FAIL, see $(SIM_BUILD)/$(4).log"; exit 1
endef

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift_tb.sv
	$(call sim_check,scan shift,scan_shift_tb,+chains=$(SCAN_CHAINS) $(SCAN_NETLIST),scan_shift)

# capture through open and closed gates: the netlist loads by shift and unloads after one capture edge, the RTL
# takes the same registers, macro read data and inputs by assignment, and scripts/scan_capture.py compares them
CAPTURE_SEED ?= 1
CAPTURE_PATTERNS ?= 4
CAPTURE_BUILD = $(SIM_BUILD)/scan_capture

define capture_run
	$(SIM_RUN) --top scan_capture_tb $(SIM_KIT_MODELS) $(2) $(CAPTURE_BUILD)/$(1)_probe.sv scripts/scan_capture_tb.sv \
	  +out=$(CAPTURE_BUILD)/$(1).txt > $(CAPTURE_BUILD)/$(1).log 2>&1 && grep -q "^scan capture: .* written" $(CAPTURE_BUILD)/$(1).log \
	  || { tail -5 $(CAPTURE_BUILD)/$(1).log; echo "scan capture: FAIL, the $(1) simulation stopped; see $(CAPTURE_BUILD)/$(1).log"; exit 1; }
endef

scan-capture: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_capture.py scripts/scan_capture_tb.sv
	@mkdir -p $(CAPTURE_BUILD)
	@rm -f $(CAPTURE_BUILD)/*.txt
	$(PYTHON) scripts/scan_capture.py prepare $(SCAN_NETLIST) $(SCAN_CHAINS) --seed $(CAPTURE_SEED) --patterns $(CAPTURE_PATTERNS) \
	  --netlist-probe $(CAPTURE_BUILD)/netlist_probe.sv --rtl-probe $(CAPTURE_BUILD)/rtl_probe.sv --map $(CAPTURE_BUILD)/map.json
	$(call capture_run,rtl,$(RTL_FILES))
	$(call capture_run,netlist,$(SCAN_NETLIST))
	$(PYTHON) scripts/scan_capture.py compare $(CAPTURE_BUILD)/map.json $(CAPTURE_BUILD)/netlist.txt $(CAPTURE_BUILD)/rtl.txt

reset-state: scripts/reset_state_tb.sv
	$(call sim_check,reset state,reset_state_tb,$(RTL_FILES),reset_state)

reset-state-netlist: $(SCAN_NETLIST) scripts/reset_state_tb.sv
	$(call sim_check,reset state,reset_state_tb,$(SCAN_NETLIST),reset_state_netlist)

# the top-level testbench in the simulator, every run that design.json lists; sync starts from random values
BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.split()[0].replace('+test=', '') for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: bench-sim

bench-sim:
	@mkdir -p $(SIM_BUILD)/bench
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  extra=""; [ $$run = sync ] && extra="--two-state=random:7 --two-state-module gilmer_fhb"; \
	  log=$(SIM_BUILD)/bench/$$run.log; \
	  $(SIM_RUN) $$extra --top gilmer_fhb_tb $(SIM_MODELS) $(BENCH_FILES) +test=$$run +period_ns=8.138 > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "$$run: BENCH PASS"; \
	  else echo "$$run: FAIL, see $$log"; status=1; fi; \
	done; exit $$status

# one run of the testbench in the simulator on the RTL of BENCH_RTL_DIR, with the RTL's own assertions
BENCH_RUN ?= workload
BENCH_RTL_DIR ?= rtl
BENCH_RUN_FILES = $(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(BENCH_FILES))

.PHONY: bench-run

bench-run:
	@mkdir -p $(SIM_BUILD)/bench
	@log=$(SIM_BUILD)/bench/$(BENCH_RUN).log; \
	$(SIM_RUN) --top gilmer_fhb_tb $(SIM_MODELS) $(BENCH_RUN_FILES) +test=$(BENCH_RUN) +period_ns=8.138 > $$log 2>&1; status=$$?; \
	grep -m3 -E "^ERROR" $$log; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "$(BENCH_RUN): BENCH PASS"; \
	else echo "$(BENCH_RUN): FAIL, see $$log"; exit 1; fi
