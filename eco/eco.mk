# make eco2 | eco2-gds | eco2-signoff | eco2-checks: ECO 2 on release 1.2's routed database
# the frozen design builds in build/flow as before; the ECO's copy, netlists and layout go to build/eco2

ECO_BUILD ?= build/eco2
ECO_SOURCE = $(ECO_BUILD)/source
ECO_FLOW = $(ECO_BUILD)/flow
ECO_CONFIG = signoff/gilmer_fhb_eco2.toml
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_TB_FILES = $(sort $(wildcard tb/*))

.PHONY: eco-source eco2 eco2-gds eco2-function eco2-failing-bench

# the patched copy: rtl/ and tb/ of the frozen design with the ECO's patches applied
eco-source: $(ECO_SOURCE)/patched
$(ECO_SOURCE)/patched: $(RTL_FILES) $(ECO_TB_FILES) eco/rtl.patch eco/tb.patch
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < eco/rtl.patch
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < eco/tb.patch
	touch $@
$(ECO_RTL_FILES): $(ECO_SOURCE)/patched ;

# the patched RTL's synthesis, by the frozen design's script, for the equivalence of the ECO netlist. The
# recursive make builds in the ECO's folder, where the flow's own rule makes the file
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_FLOW)/synth.v: $(ECO_SOURCE)/patched tools/synth.tcl $(SDC)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) NETLIST=$@ REGISTER_NAMES=$(ECO_FLOW)/register_names.txt \
	  RTL_FILES="$(ECO_RTL_FILES)"

# the ECO on release 1.2's final database; its chain list and detailed placement, which the decap check
# reads, are the frozen ones, since the ECO moves no cell
ECO_START = $(FLOW_BUILD)/final.odb
$(ECO_FLOW)/eco2.odb: $(ECO_START) eco/eco2.tcl eco/spare_connections.txt $(MODE_SDCS) $(FLOW_SCRIPTS)
	@mkdir -p $(ECO_FLOW)/logs
	cp $(FLOW_BUILD)/scan_chains.txt $(ECO_FLOW)/
	ln -sfn $(abspath $(FLOW_BUILD))/detail_place.def $(ECO_FLOW)/detail_place.def
	FLOW_BUILD=$(ECO_FLOW) ECO_START=$(ECO_START) ECO_CONNECTIONS=eco/spare_connections.txt \
	  $(PNR_RUN) -log $(ECO_FLOW)/logs/eco2.log eco/eco2.tcl > /dev/null 2>&1 || { tail -20 $(ECO_FLOW)/logs/eco2.log; exit 1; }
	@grep -E "^(nets with new pins|detailed route|antenna|eco2 path)" $(ECO_FLOW)/logs/eco2.log

$(ECO_FLOW)/eco2.def: $(ECO_FLOW)/eco2.odb ;

$(ECO_FLOW)/eco2.v: $(ECO_FLOW)/eco2.odb flow/netlist.tcl
	FLOW_BUILD=$(ECO_FLOW) NETLIST_STAGE=eco2 NETLIST_OUT=$@ \
	  $(PNR_RUN) -log $(ECO_FLOW)/logs/eco2_netlist.log flow/netlist.tcl > /dev/null 2>&1 || { tail -20 $(ECO_FLOW)/logs/eco2_netlist.log; exit 1; }

# the merged, sealed and filled GDS by the frozen design's steps
$(ECO_FLOW)/eco2.gds: $(ECO_FLOW)/eco2.odb flow/gds_merge.py flow/gds_fill_front.py flow/gds_fill_metal.py
	$(MAKE) --no-print-directory gds FLOW_BUILD=$(ECO_FLOW) GDS_STAGE=eco2

eco2: $(ECO_FLOW)/eco2.odb $(ECO_FLOW)/eco2.v
eco2-gds: $(ECO_FLOW)/eco2.gds

# the own checks on the ECO's database, with the patched RTL where a check simulates the RTL; the clock
# spread reads the ECO's own parasitics, and the masks are compared with release 1.2's GDS
ECO_CHECKS = FLOW_BUILD=$(ECO_FLOW) CHECK_BUILD=$(ECO_BUILD)/checks SIM_BUILD=$(ECO_BUILD)/sim \
  RTL_FILES="$(ECO_RTL_FILES)" ECO_CONNECTIONS=eco/spare_connections.txt
ECO_MASK_LAYERS ?= 8 19 10 29 30 49 50

.PHONY: eco2-checks
eco2-checks: $(ECO_FLOW)/eco2.gds $(ECO_FLOW)/eco2.v $(FLOW_BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=eco2 $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory clock-spread $(ECO_CHECKS) CLOCK_DB=$(ECO_FLOW)/eco2.odb CLOCK_SPEF=$(ECO_FLOW)/eco2_slow.spef || status=1; \
	$(MAKE) --no-print-directory compare-masks MASKS_BEFORE=$(FLOW_BUILD)/final.gds MASKS_AFTER=$(ECO_FLOW)/eco2.gds \
	  MASKS_ALLOW="$(ECO_MASK_LAYERS)" || status=1; \
	exit $$status
endif

# the ECO level's sign-off, then its own checks; its verdict is read back after them
ECO_SIGNOFF_OUT ?= build/signoff/eco2
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: eco2-signoff
eco2-signoff: $(FLOW_BUILD)/final.gds eco-source
	$(MAKE) --no-print-directory $(ECO_FLOW)/eco2.gds $(ECO_FLOW)/eco2.v $(ECO_FLOW)/synth.v
	-signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco2-checks
	@$(PYTHON) -c 'import json, sys; verdict = json.load(open("$(ECO_SIGNOFF_OUT)/report.json"))["verdict"]; \
	  print("ECO 2 sign-off verdict:", verdict); sys.exit(verdict not in ("PASS", "OPEN"))'

# the ECO level's lock, design and testbench checks on the patched copy, as every landing runs them
.PHONY: eco2-function
eco2-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/eco2_function

# the ECO's testbench on release 1.2's RTL: it must fail, and its error lines give the reason for the change
ECO_FAILING_OUT ?= build/signoff/eco2_frozen_rtl

.PHONY: eco2-failing-bench
eco2-failing-bench: eco-source
	@signoff run $(ECO_CONFIG) --only bench -D design_file=eco/design_frozen_rtl.json -j $(THREADS) --out $(ECO_FAILING_OUT) \
	  > $(ECO_FAILING_OUT).log 2>&1; status=$$?; \
	grep -h "^ERROR" $(ECO_FAILING_OUT)/bench/run.*.log; grep -E "^(PASS|FAIL) +bench" $(ECO_FAILING_OUT).log; exit $$status

# the ECO's layout under the frozen flow's file names, for the hand-off, IR, scan table, picture and bad-input
# targets. Placement and clock tree stages are release 1.2's, which the ECO keeps, and the -o options keep
# make from starting a stage of the flow in that folder
ECO_FINAL = $(ECO_BUILD)/final
ECO_TB_FILES_PATCHED = model/fhb_model_pkg.sv $(ECO_SOURCE)/tb/gilmer_fhb_tb.sv
# IR_BUILD is exported with the frozen build's folder, so it is named here too
ECO_VIEWS = FLOW_BUILD=$(ECO_FINAL) IR_BUILD=$(ECO_FINAL)/ir_peak RTL_FILES="$(ECO_RTL_FILES)" TB_FILES="$(ECO_TB_FILES_PATCHED)" \
  ECO_CONNECTIONS=eco/spare_connections.txt \
  $(foreach file,final.odb final.def final.v final.gds,-o $(ECO_FINAL)/$(file))

.PHONY: eco2-final eco2-handoff eco2-ir-peak eco2-scan-table eco2-layout_image eco2-check-cases
eco2-final: eco-source
	$(MAKE) --no-print-directory $(ECO_FLOW)/eco2.gds $(ECO_FLOW)/eco2.v
	mkdir -p $(ECO_FINAL)/logs
	for pair in final.odb:eco2.odb final.def:eco2.def final.v:eco2.v final.gds:eco2.gds eco.spef:eco2.spef \
	  eco_slow.spef:eco2_slow.spef eco_fast.spef:eco2_fast.spef scan_chains.txt:scan_chains.txt; do \
	  ln -sfn $(abspath $(ECO_FLOW))/$${pair#*:} $(ECO_FINAL)/$${pair%%:*}; \
	done
	for file in detail_place.odb detail_place.def cts.odb; do ln -sfn $(abspath $(FLOW_BUILD))/$$file $(ECO_FINAL)/$$file; done

eco2-handoff eco2-ir-peak eco2-scan-table eco2-layout_image: eco2-%: eco2-final
	$(MAKE) --no-print-directory $* $(ECO_VIEWS)

# the bad inputs on the ECO's layout and the patched RTL. The release proof's case stays with release 1.2,
# because it proves release 1.1's RTL change against release 1.0, and the patched RTL differs from both
eco2-check-cases: eco2-final
	$(MAKE) --no-print-directory check-cases $(ECO_VIEWS) CASES="$(filter-out equivalence_release,$(CASES))"
