# make -f flow/flow.mk synth | floorplan | pdn | global_place | detail_place | place | image
#   | sram_registers | cts | spares | global_route | decap | detail_route | antenna | eco | final | layout_image
#   | handoff
# variables: RTL_FILES, NETLIST, SDC, MODE_SDCS, THREADS, DIE_HEIGHT, CELL_REGION_HEIGHT, PLACE_SETUP_MARGIN,
#   SRAM_CLOCK_LEAD, POST_GLOBAL_PLACE_HOOK, CLOCK_CLUSTER, SRAM_LEAD_AIM, SRAM_LEAD_TOLERANCE,
#   GLOBAL_ROUTE_HOLD_REPAIR, LATE_BANK_MARGIN, SPREAD_ROUNDS, FEED_FINGER_WIDTH

ifeq ($(origin PNR_RUN),undefined)
include tools/tools.mk
endif

FLOW_BUILD ?= build/flow
TOP ?= gilmer_fhb
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
NETLIST ?= $(FLOW_BUILD)/synth.v
REGISTER_NAMES ?= $(FLOW_BUILD)/register_names.txt
SDC ?= constraints/func.sdc
MODE_SDCS ?= constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc
THREADS ?= 8
DIE_HEIGHT ?=
CELL_REGION_HEIGHT ?=
PLACE_SETUP_MARGIN ?=
SRAM_CLOCK_LEAD ?=
POST_GLOBAL_PLACE_HOOK ?= flow/scan_stitch.tcl
CLOCK_CLUSTER ?=
SRAM_LEAD_TOLERANCE ?=
SRAM_LEAD_AIM ?=
GLOBAL_ROUTE_HOLD_REPAIR ?=
LATE_BANK_MARGIN ?=
SPREAD_ROUNDS ?=
FEED_FINGER_WIDTH ?=
DONT_USE ?= sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# kit files
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
IO_LEF ?= $(KIT)/sg13g2_io/lef/sg13g2_io.lef
BONDPAD_LEF ?= $(KIT_PLATFORM)/lef/bondpad_70x70.lef
MACRO_LEFS ?= $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
CELL_LIB ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB ?= $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
MACRO_LIBS ?= $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FAST_CELL_LIB ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_IO_LIB ?= $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
FAST_MACRO_LIBS ?= $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
RC_TCL ?= $(KIT_PLATFORM)/setRC.tcl
RCX_RULES ?= $(KIT_PLATFORM)/rcx_patterns.rules

export FLOW_BUILD TOP RTL_FILES NETLIST REGISTER_NAMES SDC MODE_SDCS THREADS DIE_HEIGHT CELL_REGION_HEIGHT SRAM_CLOCK_LEAD
export PLACE_SETUP_MARGIN POST_GLOBAL_PLACE_HOOK CLOCK_CLUSTER SRAM_LEAD_AIM SRAM_LEAD_TOLERANCE GLOBAL_ROUTE_HOLD_REPAIR DONT_USE
export LATE_BANK_MARGIN SPREAD_ROUNDS FEED_FINGER_WIDTH
export TECH_LEF CELL_LEF IO_LEF BONDPAD_LEF MACRO_LEFS CELL_LIB IO_LIB MACRO_LIBS RC_TCL RCX_RULES
export FAST_CELL_LIB FAST_IO_LIB FAST_MACRO_LIBS

FLOW_SCRIPTS = flow/settings.tcl flow/load.tcl
FLOW_LOGS = $(FLOW_BUILD)/logs

.PHONY: synth floorplan pdn global_place detail_place sram_registers cts spares global_route decap detail_route antenna eco final place image layout_image handoff

synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
global_place: $(FLOW_BUILD)/global_place.odb
detail_place: $(FLOW_BUILD)/detail_place.odb
sram_registers: $(FLOW_BUILD)/sram_registers.odb
cts: $(FLOW_BUILD)/cts.odb
spares: $(FLOW_BUILD)/spares.odb
global_route: $(FLOW_BUILD)/global_route.odb
decap: $(FLOW_BUILD)/decap.odb
detail_route: $(FLOW_BUILD)/detail_route.odb
antenna: $(FLOW_BUILD)/antenna.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.v
layout_image: $(FLOW_BUILD)/layout.png
place: detail_place image
image: $(FLOW_BUILD)/place.png

$(FLOW_BUILD)/synth.v: $(RTL_FILES) $(SDC) tools/synth.tcl $(REGISTER_NAMES)
	@mkdir -p $(FLOW_LOGS)
	NETLIST=$@ $(SYNTH_RUN) > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }

# the RTL's registers by the names of a flattened elaboration, for synthesis to keep
$(REGISTER_NAMES): $(RTL_FILES) flow/register_names.tcl flow/register_names.py
	@mkdir -p $(FLOW_LOGS)
	ELABORATED=$(FLOW_BUILD)/elaborated.v $(ELABORATE_RUN) flow/register_names.tcl > $(FLOW_LOGS)/register_names.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/register_names.log; exit 1; }
	$(PYTHON) flow/register_names.py $(FLOW_BUILD)/elaborated.v $@

# cells of each unit, from a synthesis that keeps the units as modules; the flow's netlist stays flat
UNITS_BUILD = $(FLOW_BUILD)/units
synth-units: $(REGISTER_NAMES)
	@mkdir -p $(UNITS_BUILD)
	KEEP_UNITS="fhb_*" NETLIST=$(UNITS_BUILD)/synth.v STAGES=$(UNITS_BUILD)/stages $(SYNTH) tools/synth.tcl \
	  > $(UNITS_BUILD)/synth.log 2>&1 || { tail -20 $(UNITS_BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(UNITS_BUILD)/synth.log

$(FLOW_BUILD)/floorplan.odb: $(NETLIST) $(SDC) flow/floorplan.tcl flow/scan_replace.tcl $(FLOW_SCRIPTS)
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/pdn.odb flow/global_place.tcl flow/ties.tcl flow/clock_gates.tcl flow/clock_cluster.tcl \
  $(FLOW_SCRIPTS) $(POST_GLOBAL_PLACE_HOOK)
$(FLOW_BUILD)/detail_place.odb: $(FLOW_BUILD)/global_place.odb flow/detail_place.tcl $(FLOW_SCRIPTS)
$(FLOW_BUILD)/sram_registers.odb: $(FLOW_BUILD)/detail_place.odb flow/sram_registers.tcl $(FLOW_SCRIPTS)
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/sram_registers.odb flow/cts.tcl flow/clock_gates.tcl flow/sram_lead.tcl flow/clock_taps.tcl $(MODE_SDCS) $(FLOW_SCRIPTS)
$(FLOW_BUILD)/spares.odb: $(FLOW_BUILD)/cts.odb flow/spares.tcl $(MODE_SDCS) $(FLOW_SCRIPTS)
$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/spares.odb flow/global_route.tcl $(MODE_SDCS) $(FLOW_SCRIPTS)
$(FLOW_BUILD)/decap.odb: $(FLOW_BUILD)/global_route.odb flow/decap.tcl $(FLOW_SCRIPTS)
$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/decap.odb flow/detail_route.tcl $(FLOW_SCRIPTS)
$(FLOW_BUILD)/antenna.odb: $(FLOW_BUILD)/detail_route.odb flow/antenna.tcl $(FLOW_SCRIPTS)
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/antenna.odb flow/eco.tcl flow/sram_lead.tcl flow/clock_taps.tcl $(MODE_SDCS) $(FLOW_SCRIPTS)
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.odb flow/final.tcl $(MODE_SDCS) $(FLOW_SCRIPTS)

$(FLOW_BUILD)/%.odb:
	@mkdir -p $(FLOW_LOGS)
	$(PNR_RUN) -log $(FLOW_LOGS)/$*.log flow/$*.tcl > /dev/null 2>&1 || { tail -20 $(FLOW_LOGS)/$*.log; exit 1; }

# each stage writes its def beside its database
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;

$(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb flow/netlist.tcl $(FLOW_SCRIPTS)
	NETLIST_STAGE=final NETLIST_OUT=$@ $(PNR_RUN) -log $(FLOW_LOGS)/final_netlist.log flow/netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/final_netlist.log; exit 1; }

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/detail_place.odb flow/image.tcl
	$(VIEWER_RUN) -log $(FLOW_LOGS)/image.log flow/image.tcl > /dev/null 2>&1 || { tail -20 $(FLOW_LOGS)/image.log; exit 1; }

$(FLOW_BUILD)/layout.png: $(FLOW_BUILD)/final.odb flow/image.tcl
	IMAGE_STAGE=final IMAGE_OUT=$@ $(VIEWER_RUN) -log $(FLOW_LOGS)/layout_image.log flow/image.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/layout_image.log; exit 1; }

# hand-off views of the final database, read back by a fresh session
HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_CORNERS ?= slow typ fast
TYP_CELL_LIB ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_IO_LIB ?= $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
TYP_MACRO_LIBS ?= $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
HANDOFF_LIBS_slow = $(CELL_LIB) $(IO_LIB) $(MACRO_LIBS)
HANDOFF_LIBS_typ = $(TYP_CELL_LIB) $(TYP_IO_LIB) $(TYP_MACRO_LIBS)
HANDOFF_LIBS_fast = $(FAST_CELL_LIB) $(FAST_IO_LIB) $(FAST_MACRO_LIBS)
SPECIFICATION ?= doc/specification.rst
PINOUT_TABLE ?= doc/pinout.csv
HANDOFF_ENV = HANDOFF=$(HANDOFF) HANDOFF_CORNERS="$(HANDOFF_CORNERS)"

HANDOFF_VIEWS = $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_power.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) \
  $(foreach sdc,$(MODE_SDCS),$(HANDOFF)/$(TOP)_$(basename $(notdir $(sdc))).sdc)
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)

# the pinout is written from the database on every run and then held to the specification. every check runs
# whatever the others find, and the target fails if any failed. the GDS is only read: make gds builds it
handoff: $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(HANDOFF)/$(TOP).v flow/pinout.tcl flow/handoff_check.tcl flow/handoff_gds.py
	@rm -f $(HANDOFF)/pinout.csv; status=0; \
	HANDOFF_RUN=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown) PINOUT=$(HANDOFF)/pinout.csv SPECIFICATION=$(SPECIFICATION) \
	  $(PNR_RUN) -log $(FLOW_LOGS)/pinout.log flow/pinout.tcl > /dev/null 2>&1 || status=1; \
	grep -E "^(FAIL|pinout:|Error)" $(FLOW_LOGS)/pinout.log; \
	if [ -s $(HANDOFF)/pinout.csv ]; then cp $(HANDOFF)/pinout.csv $(PINOUT_TABLE); else echo "FAIL no pinout table"; status=1; fi; \
	$(HANDOFF_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/handoff_check.log flow/handoff_check.tcl > /dev/null 2>&1 || status=1; \
	grep -E "^(FAIL|handoff:|Error)" $(FLOW_LOGS)/handoff_check.log; \
	$(PYTHON) flow/handoff_gds.py --gds $(FLOW_BUILD)/final.gds --database $(FLOW_BUILD)/final.odb --lef $(HANDOFF)/$(TOP).lef \
	  --pinout $(HANDOFF)/pinout.csv --map $(LAYER_MAP) --top $(TOP) || status=1; \
	(cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS) $(HANDOFF_MODELS)) $(TOP).v pinout.csv ../final.gds > manifest.sha256) || status=1; \
	exit $$status

$(HANDOFF_VIEWS) &: $(FLOW_BUILD)/final.odb flow/handoff.tcl $(MODE_SDCS) $(FLOW_SCRIPTS)
	@mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) $(PNR_RUN) -log $(FLOW_LOGS)/handoff.log flow/handoff.tcl > /dev/null 2>&1 || { tail -20 $(FLOW_LOGS)/handoff.log; exit 1; }

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_%.spef flow/handoff_model.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	  $(PNR_RUN) -log $(FLOW_LOGS)/handoff_$*.log flow/handoff_model.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/handoff_$*.log; exit 1; }

$(HANDOFF)/$(TOP).v: $(FLOW_BUILD)/final.v
	@mkdir -p $(HANDOFF)
	cp $< $@
