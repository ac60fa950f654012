SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/gansu_roc.toml
SIGNOFF_CI_CHECKS := lock,design,bench

.PHONY: ci bench model-tools early clean-flow

ci: bench place check early

# testbench through the sign-off command, on RTL
bench:
	signoff run $(CONFIG) --only $(SIGNOFF_CI_CHECKS)

# constraints and taps of the placed database in every mode and corner
early: $(FLOW_OUT)/5_place.odb
	signoff run $(CONFIG) --early $(FLOW_OUT)/5_place.odb

include flow/flow.mk
include model/murphi/model.mk

# the protocol models need rumur, which the machine image lacks
model-tools:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

$(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c): | model-tools

clean-flow:
	rm -rf $(FLOW_OUT)
