SHELL := /bin/bash
THREADS ?= 8
CONFIG := signoff/gilmer_fhb.toml

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
-include model/murphi/model.mk

.PHONY: test function early equivalence floorplan-check signoff clean-signoff

# the test that every landing runs
test: tools-check function global_place equivalence early floorplan-check

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

early: $(FLOW_BUILD)/global_place.def
	signoff run $(CONFIG) --early $< -j $(THREADS) --out build/signoff/early

floorplan-check: $(FLOW_BUILD)/global_place.odb
	$(PNR_RUN) -log $(FLOW_BUILD)/logs/floorplan_check.log scripts/check_floorplan.tcl

signoff:
	signoff run $(CONFIG) -j $(THREADS)
