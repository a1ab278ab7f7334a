SHELL := /bin/bash
THREADS ?= 8
EQ_STAGE ?= detail_place
CONFIG := signoff/gilmer_fhb.toml

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tools/sim.mk
include flow/finish.mk
include flow/power.mk
include scripts/checks.mk
include tests/cases.mk
include tests/short_frame.mk
include tests/power.mk
include tb/desc_faults.mk
include eco/eco.mk
include release14/release14.mk
include deep/deep.mk
-include model/murphi/model.mk

.PHONY: test function early equivalence floorplan-check signoff clean-signoff

# the test that every landing runs
test: tools-check release14-function deep-function short-frame desc-faults deep-desc-faults equivalence-release \
  release14-detail_place release14-equivalence release14-early release14-floorplan-check release14-scan-shift \
  release14-scan-capture release14-reset-state release14-reset-state-netlist deep-global_place deep-equivalence

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

early: $(FLOW_BUILD)/detail_place.def
	signoff run $(CONFIG) --early $< -j $(THREADS) --out build/signoff/early

floorplan-check: $(FLOW_BUILD)/detail_place.odb
	CHECK_STAGE=detail_place $(PNR_RUN) -log $(FLOW_BUILD)/logs/floorplan_check.log scripts/check_floorplan.tcl

# the whole sign-off of release 1.4's two parts, the base part's new layout and the derivative gilmer_fhb_deep,
# each followed by the project's own checks; SIGNOFF_FLAGS=--record renews their rows of runs/signoff.csv.
# signoff-frozen and eco2-signoff still sign release 1.2's layout and ECO 2 on it, which release 1.3 is
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?=

.PHONY: signoff-frozen
signoff: release14-signoff deep-signoff

# the sign-off run stands on a line of its own, so that make -n does not start it; its verdict is read
# back after the own checks, so that both run whatever the other finds
signoff-frozen: $(FLOW_BUILD)/final.gds
	-signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks CHECK_STAGE=final
	@$(PYTHON) -c 'import json, sys; verdict = json.load(open("$(SIGNOFF_OUT)/report.json"))["verdict"]; \
	  print("sign-off verdict:", verdict); sys.exit(verdict not in ("PASS", "OPEN"))'
