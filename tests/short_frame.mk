# make short-frame: the short-frame phases of tb/ as runs of their own, on the RTL of SHORT_RTL_DIR or on
# the files of SHORT_DESIGN_FILES (a routed netlist). They send frames one beat short of FLOW_LENGTH among
# good ones, at a full ingress FIFO and around an Ethernet or core reset, and pass only on each run's PASS
# line; make check-cases runs them once more on an RTL that keeps such frames, where they must fail.

SHORT_BUILD ?= build/short_frame
SHORT_RTL_DIR ?= rtl
SHORT_RUNS ?= short short_overflow short_reset short_core_reset
SHORT_DESIGN_FILES ?= $(patsubst rtl/%,$(SHORT_RTL_DIR)/%,$(shell $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: short-frame

short-frame:
	@mkdir -p $(SHORT_BUILD); failed=0; \
	for run in $(SHORT_RUNS); do \
	  log=$(SHORT_BUILD)/$$run.log; \
	  $(SIM_RUN) $(SIM_TOP) gilmer_fhb_tb $(SIM_MODELS) $(SHORT_DESIGN_FILES) model/fhb_model_pkg.sv \
	    tb/gilmer_fhb_tb.sv +test=$$run +period_ns=$(WORKLOAD_PERIOD) > $$log 2>&1; \
	  status=$$?; grep -E "^ERROR" $$log | head -3; \
	  grep -E "^(BENCH|\[[0-9]+\] (counters|checked))" $$log; \
	  if grep -q "^BENCH PASS" $$log && [ $$status -eq 0 ]; then echo "$$run: PASS"; \
	  else echo "$$run: FAIL, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ] && echo "short frame: PASS" && exit 0; \
	echo "short frame: FAIL in $$failed of $(words $(SHORT_RUNS)) runs"; exit 1
