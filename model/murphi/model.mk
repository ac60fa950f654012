MURPHI_SOURCE := model/murphi
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := cluster_messages cluster_pipeline
MURPHI_THREADS := 4
MURPHI_TIME_LIMIT := 300

MURPHI_RUNS := $(addprefix model-,$(MURPHI_MODELS))

.PHONY: model $(MURPHI_RUNS)
.SECONDARY: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c) $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%_verifier)

model: $(MURPHI_RUNS)

$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m
	mkdir -p $(MURPHI_BUILD)
	rumur --deadlock-detection stuck --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%_verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a verifier that is stopped by the time limit exits with 124 and fails the target
$(MURPHI_RUNS): model-%: $(MURPHI_BUILD)/%_verifier
	timeout $(MURPHI_TIME_LIMIT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || { tail -n 60 $(MURPHI_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$*.log
	grep -A 3 "State Space Explored" $(MURPHI_BUILD)/$*.log
