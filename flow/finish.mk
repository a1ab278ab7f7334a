# make gds [GDS_STAGE=detail_place]: the stage's DEF merged with the kit's layouts, sealed and filled

GDS_STAGE ?= final
GDS_BUILD ?= $(FLOW_BUILD)/gds
PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT ?= klayout
KIT_KLAYOUT ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
LAYER_MAP ?= $(KIT_KLAYOUT)/tech/sg13g2.map
# the kit's Activ and GatPoly fill works flat, and on this die it had not ended after 13 minutes
# at 23 GB and growing, so it fills the seven metals only and flow/gds_fill_front.py the front end
FILL_OPTIONS ?= -rd no_activ

# over the SRAM rows the kit's Metal5 fill left 800 um windows at 23.6%, under the kit's 25% minimum,
# so the gaps of these layers (GDS numbers) get squares of their own
GAP_FILL_LAYERS ?= 67
GAP_FILL_OPTIONS ?=

# layouts of every master; the bond pad's comes with its LEF in the flow platform
CELL_GDS ?= $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
IO_GDS ?= $(KIT)/sg13g2_io/gds/sg13g2_io.gds
MACRO_GDS ?= $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
BONDPAD_GDS ?= $(KIT_PLATFORM)/gds/bondpad_70x70.gds

KIT_KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz

.PHONY: gds
# a stage's def comes with its database by a pattern rule, and make would delete it as an intermediate
.PRECIOUS: $(FLOW_BUILD)/%.def $(GDS_BUILD)/%_merged.gds $(GDS_BUILD)/%_sealed.gds $(GDS_BUILD)/%_metal.gds

gds: $(FLOW_BUILD)/$(GDS_STAGE).gds

$(GDS_BUILD)/%_merged.gds: $(FLOW_BUILD)/%.def flow/gds_merge.py
	@mkdir -p $(GDS_BUILD)
	$(PYTHON) flow/gds_merge.py --def $< --map $(LAYER_MAP) --top $(TOP) --out $@ \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach layout,$(CELL_GDS) $(IO_GDS) $(BONDPAD_GDS) $(MACRO_GDS),--gds $(layout)) \
	  > $(GDS_BUILD)/$*_merge.log 2>&1 || { tail -20 $(GDS_BUILD)/$*_merge.log; exit 1; }
	@tail -1 $(GDS_BUILD)/$*_merge.log

# the kit's generator takes its width argument as the ring's height, so the die's sides go in crosswise
$(GDS_BUILD)/%_sealed.gds: $(GDS_BUILD)/%_merged.gds
	read height width left bottom < <(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} \
	  /^DIEAREA/ {print ($$8 - $$4) / units, ($$7 - $$3) / units, $$3 / units, $$4 / units; exit}' $(FLOW_BUILD)/$*.def) && \
	  [ -n "$$bottom" ] || { echo "no die area in $(FLOW_BUILD)/$*.def"; exit 1; }; \
	  $(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$height -rd height=$$width -rd offset_x=$$left -rd offset_y=$$bottom \
	    -rd input=$< -rd output=$@ > $(GDS_BUILD)/$*_sealring.log 2>&1 || { tail -20 $(GDS_BUILD)/$*_sealring.log; exit 1; }
	@test -s $@ || { echo "the seal ring generator wrote no $@"; exit 1; }

$(GDS_BUILD)/%_metal.gds: $(GDS_BUILD)/%_sealed.gds
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(GDS_BUILD)/$*_filled.gds \
	  $(FILL_OPTIONS) $< > $(GDS_BUILD)/$*_fill.log 2>&1 || { tail -20 $(GDS_BUILD)/$*_fill.log; exit 1; }
	@test -s $(GDS_BUILD)/$*_filled.gds || { echo "the fill script wrote no layout"; exit 1; }
	mv $(GDS_BUILD)/$*_filled.gds $@

$(FLOW_BUILD)/%.gds: $(GDS_BUILD)/%_metal.gds flow/gds_fill_front.py flow/gds_fill_metal.py
	$(PYTHON) flow/gds_fill_front.py $< --top $(TOP) --out $(GDS_BUILD)/$*_front.gds > $(GDS_BUILD)/$*_front.log 2>&1 \
	  || { tail -20 $(GDS_BUILD)/$*_front.log; exit 1; }
	$(PYTHON) flow/gds_fill_metal.py $(GDS_BUILD)/$*_front.gds --top $(TOP) --out $(GDS_BUILD)/$*_gaps.gds \
	  $(foreach layer,$(GAP_FILL_LAYERS),--layer $(layer)) $(GAP_FILL_OPTIONS) >> $(GDS_BUILD)/$*_front.log 2>&1 \
	  || { tail -20 $(GDS_BUILD)/$*_front.log; exit 1; }
	@cat $(GDS_BUILD)/$*_front.log
	rm $(GDS_BUILD)/$*_front.gds
	mv $(GDS_BUILD)/$*_gaps.gds $@
