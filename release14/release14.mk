# make release14-source | release14-function | release14-STAGE | release14-signoff: release 1.4 of the base
# part, release 1.3's sources with the patches of release14/, laid out anew by the base's flow in
# build/release14/flow. rtl/, tb/ and eco/ stay as released; the derivative takes the same patches

RELEASE14_BUILD ?= build/release14
RELEASE14_SOURCE = $(RELEASE14_BUILD)/source
RELEASE14_FLOW = $(RELEASE14_BUILD)/flow
RELEASE14_CONFIG = signoff/gilmer_fhb_release14.toml
RELEASE14_PATCHES = release14/rtl.patch release14/tb.patch release14/model.patch
RELEASE14_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('release14/design.json'))['files']))")
RELEASE14_TB_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('release14/design.json'))['bench']['files']))")

.PHONY: release14-source release14-function release14-failing-bench

# the patched copy: rtl/, tb/ and the model with ECO 2's patches and then release 1.4's
release14-source: $(RELEASE14_SOURCE)/patched
$(RELEASE14_SOURCE)/patched: $(RTL_FILES) $(ECO_TB_FILES) model/fhb_model_pkg.sv eco/rtl.patch eco/tb.patch $(RELEASE14_PATCHES)
	rm -rf $(RELEASE14_SOURCE) && mkdir -p $(RELEASE14_SOURCE)/model
	cp -r rtl tb $(RELEASE14_SOURCE)/
	cp model/fhb_model_pkg.sv $(RELEASE14_SOURCE)/model/
	for file in eco/rtl.patch eco/tb.patch $(RELEASE14_PATCHES); do \
	  patch -d $(RELEASE14_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$file || exit 1; \
	done
	touch $@

# the lock, design, testbench, coverage and mutant checks on the patched copy, as every landing runs them
release14-function: release14-source
	signoff run $(RELEASE14_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/release14_function

# release 1.4's testbench on release 1.3's RTL, which must fail on each fault that release 1.4 mends; prints
# the failed runs' errors and the bench verdict
RELEASE14_FAILING_DESIGN ?= release14/design_release13_rtl.json
RELEASE14_FAILING_OUT ?= $(RELEASE14_BUILD)/failing/signoff
release14-failing-bench: release14-source eco-source
	@mkdir -p $(dir $(RELEASE14_FAILING_OUT))
	@signoff run $(RELEASE14_CONFIG) --only bench -D design_file=$(RELEASE14_FAILING_DESIGN) -j $(THREADS) \
	  --out $(RELEASE14_FAILING_OUT) > $(RELEASE14_FAILING_OUT).log 2>&1; status=$$?; \
	grep -h "^ERROR" $(RELEASE14_FAILING_OUT)/bench/run.*.log; grep -E "^(PASS|FAIL) +bench" $(RELEASE14_FAILING_OUT).log; exit $$status

# cpri_clk's 53 registers are kept in one box at the west end of the CPRI output pads, beside u_map_ram, which
# stands under the pads' centre, since the new placement put them in three groups 700 um apart and spread
# them over 0.048 ns after routing, against 0.011 ns (floorplan manual, Release 1.4)
RELEASE14_CLOCK_CLUSTER ?= cpri_clk 160 121 2585

# on the routes a gated bank of u_rma came out 0.5 ns behind core_clk's latest ungated register, behind a
# subtree that the tree builder had sized for shorter wires, so the routed repair sizes up the subtrees of
# banks later than that register by more than this margin (floorplan manual, Release 1.4)
RELEASE14_LATE_BANK_MARGIN ?= 0.05
RELEASE14_SPREAD_ROUNDS ?= 2

# the release run's DRC found the 800 um window at (3200, 800) under 25% of Metal5 and its fill (M5Fil.h) with
# release 1.2's gap fill on one grid, so the squares are aligned to each gap, as on the derivative
RELEASE14_GAP_FILL_OPTIONS ?= --align each

# the north and south supply pads' feeds to the core ring are drawn as fingers of 20 um at most, 3 um apart,
# since the kit allows no TopMetal1 or TopMetal2 wider than 30 um both ways without a slit (Slt.c.TM1, Slt.c.TM2)
RELEASE14_FEED_FINGER_WIDTH ?= 20

# the flow's targets in release 1.4's folder, with the base's settings; the netlist and IR folder exported by
# the including make are left out of the recursive make's environment, which derives them from the folder
RELEASE14_SETTINGS = FLOW_BUILD=$(RELEASE14_FLOW) RTL_FILES="$(RELEASE14_RTL_FILES)" CLOCK_CLUSTER="$(RELEASE14_CLOCK_CLUSTER)" \
  LATE_BANK_MARGIN=$(RELEASE14_LATE_BANK_MARGIN) SPREAD_ROUNDS=$(RELEASE14_SPREAD_ROUNDS) \
  GAP_FILL_OPTIONS="$(RELEASE14_GAP_FILL_OPTIONS)" FEED_FINGER_WIDTH=$(RELEASE14_FEED_FINGER_WIDTH) \
  CHECK_BUILD=$(RELEASE14_BUILD)/checks SIM_BUILD=$(RELEASE14_BUILD)/sim \
  SIM_MODELS="$(SIM_CELL_MODELS) $(RELEASE14_SOURCE)/tb/fhb_sram_models.sv" TB_FILES="$(RELEASE14_TB_FILES)" \
  IR_CONFIG=$(RELEASE14_CONFIG) IR_DESIGN=release14/design.json IR_TARGET=release14-ir-peak \
  SCAN_TABLE=tests/scan_chains.rst SCAN_TABLE_TARGET="make release14-scan-table"
RELEASE14_UNEXPORT = NETLIST REGISTER_NAMES IR_BUILD
RELEASE14_MAKE = env $(addprefix -u ,$(RELEASE14_UNEXPORT)) $(MAKE) --no-print-directory $(RELEASE14_SETTINGS)

RELEASE14_STAGES = synth floorplan pdn global_place detail_place place image sram_registers cts spares global_route \
  decap detail_route antenna eco final layout_image gds handoff checks floorplan-check clock-spread equivalence \
  hold-classes hold-power ir-peak scan-table scan-shift scan-capture reset-state reset-state-netlist
RELEASE14_TARGETS = $(addprefix release14-,$(RELEASE14_STAGES))

.PHONY: $(RELEASE14_TARGETS) release14-early release14-check-cases release14-signoff

$(RELEASE14_TARGETS): release14-%: $(RELEASE14_SOURCE)/patched
	$(RELEASE14_MAKE) $*

# the bad inputs of the own checks on release 1.4's build. Left out are the release proof, which holds for
# rtl/ alone; the short-frame and mutant cases, which patch rtl/ and run the bench of tb/; ECO 2's three cases;
# and the derivative's
RELEASE14_CASES = $(filter-out equivalence_release short_frame short_frame_rma short_overflow short_reset \
  mutant_bank_write mutant_sram_write mutant_overflow spares_eco eco_bench_bist eco_bench_sync deep_%,$(CASES))

release14-check-cases: $(RELEASE14_SOURCE)/patched
	$(RELEASE14_MAKE) check-cases CASES="$(RELEASE14_CASES)"

# the constraints and placement before routing
RELEASE14_EARLY_OUT ?= build/signoff/release14_early

release14-early: release14-detail_place
	signoff run $(RELEASE14_CONFIG) --early $(RELEASE14_FLOW)/detail_place.def -j 4 --out $(RELEASE14_EARLY_OUT)

# the whole sign-off of release 1.4's final layout and then its own checks; its verdict is read back after them.
# RELEASE14_SIGNOFF_FLAGS=--record renews its row of runs/signoff.csv
RELEASE14_SIGNOFF_OUT ?= build/signoff/release14
RELEASE14_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

release14-signoff: release14-source
	$(RELEASE14_MAKE) final gds
	-signoff run $(RELEASE14_CONFIG) -j $(THREADS) --out $(RELEASE14_SIGNOFF_OUT) $(RELEASE14_SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory release14-checks
	@$(PYTHON) -c 'import json, sys; verdict = json.load(open("$(RELEASE14_SIGNOFF_OUT)/report.json"))["verdict"]; \
	  print("release 1.4 sign-off verdict:", verdict); sys.exit(verdict not in ("PASS", "OPEN"))'
