# The fault cases of the descriptors run need tb/fhb_desc_faults.sv, which forces nets inside the chip
# and so stays out of the bench files of design.json. Both targets build it in and run descriptors.
DESC_FAULTS_BUILD ?= build/desc_faults
DESC_FAULT_FILES = $(BENCH_FILES) tb/fhb_desc_faults.sv
DESC_FAULT_MODELS = $(filter-out %/sg13g2_io.v,$(SIM_MODELS)) tb/fhb_pad_models.sv

.PHONY: desc-faults desc-faults-sim

desc-faults:
	@mkdir -p $(DESC_FAULTS_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module gilmer_fhb_tb -j 4 --Mdir $(DESC_FAULTS_BUILD)/obj -o bench \
	  $(DESC_FAULT_MODELS) $(DESC_FAULT_FILES) > $(DESC_FAULTS_BUILD)/build.log 2>&1 || { tail -20 $(DESC_FAULTS_BUILD)/build.log; exit 1; }
	$(DESC_FAULTS_BUILD)/obj/bench +test=descriptors +desc_faults +period_ns=8.138 > $(DESC_FAULTS_BUILD)/descriptors.log 2>&1; \
	  grep -E "stuck|ERROR|^BENCH" $(DESC_FAULTS_BUILD)/descriptors.log | head -40; \
	  grep -q "^BENCH PASS" $(DESC_FAULTS_BUILD)/descriptors.log && ! grep -q "BENCH FAIL" $(DESC_FAULTS_BUILD)/descriptors.log

# the simulator's own bench target, with the harness added to the files
desc-faults-sim:
	$(MAKE) --no-print-directory bench-sim BENCH_RUNS=descriptors BENCH_FILES="$(DESC_FAULT_FILES)" SIM_BUILD=$(DESC_FAULTS_BUILD)/sim
