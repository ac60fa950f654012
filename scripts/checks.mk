# the project's own checks of what signoff does not measure
FLOW_OUT ?= build/flow
CHECK_OUT := build/checks
CHECK_PENDING := signoff/pending
SCAN_ODB ?= $(FLOW_OUT)/final.odb
SPARE_ODB ?= $(FLOW_OUT)/final.odb
DECAP_ODB ?= $(FLOW_OUT)/final.odb
BIST_ODB ?= $(FLOW_OUT)/final.odb
LAYERS_ODB ?= $(FLOW_OUT)/final.odb
# a gate netlist for the four-state run, e.g. FOURSTATE_NETLIST=build/flow/1_synth.v; the RTL when empty
FOURSTATE_NETLIST ?=
# a netlist that stands in for the final one in the BIST run, e.g. BIST_NETLIST=build/flow/1_synth.v
BIST_NETLIST ?=

.PHONY: check-own check-fourstate check-scan check-spares check-decap check-layers check-bist check-clear prove

# every check runs, and the target fails if any of them failed
check-own:
	@status=0; \
	for target in check-fourstate check-scan check-spares check-decap check-layers check-bist check-clear; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

check-fourstate:
	python3 scripts/check_fourstate.py --pending $(CHECK_PENDING) --out $(CHECK_OUT)/fourstate \
	  $(if $(FOURSTATE_NETLIST),--netlist $(FOURSTATE_NETLIST))

check-scan:
	python3 scripts/check_scan.py --odb $(SCAN_ODB) --log $(FLOW_OUT)/5_1_global_place.log \
	  --pending $(CHECK_PENDING) --out $(CHECK_OUT)/scan

check-spares:
	python3 scripts/check_spares.py $(SPARE_ODB) --pending $(CHECK_PENDING) --out $(CHECK_OUT)/spares

check-decap:
	python3 scripts/check_decap.py $(DECAP_ODB) --pending $(CHECK_PENDING) --out $(CHECK_OUT)/decap

check-layers:
	python3 scripts/check_layers.py $(LAYERS_ODB) --pending $(CHECK_PENDING) --out $(CHECK_OUT)/layers

check-bist:
	python3 scripts/check_bist.py --pending $(CHECK_PENDING) --out $(CHECK_OUT)/bist \
	  $(if $(BIST_NETLIST),--netlist $(BIST_NETLIST),--odb $(BIST_ODB))

# hold of the spi_cs_n clear against the write capture, on the hand-off netlist and SPEF
check-clear: handoff
	python3 scripts/check_clear_arcs.py --views $(FLOW_OUT)/handoff --pending $(CHECK_PENDING) --out $(CHECK_OUT)/clear_arcs

# proof of the direct-add spacing that the boundary merge's read relies on, and a dispatcher that decides words in
# every cycle, which must fail it
prove:
	mkdir -p build/proofs
	sed -e 's/take_word = hit_slot && /take_word = /' -e 's/run_word   = hit_slot && /run_word   = /' \
	  -e 's/heads_ran <= run_heads;/heads_ran <= 1'"'"'b1;/' \
	  rtl/hit_dispatch.sv > build/proofs/hit_dispatch_every_cycle.sv
	test "$$(diff rtl/hit_dispatch.sv build/proofs/hit_dispatch_every_cycle.sv | grep -c '^>')" -eq 3
	sby -f --prefix build/proofs/direct_spacing tests/direct_spacing.sby
