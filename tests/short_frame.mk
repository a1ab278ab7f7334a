# make short-frame: the bench's run 'short' (tests/short_frame/bench.patch, applied to a copy of tb/) on the
# RTL of SHORT_RTL_DIR. It sends frames one beat short of FLOW_LENGTH among good ones, and passes only on the
# bench's PASS line; make check-cases runs it once more on an RTL that keeps such frames, where it must fail.

SHORT_BUILD ?= build/short_frame
SHORT_RTL_DIR ?= rtl
SHORT_PATCH ?= tests/short_frame/bench.patch
SHORT_DESIGN_FILES = $(patsubst rtl/%,$(SHORT_RTL_DIR)/%,$(shell $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: short-frame

short-frame: $(SHORT_PATCH)
	@rm -rf $(SHORT_BUILD)/tb; mkdir -p $(SHORT_BUILD); cp -r tb $(SHORT_BUILD)/tb
	patch -s -p1 -d $(SHORT_BUILD) < $(SHORT_PATCH)
	@$(SIM_RUN) $(SIM_TOP) gilmer_fhb_tb $(SIM_MODELS) $(SHORT_DESIGN_FILES) model/fhb_model_pkg.sv \
	  $(SHORT_BUILD)/tb/gilmer_fhb_tb.sv +test=short +period_ns=$(WORKLOAD_PERIOD) > $(SHORT_BUILD)/short.log 2>&1; \
	  status=$$?; grep -E "^ERROR" $(SHORT_BUILD)/short.log | head -3; \
	  grep -E "^(BENCH|\[[0-9]+\] (counters|checked))" $(SHORT_BUILD)/short.log; \
	  grep -q "^BENCH PASS" $(SHORT_BUILD)/short.log && [ $$status -eq 0 ] && echo "short frame: PASS" && exit 0; \
	  echo "short frame: FAIL, see $(SHORT_BUILD)/short.log"; exit 1
