# make deep-synth | deep-floorplan | deep-place | deep-final | deep-gds | deep-checks | deep-early | deep-layout_image
#   | deep-equivalence [EQ_STAGE=final] | deep-floorplan-check | deep-hold-classes [HOLD_STAGE=cts] | deep-hold-power
#   | deep-handoff | deep-read-path [READ_PATH_STAGE=cts] | deep-ir-peak | deep-scan-table | deep-check-cases:
#   the derivative's layout, by the flow's own targets in its folder build/deep/flow

DEEP_FLOW = $(DEEP_BUILD)/flow
DEEP_TOP = gilmer_fhb_deep
DEEP_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('deep/design.json'))['files']))")
DEEP_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
DEEP_THREADS ?= 8

# a core-limited die whose cell region is sized for 53% of its free rows by the routed cells, with five rows
# of decap above it
DEEP_DIE_HEIGHT ?= 2040
DEEP_CELL_REGION_HEIGHT ?= 1309

# the taller core stretches the paths between the south strip, the channel and the north band, and the placed
# design missed the clock by 4.3 ns before any setup repair, so placement repairs setup as the clock tree does
DEEP_PLACE_SETUP_MARGIN ?= 0.2

# cpri_clk's registers are kept in one box under the CPRI output pads (floorplan manual, Derivative
# gilmer_fhb_deep), since the taller core spread them over three places 1.2 mm apart
DEEP_CLOCK_CLUSTER ?= cpri_clk 160 121

# the 1,024-word banks' clock-to-output is about 1 ns longer than the 512-word banks', so on the routes each
# sram's clock is brought to lead its read registers by 0.85 ns, where the tree is built for the base's 0.7 ns
# (floorplan manual, Derivative gilmer_fhb_deep). built for 0.85 ns, the tree spread core_clk over 0.32 ns
DEEP_SRAM_LEAD_AIM ?= 0.85
DEEP_SRAM_LEAD_TOLERANCE ?= 0.03

# on the global routes the taller core's clock reads up to 0.37 ns late in the middle of the core, and hold
# repair there took 2,101 buffers, most of which the extracted routes did not need (run record, Hold repair by
# class), so the derivative repairs hold after the tree and on the routes alone
DEEP_GLOBAL_ROUTE_HOLD_REPAIR ?= 0

# with the CPRI crossing in the east column, the 800 um window over u_map_ram and u_bank_3 held 24.3% of Metal5
# under the kit's 25% with the base's gap fill on one grid, so the derivative aligns the squares to each gap
DEEP_GAP_FILL_OPTIONS ?= --align each

# a second round of the routed repair's spread passes, on the routes of the first, which also repairs slew
# on the last routes. the late banks of release 1.4's base are not brought forward here: moved up the tree
# with their sram's lead buffers around them, u_bank_3's clock came out late and its address pins missed
# hold at sign-off
DEEP_LATE_BANK_MARGIN ?=
DEEP_SPREAD_ROUNDS ?= 2

# the supply pads' feeds as fingers, as on release 1.4's base (Slt.c.TM1, Slt.c.TM2)
DEEP_FEED_FINGER_WIDTH ?= 20

DEEP_SETTINGS = FLOW_BUILD=$(DEEP_FLOW) TOP=$(DEEP_TOP) RTL_FILES="$(DEEP_RTL_FILES)" MACROS="$(DEEP_MACROS)" \
  THREADS=$(DEEP_THREADS) DIE_HEIGHT=$(DEEP_DIE_HEIGHT) CELL_REGION_HEIGHT=$(DEEP_CELL_REGION_HEIGHT) \
  PLACE_SETUP_MARGIN=$(DEEP_PLACE_SETUP_MARGIN) CLOCK_CLUSTER="$(DEEP_CLOCK_CLUSTER)" \
  SRAM_LEAD_AIM=$(DEEP_SRAM_LEAD_AIM) SRAM_LEAD_TOLERANCE=$(DEEP_SRAM_LEAD_TOLERANCE) \
  GLOBAL_ROUTE_HOLD_REPAIR=$(DEEP_GLOBAL_ROUTE_HOLD_REPAIR) GAP_FILL_OPTIONS="$(DEEP_GAP_FILL_OPTIONS)" \
  LATE_BANK_MARGIN=$(DEEP_LATE_BANK_MARGIN) SPREAD_ROUNDS=$(DEEP_SPREAD_ROUNDS) FEED_FINGER_WIDTH=$(DEEP_FEED_FINGER_WIDTH) \
  CHECK_BUILD=$(DEEP_BUILD)/checks SIM_BUILD=$(DEEP_BUILD)/sim SIM_DEFINES=DESIGN_TOP=$(DEEP_TOP) \
  PINOUT_TABLE=doc/pinout_deep.csv

# the base's netlist, macro views and IR folder are exported by the including make, so they are left out of
# the recursive make's environment, which then derives them from the derivative's folder and macros
DEEP_UNEXPORT = NETLIST REGISTER_NAMES MACRO_LEFS MACRO_LIBS FAST_MACRO_LIBS TYP_MACRO_LIBS IR_BUILD
DEEP_MAKE = env $(addprefix -u ,$(DEEP_UNEXPORT)) $(MAKE) --no-print-directory $(DEEP_SETTINGS)

# each stage of the flow and those before it, from the derivative's copy of the sources
DEEP_STAGES = synth synth-units floorplan pdn global_place detail_place place image sram_registers cts spares \
  global_route decap detail_route antenna eco final layout_image gds handoff checks floorplan-check clock-spread \
  equivalence hold-classes hold-power
DEEP_TARGETS = $(addprefix deep-,$(DEEP_STAGES))

.PHONY: $(DEEP_TARGETS) deep-read-path deep-early deep-scan-table deep-check-cases

$(DEEP_TARGETS): deep-%: $(DEEP_SOURCE)/patched
	$(DEEP_MAKE) $*

# the chain table of the routed netlist, beside the base's
deep-scan-table: $(DEEP_SOURCE)/patched
	$(DEEP_MAKE) scan-table SCAN_TABLE=tests/scan_chains_deep.rst SCAN_TABLE_TARGET="make deep-scan-table"

# the bad inputs of the own checks, made from the derivative's build and its sources. Left out are the release
# proof, which proves release 1.1's RTL change against release 1.0 and so holds for rtl/ alone; the short-frame
# and mutant cases, which patch rtl/ and run the base's bench of tb/, while the derivative's bench runs only in
# its sign-off (its bad input is deep_bench_bist); ECO 2's three cases, which judge ECO 2's database and bench;
# and release 1.4's bench cases, which judge the base's bench on release 1.3's RTL
DEEP_CASES = $(filter-out equivalence_release short_frame short_frame_rma short_overflow short_reset mutant_bank_write \
  mutant_sram_write mutant_overflow spares_eco eco_bench_bist eco_bench_sync release14_bench_%,$(CASES))

deep-check-cases: $(DEEP_SOURCE)/patched
	$(DEEP_MAKE) check-cases CASES="$(DEEP_CASES)"

# the banks' read path at the slow corner, from the macros' read data into the read registers, on a placed
# stage (ideal clocks, without and with the sram clock lead) or on one behind the clock tree, where each sram's
# lead and worst read follow; READ_PATH_SPEF reads the final stage with another extraction, such as the sign-off's
READ_PATH_STAGE ?= detail_place
READ_PATH_SPEF ?=

deep-read-path: deep-$(READ_PATH_STAGE)
	$(DEEP_MAKE) READ_PATH_STAGE=$(READ_PATH_STAGE) READ_PATH_SPEF=$(READ_PATH_SPEF) deep-read-path-run

.PHONY: deep-read-path-run
deep-read-path-run:
	READ_PATH_STAGE=$(READ_PATH_STAGE) READ_PATH_SPEF=$(READ_PATH_SPEF) $(PNR_RUN) -log $(FLOW_LOGS)/read_path_$(READ_PATH_STAGE).log deep/read_path.tcl \
	  > /dev/null 2>&1 || { tail -20 $(FLOW_LOGS)/read_path_$(READ_PATH_STAGE).log; exit 1; }
	@grep -E "^read (path|lead)|\((MET|VIOLATED)\)" $(FLOW_LOGS)/read_path_$(READ_PATH_STAGE).log

# the derivative's sign-off and own checks on its final layout, the third level of make signoff;
# DEEP_SIGNOFF_FLAGS=--record renews its row of runs/signoff.csv
DEEP_SIGNOFF_OUT ?= build/signoff/deep
DEEP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: deep-signoff
deep-signoff: deep-source
	$(DEEP_MAKE) final gds
	-signoff run $(DEEP_CONFIG) -j $(THREADS) --out $(DEEP_SIGNOFF_OUT) $(DEEP_SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory deep-checks
	@$(PYTHON) -c 'import json, sys; verdict = json.load(open("$(DEEP_SIGNOFF_OUT)/report.json"))["verdict"]; \
	  print("gilmer_fhb_deep sign-off verdict:", verdict); sys.exit(verdict not in ("PASS", "OPEN"))'

# the derivative's constraints and placement before routing
DEEP_EARLY_OUT ?= build/signoff/deep_early

deep-early: deep-detail_place
	signoff run $(DEEP_CONFIG) --early $(DEEP_FLOW)/detail_place.def -j 4 --out $(DEEP_EARLY_OUT)

# in the derivative's own make, the outline, the placement margin and the sram clock lead are kept in files of the
# folder, rewritten only when a value changes, so that a new value reruns its stage and those after it
ifeq ($(FLOW_BUILD),$(DEEP_FLOW))
DEEP_VALUES_outline = die height $(DIE_HEIGHT), cell region height $(CELL_REGION_HEIGHT)
DEEP_VALUES_placement = setup margin $(PLACE_SETUP_MARGIN)
DEEP_VALUES_routing = global route hold repair $(GLOBAL_ROUTE_HOLD_REPAIR)
DEEP_VALUES_banks = late bank margin $(LATE_BANK_MARGIN), spread rounds $(SPREAD_ROUNDS)
DEEP_VALUES_fill = gap fill $(GAP_FILL_OPTIONS)
DEEP_VALUES_cluster = clock cluster $(CLOCK_CLUSTER)
DEEP_VALUES_lead = sram clock lead $(SRAM_CLOCK_LEAD), aim $(SRAM_LEAD_AIM), tolerance $(SRAM_LEAD_TOLERANCE)
$(shell mkdir -p $(DEEP_FLOW))
$(foreach name,outline placement cluster lead routing banks fill,$(shell echo '$(DEEP_VALUES_$(name))' | cmp -s - $(DEEP_FLOW)/$(name).txt \
  || echo '$(DEEP_VALUES_$(name))' > $(DEEP_FLOW)/$(name).txt))

$(DEEP_FLOW)/floorplan.odb: $(DEEP_FLOW)/outline.txt
$(DEEP_FLOW)/global_place.odb: $(DEEP_FLOW)/cluster.txt
$(DEEP_FLOW)/detail_place.odb: $(DEEP_FLOW)/placement.txt
$(DEEP_FLOW)/cts.odb: $(DEEP_FLOW)/lead.txt
$(DEEP_FLOW)/global_route.odb: $(DEEP_FLOW)/routing.txt
$(DEEP_FLOW)/eco.odb: $(DEEP_FLOW)/banks.txt
$(DEEP_FLOW)/final.gds: $(DEEP_FLOW)/fill.txt
endif

# The base's peak power and static drop on the derivative's final database, with its own feed points and
# maps. The workload writes its rings' bases as constants, at 512 words a flow, which leaves four banks
# idle and the other four half used, so the span runs on a copy of the bench whose bases come from
# plusargs, and each ring of 450 words then ends at the top of its own bank.
DEEP_IR_BENCH = $(DEEP_FLOW)/ir_peak/bench/gilmer_fhb_tb.sv
DEEP_IR_TB_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('deep/design.json'))['bench']['files']))")
DEEP_RING_ARGS ?= +ring_base=574 +ring_stride=1024

.PHONY: deep-ir-peak

$(DEEP_IR_BENCH): $(DEEP_SOURCE)/patched deep/workload_rings.patch
	@mkdir -p $(@D)
	cp $(DEEP_SOURCE)/tb/gilmer_fhb_tb.sv $@
	patch --quiet --no-backup-if-mismatch --force $@ < deep/workload_rings.patch || { rm -f $@; exit 1; }

deep-ir-peak: $(DEEP_IR_BENCH)
	$(DEEP_MAKE) IR_CONFIG=$(DEEP_CONFIG) IR_DESIGN=deep/design.json IR_MAP_NAME=deep IR_TARGET=deep-ir-peak \
	  TB_FILES="$(patsubst $(DEEP_SOURCE)/tb/gilmer_fhb_tb.sv,$(DEEP_IR_BENCH),$(DEEP_IR_TB_FILES))" \
	  SIM_MODELS="$(SIM_CELL_MODELS) $(DEEP_SOURCE)/tb/fhb_sram_models.sv" \
	  IR_DUMP_PROBES="flow/power_dump.sv deep/power_pool.sv" IR_RUN_ARGS="$(DEEP_RING_ARGS)" ir-peak
