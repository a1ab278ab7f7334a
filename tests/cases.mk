# make check-cases: each own check on a bad input made from the flow build, where it must fail
# make scan-table: the chain figures of the test document, from the routed netlist

CASES_BUILD ?= $(FLOW_BUILD)/cases
CASE_SIM_THREADS ?= $(THREADS)
CASES = utilization utilization_placed utilization_above spares decap clocks clock_spread signal_layers gds_seal_ring gds_pin masks_base_layer \
  scan_shift scan_capture_closed scan_capture_open scan_capture_order reset_state reset_state_netlist equivalence_release short_frame short_frame_rma short_overflow short_reset mutant_bank_write mutant_sram_write mutant_overflow floorplan_pads floorplan_lockup floorplan_utilization \
  spares_eco eco_bench_bist eco_bench_sync release14_bench_late release14_bench_rma release14_bench_ring \
  release14_bench_alarm deep_bench_bist deep_mutant_proof

.PHONY: check-cases scan-table $(addprefix case-,$(CASES))

# every case runs, and one that misses fails the target
check-cases:
	@start=$$(date +%s); missed=0; \
	for case in $(CASES); do $(MAKE) --no-print-directory case-$$case || missed=$$((missed + 1)); done; \
	echo "check-cases: $$(( $(words $(CASES)) - missed )) passed, $$missed failed in $$(( $$(date +%s) - start )) s"; \
	[ $$missed -eq 0 ]

# The bad inputs are made anew on every run and the flow's files are no prerequisites here,
# because make would otherwise rebuild a flow build that is older than its scripts.
case_dir = $(CASES_BUILD)/$*

$(addprefix case-,$(CASES)): case-%:
	@rm -rf $(case_dir); mkdir -p $(case_dir)/logs; start=$$(date +%s); \
	for file in $($*_needs); do \
	  [ -e $$file ] || { echo "$*: MISS, cannot run without $$file (make final gds first)"; exit 1; }; \
	done; \
	( $($*_make) ) > $(case_dir)/make.log 2>&1 || { echo "$*: MISS, the bad input was not made:"; tail -3 $(case_dir)/make.log; exit 1; }; \
	$(MAKE) --no-print-directory $($*_target) $($*_args) > $(case_dir)/check.log 2>&1; status=$$?; \
	seen=$$(grep -o -m1 -E "$($*_expect).*" $(case_dir)/check.log); \
	echo "$*: $($*_target) on $($*_input) ($$(( $$(date +%s) - start )) s)"; \
	if [ $$status -ne 0 ] && [ -n "$$seen" ]; then echo "  $$seen"; \
	elif [ $$status -eq 0 ]; then echo "  MISS, the check passed; see $(case_dir)/check.log"; exit 1; \
	else echo "  MISS, the check failed without \"$($*_expect)\":"; tail -3 $(case_dir)/check.log; exit 1; fi

# layout checks, each on a database of its own under the case's folder
case_layout = -o $(case_dir)/$(1).odb FLOW_BUILD=$(case_dir) CHECK_STAGE=$(1) CHECK_BUILD=$(case_dir)/logs

utilization_target = check-utilization
utilization_needs = $(FLOW_BUILD)/detail_place.odb
utilization_input = utilization/rows_removed.odb, detailed placement without its rows from 600 um above the core's south edge
utilization_make = CASE_INPUT=$(FLOW_BUILD)/detail_place.odb CASE_OUTPUT=$(case_dir)/rows_removed.odb CASE_ROWS_BELOW=600 \
  $(PNR_RUN) -log $(case_dir)/logs/rows_removed.log tests/cases/rows_removed.tcl
utilization_args = $(call case_layout,rows_removed)
utilization_expect = ^FAIL cell region utilization [0-9.]+ % is outside

utilization_placed_target = check-utilization
utilization_placed_needs = $(FLOW_BUILD)/detail_place.odb
utilization_placed_input = utilization_placed/detail_place.odb, the detailed placement, before the clock trees, hold repair and spares
utilization_placed_make = ln -s $(abspath $(FLOW_BUILD))/detail_place.odb $(case_dir)/detail_place.odb
utilization_placed_args = $(call case_layout,detail_place)
utilization_placed_expect = ^FAIL cell region utilization [0-9.]+ % is outside

# the flow's region height, as flow/settings.tcl sets it
case_region_height = $(or $(CELL_REGION_HEIGHT),$(shell sed -n 's/.*setting CELL_REGION_HEIGHT \([0-9.]*\).*/\1/p' flow/settings.tcl))
utilization_above_target = check-utilization
utilization_above_needs = $(FLOW_BUILD)/final.odb
utilization_above_input = utilization_above/cell_moved.odb, the final database with one NAND2 moved a row above the cell region
utilization_above_make = CASE_INPUT=$(FLOW_BUILD)/final.odb CASE_OUTPUT=$(case_dir)/cell_moved.odb \
  CASE_REGION_HEIGHT=$(case_region_height) \
  $(PNR_RUN) -log $(case_dir)/logs/cell_moved.log tests/cases/cell_moved.tcl
utilization_above_args = $(call case_layout,cell_moved)
utilization_above_expect = ^FAIL 1 standard cells lie above the cell region

spares_target = check-spares
spares_needs = $(FLOW_BUILD)/final.odb
spares_input = spares/spare_used.odb, the final database with the MUX2 of one spare group driving an inverter of its group
spares_make = CASE_INPUT=$(FLOW_BUILD)/final.odb CASE_OUTPUT=$(case_dir)/spare_used.odb \
  $(PNR_RUN) -log $(case_dir)/logs/spare_used.log tests/cases/spare_used.tcl
spares_args = $(call case_layout,spare_used)
spares_expect = ^FAIL 1 of [0-9]+ tiles without a spare group

decap_target = check-decap
decap_needs = $(FLOW_BUILD)/detail_place.odb $(FLOW_BUILD)/detail_place.def
decap_input = decap/before_decap.odb, the detailed placement
decap_make = ln -s $(abspath $(FLOW_BUILD))/detail_place.odb $(case_dir)/before_decap.odb && \
  ln -s $(abspath $(FLOW_BUILD))/detail_place.def $(case_dir)/detail_place.def
decap_args = $(call case_layout,before_decap)
decap_expect = ^FAIL decap covers 0\.0 % of the empty row area

# four delay cells put the SRAM's clock pins about 1.7 ns behind its port registers at the slow corner
clocks_target = check-clocks
clocks_needs = $(FLOW_BUILD)/cts.odb
clocks_input = clocks/sram_clock_late.odb, the clock tree database with four delay cells in front of the clock pins of u_cw_ram
clocks_make = CASE_INPUT=$(FLOW_BUILD)/cts.odb CASE_OUTPUT=$(case_dir)/sram_clock_late.odb \
  CASE_MACRO=u_core.u_framer.u_cw_ram.u_macro CASE_DELAY_CELL=sg13g2_dlygate4sd3_1 CASE_DELAY_STAGES=4 \
  $(PNR_RUN) -log $(case_dir)/logs/sram_clock_late.log tests/cases/sram_clock_late.tcl
clocks_args = $(call case_layout,sram_clock_late)
clocks_expect = ^FAIL u_core\.u_framer\.u_cw_ram\.u_macro leads its port registers by -

clock_spread_target = clock-spread
clock_spread_needs = $(FLOW_BUILD)/cts.odb
clock_spread_input = clock_spread/clock_cut.odb, the clock tree database with the loads of the cpri_clk pad's core-side net taken off
clock_spread_make = CASE_INPUT=$(FLOW_BUILD)/cts.odb CASE_OUTPUT=$(case_dir)/clock_cut.odb CASE_PAD=u_pad_cpri_clk \
  $(PNR_RUN) -log $(case_dir)/logs/clock_cut.log tests/cases/clock_cut.tcl
clock_spread_args = -o $(case_dir)/clock_cut.odb CLOCK_DB=$(case_dir)/clock_cut.odb CHECK_BUILD=$(case_dir)/logs
clock_spread_expect = ^FAIL cpri_clk reaches no register

signal_layers_target = check-signal_layers
signal_layers_needs = $(FLOW_BUILD)/final.odb
signal_layers_input = signal_layers/wire_on_top.odb, the final database with the net into the status[0] pad routed as one TopMetal2 segment
signal_layers_make = CASE_INPUT=$(FLOW_BUILD)/final.odb CASE_OUTPUT=$(case_dir)/wire_on_top.odb \
  CASE_PAD=u_pad_status_0 CASE_LAYER=TopMetal2 \
  $(PNR_RUN) -log $(case_dir)/logs/wire_on_top.log tests/cases/wire_on_top.tcl
signal_layers_args = $(call case_layout,wire_on_top)
signal_layers_expect = ^FAIL [0-9]+ shapes above TopMetal1

# the GDS check reads the die from the DEF of the same name
case_gds = -o $(case_dir)/$(1).gds FLOW_BUILD=$(case_dir) CHECK_STAGE=$(1) CHECK_BUILD=$(case_dir)/logs
case_gds_make = $(PYTHON) tests/cases/gds_edit.py $(FLOW_BUILD)/final.gds --top $(TOP) --out $(case_dir)/$(1).gds $(2) && \
  ln -s $(abspath $(FLOW_BUILD))/final.def $(case_dir)/$(1).def

gds_seal_ring_target = check-gds
gds_seal_ring_needs = $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def
gds_seal_ring_input = gds_seal_ring/no_seal_ring.gds, the final GDS without its seal ring
gds_seal_ring_make = $(call case_gds_make,no_seal_ring,--remove-seal-ring)
gds_seal_ring_args = $(call case_gds,no_seal_ring)
gds_seal_ring_expect = ^FAIL 0 seal ring instances and no EdgeSeal

gds_pin_target = check-gds
gds_pin_needs = $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def
gds_pin_input = gds_pin/pin_off_pad.gds, the final GDS with the pin shape of status[0] moved 200 um outward, off its bond pad
gds_pin_make = $(call case_gds_make,pin_off_pad,--move-pin "status[0]")
gds_pin_args = $(call case_gds,pin_off_pad)
gds_pin_expect = ^FAIL 1 TopMetal2 pin shapes lie off the drawn TopMetal2

masks_base_layer_target = compare-masks
masks_base_layer_needs = $(FLOW_BUILD)/final.gds
masks_base_layer_input = masks_base_layer/activ_added.gds, the final GDS with a 10 um Activ square added to the top cell
masks_base_layer_make = $(PYTHON) -c 'import klayout.db as db; layout = db.Layout(); layout.read("$(FLOW_BUILD)/final.gds"); \
  top = layout.cell("$(TOP)"); centre = top.dbbox().center(); \
  top.shapes(layout.layer(1, 0)).insert(db.DBox(centre.x, centre.y, centre.x + 10, centre.y + 10)); \
  layout.write("$(case_dir)/activ_added.gds")'
masks_base_layer_args = MASKS_BEFORE=$(FLOW_BUILD)/final.gds MASKS_AFTER=$(case_dir)/activ_added.gds CHECK_BUILD=$(case_dir)/logs
masks_base_layer_expect = ^FAIL layer 1 differs

# simulations, on copies of the final netlist and of the RTL
case_sim = SIM_BUILD=$(case_dir) SIM_THREADS=$(CASE_SIM_THREADS)

scan_shift_target = scan-shift
scan_shift_needs = $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt
scan_shift_input = scan_shift/chain_cut.v, the final netlist with the scan input of the middle flop of chain 1 tied low
scan_shift_make = cp $(FLOW_BUILD)/scan_chains.txt $(case_dir)/chains.txt && \
  flop=$$(awk '/^chain / {on = $$2 == 1; half = int($$5 / 2); next} on && $$3 != "lockup" && ++count == half {print $$1}' $(case_dir)/chains.txt) && \
  $(PYTHON) tests/cases/tie_pin.py $(FLOW_BUILD)/final.v --out $(case_dir)/chain_cut.v --instance "$$flop" --pin SCD --value "1'b0"
scan_shift_args = $(case_sim) SCAN_NETLIST=$(case_dir)/chain_cut.v SCAN_CHAINS=$(case_dir)/chains.txt
scan_shift_expect = scan shift: chain 1 cycle [0-9]+: scan_out 0, sent 1

# the capture checks take the netlist and the chain list from the case's folder
case_capture = $(case_sim) SCAN_NETLIST=$(case_dir)/$(1) SCAN_CHAINS=$(case_dir)/chains.txt
case_capture_gate = cp $(FLOW_BUILD)/scan_chains.txt $(case_dir)/chains.txt && \
  $(PYTHON) tests/cases/tie_pin.py $(FLOW_BUILD)/final.v --out $(case_dir)/$(1) --instance $(2) --pin GATE --value "$(3)"

scan_capture_closed_target = scan-capture
scan_capture_closed_needs = $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt
scan_capture_closed_input = scan_capture_closed/gate_closed.v, the final netlist with the enable of the parser's stage B gate tied low
scan_capture_closed_make = $(call case_capture_gate,gate_closed.v,u_core.u_parser.u_gate_stage_b.u_gate,1'b0)
scan_capture_closed_args = $(call case_capture,gate_closed.v)
scan_capture_closed_expect = scan capture: pattern [0-9]+ \(density [0-9.]+\): [0-9]+ chain flops and [0-9]+ flops off the chains compared, [1-9][0-9]* differ

scan_capture_open_target = scan-capture
scan_capture_open_needs = $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt
scan_capture_open_input = scan_capture_open/gate_open.v, the final netlist with the enable of the parser's MAC address gate tied high
scan_capture_open_make = $(call case_capture_gate,gate_open.v,u_core.u_parser.u_gate_mac.u_gate,1'b1)
scan_capture_open_args = $(call case_capture,gate_open.v)
scan_capture_open_expect = scan capture: pattern [0-9]+ \(density [0-9.]+\): [0-9]+ chain flops and [0-9]+ flops off the chains compared, [1-9][0-9]* differ

# flops 500 and 1,500 of chain 1 trade places in the list, and nowhere else
scan_capture_order_target = scan-capture
scan_capture_order_needs = $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt
scan_capture_order_input = scan_capture_order/chains.txt, the chain list with flops 500 and 1,500 of chain 1 swapped
scan_capture_order_make = ln -s $(abspath $(FLOW_BUILD))/final.v $(case_dir)/final.v && \
  awk '{line[NR] = $$0} /^chain / {chain = $$2; count = 0; next} chain == 1 && $$3 != "lockup" {count++; if (count == 500) first = NR; if (count == 1500) second = NR} \
    END {if (!first || !second) exit 1; held = line[first]; line[first] = line[second]; line[second] = held; for (n = 1; n <= NR; n++) print line[n]}' \
    $(FLOW_BUILD)/scan_chains.txt > $(case_dir)/chains.txt
scan_capture_order_args = $(call case_capture,final.v)
scan_capture_order_expect = scan capture: pattern [0-9]+: .* \(chain 1 flop (499|1499)\) is loaded [01] in the netlist, the pattern has [01]

reset_state_target = reset-state
reset_state_needs = $(RTL_FILES)
reset_state_input = reset_state/rtl, the RTL with the reset of the alarm register in fhb_rma removed
# the dot stands for the quote of '0, which the awk program between quotes cannot hold. The RMA unit is taken
# from RTL_FILES, since a derivative's copy differs from rtl/
reset_state_make = mkdir -p $(case_dir)/rtl && cp $(RTL_FILES) $(case_dir)/rtl/ && \
  awk '/^ *alarm_q <= .0;/ {dropped++; next} {print} END {exit dropped != 1}' $(filter %/fhb_rma.sv,$(RTL_FILES)) \
    > $(case_dir)/rtl/fhb_rma.sv
reset_state_args = $(case_sim) RTL_FILES="$(addprefix $(case_dir)/rtl/,$(notdir $(RTL_FILES)))"
reset_state_expect = reset state: status is x

reset_state_netlist_target = reset-state-netlist
reset_state_netlist_needs = $(FLOW_BUILD)/final.v
reset_state_netlist_input = reset_state_netlist/alarm_unreset.v, the final netlist with the reset pin of alarm_q[0] in fhb_rma tied high
reset_state_netlist_make = $(PYTHON) tests/cases/tie_pin.py $(FLOW_BUILD)/final.v --out $(case_dir)/alarm_unreset.v \
  --match 'u_rma\.alarm_q\[0\]' --pin RESET_B --value "1'b1"
reset_state_netlist_args = $(case_sim) SCAN_NETLIST=$(case_dir)/alarm_unreset.v
reset_state_netlist_expect = reset state: status is x

# the proof against release 1.0 on a copy of the RTL whose RMA counter gates leave out the clearing write, so that a
# clear without a counted event in the same cycle keeps the count
equivalence_release_target = equivalence-release
equivalence_release_needs = $(RTL_FILES)
equivalence_release_input = equivalence_release/rtl, the RTL with the clearing write taken out of the enable of the RMA counter gates
equivalence_release_make = mkdir -p $(case_dir)/rtl && cp $(RTL_FILES) $(case_dir)/rtl/ && \
  awk '/\.enable\(counter_clear \|\| counter_event/ {changed += sub(/counter_clear \|\| /, "")} {print} END {exit changed != 1}' \
    rtl/fhb_rma.sv > $(case_dir)/rtl/fhb_rma.sv
equivalence_release_args = FLOW_BUILD=$(case_dir)/flow RTL_FILES="$(addprefix $(case_dir)/rtl/,$(notdir $(RTL_FILES)))"
equivalence_release_expect = ^equivalence-release: FAIL [0-9]+ points differ in [0-9]+ registers or pins, the first u_core\.u_rma\.counter_q

short_frame_target = short-frame
short_frame_needs = $(SHORT_DESIGN_FILES)
short_frame_input = short_frame/rtl, the RTL with tests/short_frame/keep_short.patch, whose parser keeps a frame that ends before its FLOW_LENGTH words
short_frame_make = cp -r rtl $(case_dir)/rtl && patch -s -p1 -d $(case_dir) < tests/short_frame/keep_short.patch
short_frame_args = $(case_sim) SHORT_RTL_DIR=$(case_dir)/rtl SHORT_BUILD=$(case_dir)/sim
short_frame_expect = ^BENCH FAIL: [0-9]+ errors in test short

short_frame_rma_target = short-frame
short_frame_rma_needs = $(SHORT_DESIGN_FILES)
short_frame_rma_input = short_frame_rma/rtl, the RTL with tests/short_frame/keep_short_rma.patch, whose RMA unit carries out a write whose frame ends before its data
short_frame_rma_make = cp -r rtl $(case_dir)/rtl && patch -s -p1 -d $(case_dir) < tests/short_frame/keep_short_rma.patch
short_frame_rma_args = $(case_sim) SHORT_RTL_DIR=$(case_dir)/rtl SHORT_BUILD=$(case_dir)/sim
short_frame_rma_expect = ^ERROR at cycle [0-9]+: (an RMA write one beat short changed the control words|control-word SRAM port A write of word [0-9]+ at [0-9.]+ ns without a request that writes it)

short_overflow_target = short-frame
short_overflow_needs = $(SHORT_DESIGN_FILES)
short_overflow_input = short_overflow/rtl, the RTL with tests/short_frame/early_overflow.patch, whose Ethernet edge overflows with one FIFO word still free
short_overflow_make = cp -r rtl $(case_dir)/rtl && patch -s -p1 -d $(case_dir) < tests/short_frame/early_overflow.patch
short_overflow_args = $(case_sim) SHORT_RTL_DIR=$(case_dir)/rtl SHORT_BUILD=$(case_dir)/sim
short_overflow_expect = ^ERROR at cycle [0-9]+: ALARM is 00000008 after a short frame that fills the ingress FIFO

short_reset_target = short-frame
short_reset_needs = $(SHORT_DESIGN_FILES)
short_reset_input = short_reset/rtl, the RTL with tests/short_frame/reset_keeps_tail.patch, whose Ethernet edge leaves its reset without discarding up to the next last beat
short_reset_make = cp -r rtl $(case_dir)/rtl && patch -s -p1 -d $(case_dir) < tests/short_frame/reset_keeps_tail.patch
short_reset_args = $(case_sim) SHORT_RTL_DIR=$(case_dir)/rtl SHORT_BUILD=$(case_dir)/sim
short_reset_expect = ^ERROR at cycle [0-9]+: RX_DROPPED is 3, expected 1

# three mutants that the sign-off's mutant check leaves alive, each on a copy of the RTL: the RTL's assertions catch
# the first two in the simulator, and the short-frame run the third
mutant_bank_write_target = bench-run
mutant_bank_write_needs = $(RTL_FILES)
mutant_bank_write_input = mutant_bank_write/rtl, the RTL whose parser sets its bank write on an ingress abandon (survivor 7)
mutant_bank_write_make = cp -r rtl $(case_dir)/rtl && \
  awk '/end else if \(ingress_abandon\) begin/ {open = NR} open && NR - open < 12 && /bank_write_valid_q <= 1.b0;/ {changed += sub(/1.b0/, "1'"'"'b1"); open = 0} {print} END {exit changed != 1}' \
    rtl/fhb_parser.sv > $(case_dir)/rtl/fhb_parser.sv
mutant_bank_write_args = $(case_sim) BENCH_RTL_DIR=$(case_dir)/rtl BENCH_RUN=resets
mutant_bank_write_expect = fhb_parser: bank write without an accepted payload word

mutant_sram_write_target = bench-run
mutant_sram_write_needs = $(RTL_FILES)
mutant_sram_write_input = mutant_sram_write/rtl, the RTL whose 512x32 SRAM wrappers hold their write enable at 1 (survivor 21)
mutant_sram_write_make = cp -r rtl $(case_dir)/rtl && \
  awk '{changed += sub(/a_men_q <= write_en;/, "a_men_q <= 1'"'"'b1;")} {print} END {exit changed != 1}' \
    rtl/fhb_sram_2p512x32.sv > $(case_dir)/rtl/fhb_sram_2p512x32.sv
mutant_sram_write_args = $(case_sim) BENCH_RTL_DIR=$(case_dir)/rtl BENCH_RUN=workload
mutant_sram_write_expect = fhb_sram_2p512x32: write without a write request

mutant_overflow_target = short-frame
mutant_overflow_needs = $(SHORT_DESIGN_FILES)
mutant_overflow_input = mutant_overflow/rtl, the RTL whose Ethernet edge never toggles its overflow flag (survivor 12)
mutant_overflow_make = cp -r rtl $(case_dir)/rtl && \
  awk '/^      if \(overflow\) begin/ {changed += sub(/overflow\)/, "1'"'"'b0)")} {print} END {exit changed != 1}' \
    rtl/fhb_eth_rx.sv > $(case_dir)/rtl/fhb_eth_rx.sv
mutant_overflow_args = $(case_sim) SHORT_RTL_DIR=$(case_dir)/rtl SHORT_BUILD=$(case_dir)/sim
mutant_overflow_expect = ^ERROR at cycle [0-9]+: (basic frame [0-9]+ .*IQ bits differ|bank [0-7] port A write of word [0-9]+ at [0-9.]+ ns: data [0-9a-f]+ is no payload word of a frame sent since reset)

# the floorplan check reads the detailed placement and the chain list of its flow folder
case_floorplan = -o $(case_dir)/detail_place.odb FLOW_BUILD=$(case_dir)

floorplan_pads_target = floorplan-check
floorplan_pads_needs = $(FLOW_BUILD)/detail_place.odb $(FLOW_BUILD)/scan_chains.txt
floorplan_pads_input = floorplan_pads/detail_place.odb, the detailed placement with the pads of scan_in[0] and scan_in[1] swapped
floorplan_pads_make = CASE_INPUT=$(FLOW_BUILD)/detail_place.odb CASE_OUTPUT=$(case_dir)/detail_place.odb \
  CASE_PADS="u_pad_scan_in_0 u_pad_scan_in_1" \
  $(PNR_RUN) -log $(case_dir)/logs/pads_swapped.log tests/cases/pads_swapped.tcl && \
  ln -s $(abspath $(FLOW_BUILD))/scan_chains.txt $(case_dir)/scan_chains.txt
floorplan_pads_args = $(case_floorplan)
floorplan_pads_expect = ^FAIL north pads are out of the pinout's order

floorplan_lockup_target = floorplan-check
floorplan_lockup_needs = $(FLOW_BUILD)/detail_place.odb $(FLOW_BUILD)/scan_chains.txt
floorplan_lockup_input = floorplan_lockup/scan_chains.txt, the chain list without the first lockup latch of chain 2
floorplan_lockup_make = ln -s $(abspath $(FLOW_BUILD))/detail_place.odb $(case_dir)/detail_place.odb && \
  awk '/^chain / {chain = $$2} chain == 2 && $$3 == "lockup" && !dropped {dropped = 1; next} {print} END {exit !dropped}' \
    $(FLOW_BUILD)/scan_chains.txt > $(case_dir)/scan_chains.txt
floorplan_lockup_args = $(case_floorplan)
floorplan_lockup_expect = ^FAIL chain 2 changes clock from [a-z_]+ to [a-z_]+ at .* without a lockup latch

# the utilization window holds only where the cell region ends below the core's top
floorplan_utilization_target = floorplan-check
floorplan_utilization_needs = $(FLOW_BUILD)/detail_place.odb $(FLOW_BUILD)/scan_chains.txt
floorplan_utilization_input = floorplan_utilization/detail_place.odb, the detailed placement checked with a 700 um cell region, with every cell above that region and every second combinational cell below it deleted (cells_thinned.tcl)
floorplan_utilization_make = CASE_INPUT=$(FLOW_BUILD)/detail_place.odb CASE_OUTPUT=$(case_dir)/detail_place.odb \
  CASE_REGION_HEIGHT=700 CASE_EVERY=2 $(PNR_RUN) -log $(case_dir)/logs/cells_thinned.log tests/cases/cells_thinned.tcl && \
  ln -s $(abspath $(FLOW_BUILD))/scan_chains.txt $(case_dir)/scan_chains.txt
floorplan_utilization_args = $(case_floorplan) CELL_REGION_HEIGHT=700
floorplan_utilization_expect = ^FAIL cell region utilization [0-9.]+ %, below [0-9]+ % with a region below

# the table and the target that it names, so that a derivative writes a table of its own
SCAN_TABLE ?= tests/scan_chains.rst
SCAN_TABLE_TARGET ?= make scan-table

scan-table:
	@for file in $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt; do \
	  [ -e $$file ] || { echo "scan-table: cannot run without $$file (make final first)"; exit 1; }; \
	done
	$(PYTHON) tests/scan_chains.py $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt \
	  --target "$(SCAN_TABLE_TARGET)" --commit $$(git rev-parse --short HEAD) --out $(SCAN_TABLE)

# ECO 2: the spare check with the ECO's table, on the ECO database with one table pin on another net
spares_eco_target = check-spares
spares_eco_needs = $(ECO_FLOW)/eco2.odb
spares_eco_input = spares_eco/pin_moved.odb, the ECO database with the A1 input of the BIST done multiplexer moved from tie-low to tie-high
spares_eco_make = CASE_INPUT=$(ECO_FLOW)/eco2.odb CASE_OUTPUT=$(case_dir)/pin_moved.odb \
  CASE_CELL=spare_9_0_mux2 CASE_PIN=A1 CASE_NET=spare_9_0_level1 \
  $(PNR_RUN) -log $(case_dir)/logs/pin_moved.log tests/cases/eco_pin_moved.tcl
spares_eco_args = $(call case_layout,pin_moved) ECO_CONNECTIONS=eco/spare_connections.txt
spares_eco_expect = ^FAIL spare_9_0_mux2/A1 is on net 'spare_9_0_level1', the ECO table says spare_9_0_level0

# ECO 2: the ECO's testbench on release 1.2's RTL, which must fail on each of the two faults that the ECO mends
eco_bench_bist_target = eco2-failing-bench
eco_bench_bist_needs = eco/design_frozen_rtl.json
eco_bench_bist_input = release 1.2's RTL under the ECO's patched testbench (eco/design_frozen_rtl.json)
eco_bench_bist_make = $(MAKE) --no-print-directory eco-source
eco_bench_bist_args = ECO_FAILING_OUT=$(case_dir)/signoff
eco_bench_bist_expect = status\[1\] is 0 on the cycle where status\[0\] rises, with bank 2 word 510

eco_bench_sync_target = eco2-failing-bench
eco_bench_sync_needs = eco/design_frozen_rtl.json
eco_bench_sync_input = $(eco_bench_bist_input)
eco_bench_sync_make = $(eco_bench_bist_make)
eco_bench_sync_args = $(eco_bench_bist_args)
eco_bench_sync_expect = frame_sync edge at phase [0-9]+: BF 0 reached the pins

# release 1.4: its testbench on release 1.3's RTL, which must fail on each of the three faults that it mends
release14_bench_late_target = release14-failing-bench
release14_bench_late_needs = release14/design_release13_rtl.json
release14_bench_late_input = release 1.3's RTL under release 1.4's testbench and model (release14/design_release13_rtl.json)
release14_bench_late_make = $(MAKE) --no-print-directory release14-source eco-source
release14_bench_late_args = RELEASE14_FAILING_OUT=$(case_dir)/signoff
release14_bench_late_expect = an errored copy of flow [0-9]+ packet [0-9]+, [a-z ,-]+: (LATE|DUPLICATE) rose by 1, expected 0

release14_bench_rma_target = release14-failing-bench
release14_bench_rma_needs = $(release14_bench_late_needs)
release14_bench_rma_input = $(release14_bench_late_input)
release14_bench_rma_make = $(release14_bench_late_make)
release14_bench_rma_args = $(release14_bench_late_args)
release14_bench_rma_expect = a read with the error flag right behind a 32-byte read: RMA_DROPPED rose by 1, expected 0

release14_bench_ring_target = release14-failing-bench
release14_bench_ring_needs = $(release14_bench_late_needs)
release14_bench_ring_input = $(release14_bench_late_input)
release14_bench_ring_make = $(release14_bench_late_make)
release14_bench_ring_args = $(release14_bench_late_args)
release14_bench_ring_expect = a FLOW_RING write of 1 extents to flow [0-9]+ was accepted, expected a failure

release14_bench_alarm_target = release14-failing-bench
release14_bench_alarm_needs = $(release14_bench_late_needs)
release14_bench_alarm_input = $(release14_bench_late_input)
release14_bench_alarm_make = $(release14_bench_late_make)
release14_bench_alarm_args = $(release14_bench_late_args)
release14_bench_alarm_expect = status\[1\] rose [0-9]+ core cycles after the Ethernet reset was requested, with ALARM cleared

# the derivative: its bench on a copy of its sources whose BIST stops at word 511 of every element, as
# release 1.3's does, where the derivative's banks have 1,024 words
deep_bench_bist_target = deep-failing-bench
deep_bench_bist_needs = deep/design.json
deep_bench_bist_input = the derivative's sources with the BIST's last address at 511 (deep_bench_bist/source)
deep_bench_bist_make = $(MAKE) --no-print-directory deep-source && cp -r build/deep/source $(case_dir)/source && \
  sed -i "s/LAST_ADDR = ROW_BITS'(BANK_WORDS - 1)/LAST_ADDR = ROW_BITS'(511)/" $(case_dir)/source/rtl/fhb_mbist.sv && \
  grep -q "LAST_ADDR = ROW_BITS'(511)" $(case_dir)/source/rtl/fhb_mbist.sv && \
  sed "s|build/deep/source/|$(case_dir)/source/|g" deep/design.json > $(case_dir)/design.json
deep_bench_bist_args = DEEP_FAILING_DESIGN=$(case_dir)/design.json DEEP_FAILING_OUT=$(case_dir)/signoff
deep_bench_bist_expect = memory BIST took 5129 core cycles, expected 10249 for 1024-word banks

# the derivative's mutant proof on a copy of its RMA unit that differs at the pins, flow 0's margin compare reversed
deep_mutant_proof_target = deep-mutant-proof
deep_mutant_proof_needs = deep/design.json
deep_mutant_proof_input = the derivative's RMA unit with tests/cases/margin_compare_reversed.patch, whose flow 0 keeps the larger of two margins (deep_mutant_proof/mutant)
deep_mutant_proof_make = $(MAKE) --no-print-directory deep-source
deep_mutant_proof_args = DEEP_MUTANT_PATCH=tests/cases/margin_compare_reversed.patch DEEP_MUTANT_BUILD=$(case_dir)/mutant
deep_mutant_proof_expect = ^deep-mutant-proof: FAIL, counterexample [0-9]+ steps from reset
