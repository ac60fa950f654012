BLOCK := flow/gansu_roc
include $(BLOCK)/config.mk
OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS := yosys -q
STAMP := flow/lib/stamp.sh
SDC := constraints/gansu_roc.sdc $(MODES:%=constraints/%.sdc)
SRAM_VIEWS := $(foreach m,$(SRAMS),$(foreach c,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_OUT)/views/$(m)_$(c).lib))
COMMON := $(BLOCK)/config.mk flow/lib/flow.tcl flow/lib/scan_chains.tcl $(BLOCK)/setup.tcl $(SRAM_VIEWS)

export FLOW_OUT RTL_FILES

.PHONY: synth floorplan scan pdn place reports check cts FORCE
synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
scan: $(FLOW_OUT)/3_scan.odb
pdn: $(FLOW_OUT)/4_pdn.odb
place: $(FLOW_OUT)/5_place.odb reports
reports: $(MODES:%=$(FLOW_OUT)/reports/5_place_%.summary)
check: $(FLOW_OUT)/5_place.odb
	python3 scripts/check_floorplan.py $(FLOW_OUT)/5_place.json
cts: $(FLOW_OUT)/6_cts.odb

$(FLOW_OUT)/reports:
	mkdir -p $@

# the kit's SRAM views give the A_DOUT capacitance limit in farads under a picofarad unit, which stops
# repair_design; the flow reads copies with the datasheet's 0.064 pF
$(FLOW_OUT)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# each stage reruns only when the content of its inputs changes
$(FLOW_OUT)/1_synth.hash: $(SRAM_VIEWS) FORCE | $(FLOW_OUT)/reports
	@$(STAMP) $@ $(BLOCK)/config.mk $(BLOCK)/setup.tcl $(SRAM_VIEWS) $(BLOCK)/synth.tcl $(RTL_FILES)
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.hash
	$(YOSYS) -c $(BLOCK)/synth.tcl > $(FLOW_OUT)/1_synth.log 2>&1

$(FLOW_OUT)/2_floorplan.hash: $(FLOW_OUT)/1_synth.v FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/floorplan.tcl $<
# the floorplan also writes the supply pads' bond pads to signoff/gansu_roc.power.toml
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_floorplan.hash
	$(OPENROAD) -log $(FLOW_OUT)/2_floorplan.log $(BLOCK)/floorplan.tcl >/dev/null

$(FLOW_OUT)/3_scan.hash: $(FLOW_OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/scan.tcl $<
$(FLOW_OUT)/3_scan.odb: $(FLOW_OUT)/3_scan.hash
	$(OPENROAD) -log $(FLOW_OUT)/3_scan.log $(BLOCK)/scan.tcl >/dev/null

$(FLOW_OUT)/4_pdn.hash: $(FLOW_OUT)/3_scan.odb FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/pdn.tcl $<
$(FLOW_OUT)/4_pdn.odb: $(FLOW_OUT)/4_pdn.hash
	$(OPENROAD) -log $(FLOW_OUT)/4_pdn.log $(BLOCK)/pdn.tcl >/dev/null

# repair runs in a session of its own: after the placer's own repair and the stitching, repair_design in
# the same session ran for minutes and then stopped with EST-0104 (inconsistent parasitics state) or a
# segmentation fault in RepairDesign::repairDriver
$(FLOW_OUT)/5_1_global_place.hash: $(FLOW_OUT)/4_pdn.odb FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/global_place.tcl $(SDC) $<
$(FLOW_OUT)/5_1_global_place.odb: $(FLOW_OUT)/5_1_global_place.hash
	$(OPENROAD) -log $(FLOW_OUT)/5_1_global_place.log $(BLOCK)/global_place.tcl >/dev/null

$(FLOW_OUT)/5_place.hash: $(FLOW_OUT)/5_1_global_place.odb FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/place.tcl flow/lib/spares.tcl flow/lib/ties.tcl $(SDC) $<
$(FLOW_OUT)/5_place.odb: $(FLOW_OUT)/5_place.hash
	$(OPENROAD) -log $(FLOW_OUT)/5_place.log $(BLOCK)/place.tcl >/dev/null
	python3 flow/lib/picture.py $(FLOW_OUT)/5_place.json $(FLOW_OUT)/reports/5_place.png

$(FLOW_OUT)/6_cts.hash: $(FLOW_OUT)/5_place.odb FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/clock.tcl $(SDC) $<
$(FLOW_OUT)/6_cts.odb: $(FLOW_OUT)/6_cts.hash
	$(OPENROAD) -log $(FLOW_OUT)/6_cts.log $(BLOCK)/clock.tcl >/dev/null

$(FLOW_OUT)/reports/5_place_%.hash: $(FLOW_OUT)/5_place.odb FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/report.tcl $(SDC) $<
$(FLOW_OUT)/reports/5_place_%.summary: $(FLOW_OUT)/reports/5_place_%.hash
	MODE=$* STAGE=5_place $(OPENROAD) -log $(FLOW_OUT)/reports/5_place_$*.log $(BLOCK)/report.tcl >/dev/null

.SECONDARY: $(MODES:%=$(FLOW_OUT)/reports/5_place_%.hash)
FORCE:
