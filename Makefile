SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/gansu_roc.toml
SIGNOFF_CORES := 8

include flow/flow.mk
include flow/handoff.mk
include model/murphi/model.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: ci checks lock bench function model-tools early clean-flow signoff release pinout pinout-check power-modes

# The release in work is 1.1, so CI runs the checks in its copy. The copy's own ci would recurse, so it is
# given the checks by name.
ci: lock eco-checks

checks: function place check early prove

lock:
	signoff run $(CONFIG) --only lock,design --out build/signoff/lock

# testbench through the sign-off command, on RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# testbench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# constraints and taps of the placed database in every mode and corner
early: $(FLOW_OUT)/5_place.odb
	signoff run $(CONFIG) --early $(FLOW_OUT)/5_place.odb -j $(SIGNOFF_CORES)

# rebuild to GDS, whole sign-off (its figures written to runs/signoff.csv), the project's own checks, the
# hand-off views, the power modes and the pinout, outside CI
# A stage is rebuilt when the content of its inputs differs from its hash, so a clean checkout builds everything
# and a run stopped part way resumes at its first unfinished stage. Every step runs, and the target fails if any
# of them failed or the pinout differs from doc/pinout.rst.
# The sign-off command runs beside the project's own steps, which only read the final database, and its output
# is printed once it ends.
SIGNOFF_FLAGS := --record
signoff:
	$(MAKE) --no-print-directory route finish
	@mkdir -p build/signoff; \
	signoff run $(CONFIG) -D flow=$(FLOW_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff/run.log 2>&1 & \
	run=$$!; \
	status=0; \
	$(MAKE) --no-print-directory check-own || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory power-modes || status=1; \
	$(MAKE) --no-print-directory pinout-check || status=1; \
	wait $$run || status=1; \
	cat build/signoff/run.log; \
	exit $$status

# the same with the release bars, under which nothing may be open and the figures must match runs/signoff.csv
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# power and static drop of the BIST run and of the zero sweep after reset, on the routed database
power-modes:
	signoff run signoff/gansu_roc_bist.toml --only power,ir -D flow=$(FLOW_OUT) -j $(SIGNOFF_CORES) --out build/signoff/power_bist
	signoff run signoff/gansu_roc_sweep.toml --only power,ir -D flow=$(FLOW_OUT) -j $(SIGNOFF_CORES) --out build/signoff/power_sweep

# pad list of the routed database, and its comparison with doc/pinout.rst
pinout:
	openroad -python -no_init -exit scripts/write_pinout.py $(FLOW_OUT)/final.odb doc/pinout.rst

pinout-check:
	openroad -python -no_init -exit scripts/write_pinout.py $(FLOW_OUT)/final.odb $(FLOW_OUT)/pinout.rst
	cmp -s doc/pinout.rst $(FLOW_OUT)/pinout.rst || { echo "doc/pinout.rst differs from the database"; exit 1; }

# the protocol models need rumur, which the machine image lacks
model-tools:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

$(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c): | model-tools

clean-flow:
	rm -rf $(FLOW_OUT)
