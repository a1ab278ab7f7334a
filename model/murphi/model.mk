MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 4
MURPHI_TIMEOUT := 300

# a deliberate fault of the model's own FAULT list, 0 for none
FAULT_messages ?= 0
FAULT_pipeline ?= 0

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# a model that runs past the time limit fails like one that finds an error
model-messages model-pipeline: model-%: $(MURPHI_DIR)/fhb_%.m
	mkdir -p $(MURPHI_BUILD)
	sed 's/^  FAULT: 0;$$/  FAULT: $(FAULT_$*);/' $< > $(MURPHI_BUILD)/fhb_$*.m
	grep -q '^  FAULT: $(FAULT_$*);$$' $(MURPHI_BUILD)/fhb_$*.m
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck \
	  --output $(MURPHI_BUILD)/fhb_$*.c $(MURPHI_BUILD)/fhb_$*.m
	cc -std=c11 -O2 -mcx16 -o $(MURPHI_BUILD)/fhb_$* $(MURPHI_BUILD)/fhb_$*.c -lpthread
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/fhb_$* > $(MURPHI_BUILD)/fhb_$*.log \
	  || { grep -A2 'error trace for' $(MURPHI_BUILD)/fhb_$*.log; grep '^Rule' $(MURPHI_BUILD)/fhb_$*.log; \
	       tail -n 3 $(MURPHI_BUILD)/fhb_$*.log; exit 1; }
	grep -q 'No error found' $(MURPHI_BUILD)/fhb_$*.log
	grep -A2 'State Space Explored' $(MURPHI_BUILD)/fhb_$*.log | tail -n 1
