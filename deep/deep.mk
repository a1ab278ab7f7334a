# make deep-source | deep-function: the derivative gilmer_fhb_deep, built from release 1.4's sources
# the derivative's copy is rtl/, tb/ and the model with ECO 2's patches, release 1.4's and then the derivative's own

DEEP_BUILD ?= build/deep
DEEP_SOURCE = $(DEEP_BUILD)/source
DEEP_CONFIG = signoff/gilmer_fhb_deep.toml
DEEP_PATCHES = deep/rtl.patch deep/tb.patch deep/model.patch

.PHONY: deep-source deep-function

deep-source: $(DEEP_SOURCE)/patched
$(DEEP_SOURCE)/patched: $(RTL_FILES) $(ECO_TB_FILES) model/fhb_model_pkg.sv eco/rtl.patch eco/tb.patch $(RELEASE14_PATCHES) \
  $(DEEP_PATCHES)
	rm -rf $(DEEP_SOURCE) && mkdir -p $(DEEP_SOURCE)/model
	cp -r rtl tb $(DEEP_SOURCE)/
	cp model/fhb_model_pkg.sv $(DEEP_SOURCE)/model/
	for file in eco/rtl.patch eco/tb.patch $(RELEASE14_PATCHES) $(DEEP_PATCHES); do \
	  patch -d $(DEEP_SOURCE) -p1 --no-backup-if-mismatch --quiet --force < $$file || exit 1; \
	done
	touch $@

# the derivative's lock, design and testbench checks on its copy, as every landing runs them
deep-function: deep-source
	signoff run $(DEEP_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/deep_function
DEEP_BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('deep/design.json')); print(' '.join(d['files'] + d['bench']['files']))")

# the descriptor fault cases of the derivative's bench, with its own SRAM models and harness
.PHONY: deep-desc-faults
deep-desc-faults: deep-source
	$(MAKE) --no-print-directory desc-faults DESC_FAULTS_BUILD=$(DEEP_BUILD)/desc_faults \
	  DESC_FAULT_FILES="$(DEEP_BENCH_FILES) $(DEEP_SOURCE)/tb/fhb_desc_faults.sv" \
	  DESC_FAULT_MODELS="$(filter-out %/sg13g2_io.v,$(SIM_CELL_MODELS)) $(addprefix $(DEEP_SOURCE)/tb/,fhb_sram_models.sv fhb_pad_models.sv)"

# The derivative's bench on a design file that names another copy of its sources, for the bad inputs of
# make check-cases: prints the failed runs' errors and the bench verdict, and fails where the bench fails
DEEP_FAILING_DESIGN ?= $(DEEP_BUILD)/failing/design.json
DEEP_FAILING_OUT ?= $(DEEP_BUILD)/failing/signoff
.PHONY: deep-failing-bench
deep-failing-bench: deep-source
	@signoff run $(DEEP_CONFIG) --only bench -D design_file=$(DEEP_FAILING_DESIGN) -j $(THREADS) --out $(DEEP_FAILING_OUT) \
	  > $(DEEP_FAILING_OUT).log 2>&1; status=$$?; \
	grep -h "^ERROR" $(DEEP_FAILING_OUT)/bench/run.*.log; grep -E "^(PASS|FAIL) +bench" $(DEEP_FAILING_OUT).log; exit $$status

# Mutant 100 of the sign-off's mutant check, proved to change nothing: the derivative's RMA unit against a copy
# with DEEP_MUTANT_PATCH, as a miter of the two whose every register and output must agree, by induction
# (deep/mutant_proof.sby). Only a proof passes; a counterexample, an undecided induction or a time-out fails.
DEEP_MUTANT_BUILD ?= $(DEEP_BUILD)/mutant
DEEP_MUTANT_PATCH ?= deep/mutant_100.patch

.PHONY: deep-mutant-proof
deep-mutant-proof: deep-source
	rm -rf $(DEEP_MUTANT_BUILD) && mkdir -p $(DEEP_MUTANT_BUILD)/rtl
	cp $(DEEP_SOURCE)/rtl/fhb_rma.sv $(DEEP_MUTANT_BUILD)/rtl/
	patch -d $(DEEP_MUTANT_BUILD) -p1 --no-backup-if-mismatch --quiet --force < $(DEEP_MUTANT_PATCH)
	@! cmp -s $(DEEP_SOURCE)/rtl/fhb_rma.sv $(DEEP_MUTANT_BUILD)/rtl/fhb_rma.sv || \
	  { echo "deep-mutant-proof: FAIL, $(DEEP_MUTANT_PATCH) changes nothing"; exit 1; }
	sed 's/^module fhb_rma #(/module fhb_rma_reference #(/' $(DEEP_SOURCE)/rtl/fhb_rma.sv > $(DEEP_MUTANT_BUILD)/fhb_rma_reference.sv
	sed 's/^module fhb_rma #(/module fhb_rma_mutant #(/' $(DEEP_MUTANT_BUILD)/rtl/fhb_rma.sv > $(DEEP_MUTANT_BUILD)/fhb_rma_mutant.sv
	grep -q '^module fhb_rma_reference #(' $(DEEP_MUTANT_BUILD)/fhb_rma_reference.sv
	grep -q '^module fhb_rma_mutant #(' $(DEEP_MUTANT_BUILD)/fhb_rma_mutant.sv
	cp deep/mutant_proof.sby deep/mutant_proof.sv $(DEEP_SOURCE)/rtl/fhb_clock_gate.sv $(DEEP_MUTANT_BUILD)/
	@cd $(DEEP_MUTANT_BUILD) && $(PROVE_RUN) mutant_proof.sby > proof.log 2>&1; status=$$?; \
	verdict=$$(cut -d ' ' -f 1 mutant_proof/status 2>/dev/null); \
	seconds=$$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\)).*/\1/p' proof.log); \
	if [ $$status -eq 0 ] && [ "$$verdict" = PASS ]; then \
	  echo "deep-mutant-proof: PASS, $(DEEP_MUTANT_PATCH) proved equal to the unit by induction ($$seconds s)"; exit 0; fi; \
	grep -E "summary: +(counterexample|failed assertion)" proof.log | sed 's/.*summary: *//'; \
	step=$$(grep -o -m1 "failed assertion .* step [0-9]*" proof.log | grep -o "[0-9]*$$"); \
	if [ "$$verdict" = FAIL ] && [ -n "$$step" ]; then \
	  echo "deep-mutant-proof: FAIL, counterexample $$step steps from reset ($(DEEP_MUTANT_BUILD)/mutant_proof/engine_0/trace.vcd)"; \
	else echo "deep-mutant-proof: FAIL, no proof ($${verdict:-no status}, exit $$status); see $(DEEP_MUTANT_BUILD)/proof.log"; fi; \
	exit 1

include deep/flow.mk
