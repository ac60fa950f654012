BLOCK := flow/gansu_roc
include $(BLOCK)/config.mk
OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS := yosys -q
STAMP := flow/lib/stamp.sh
SDC := constraints/gansu_roc.sdc $(MODES:%=constraints/%.sdc)
SRAM_VIEWS := $(foreach m,$(SRAMS),$(foreach c,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_OUT)/views/$(m)_$(c).lib))
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(SRAMS:%=$(PLATFORM_DIR)/gds/%.gds)
# the SRAM views hold empty bit-cell placeholders
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
COMMON := $(BLOCK)/config.mk flow/lib/flow.tcl flow/lib/scan_chains.tcl $(BLOCK)/setup.tcl $(SRAM_VIEWS)

export FLOW_OUT RTL_FILES

.PHONY: synth floorplan scan pdn place reports check cts route finish FORCE
synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
scan: $(FLOW_OUT)/3_scan.odb
pdn: $(FLOW_OUT)/4_pdn.odb
place: $(FLOW_OUT)/5_place.odb reports
reports: $(MODES:%=$(FLOW_OUT)/reports/5_place_%.summary)
check: $(FLOW_OUT)/5_place.odb
	python3 scripts/check_floorplan.py $(FLOW_OUT)/5_place.json
cts: $(FLOW_OUT)/6_cts.odb $(foreach m,$(MODES),$(CORNERS:%=$(FLOW_OUT)/reports/6_cts_$(m)_%.summary))
route: $(FLOW_OUT)/final.odb $(foreach m,$(MODES),$(CORNERS:%=$(FLOW_OUT)/reports/final_$(m)_%.summary))
finish: $(FLOW_OUT)/final.gds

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
	@$(STAMP) $@ $(COMMON) $(BLOCK)/global_place.tcl flow/lib/clock_tree.tcl $(SDC) $<
$(FLOW_OUT)/5_1_global_place.odb: $(FLOW_OUT)/5_1_global_place.hash
	$(OPENROAD) -log $(FLOW_OUT)/5_1_global_place.log $(BLOCK)/global_place.tcl >/dev/null

$(FLOW_OUT)/5_place.hash: $(FLOW_OUT)/5_1_global_place.odb FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/place.tcl flow/lib/spares.tcl flow/lib/ties.tcl flow/lib/clock_tree.tcl $(SDC) $<
$(FLOW_OUT)/5_place.odb: $(FLOW_OUT)/5_place.hash
	$(OPENROAD) -log $(FLOW_OUT)/5_place.log $(BLOCK)/place.tcl >/dev/null
	python3 flow/lib/picture.py $(FLOW_OUT)/5_place.json $(FLOW_OUT)/reports/5_place.png

$(FLOW_OUT)/6_cts.hash: $(FLOW_OUT)/5_place.odb FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/clock.tcl flow/lib/clock_tree.tcl flow/lib/edits.tcl $(SDC) $<
$(FLOW_OUT)/6_cts.odb: $(FLOW_OUT)/6_cts.hash
	$(OPENROAD) -log $(FLOW_OUT)/6_cts.log $(BLOCK)/clock.tcl >/dev/null

$(FLOW_OUT)/7_1_global_route.hash: $(FLOW_OUT)/6_cts.odb FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/global_route.tcl flow/lib/clock_tree.tcl flow/lib/edits.tcl $(SDC) $<
# The routing stages log through stdout, line by line, since openroad's own log is written only at the end.
# Detailed routing starts only from a guide without overflow: with any, the database is kept under
# another name for the congestion map and the stage fails.
$(FLOW_OUT)/7_1_global_route.odb: $(FLOW_OUT)/7_1_global_route.hash
	stdbuf -oL $(OPENROAD) $(BLOCK)/global_route.tcl > $(FLOW_OUT)/7_1_global_route.log 2>&1
	@if grep -qE 'GRT-011[56]|Total wire overflow: *[1-9]' $(FLOW_OUT)/7_1_global_route.log; then \
	  mv $@ $(FLOW_OUT)/7_1_global_route_overflow.odb; \
	  grep -E 'GRT-011[56]|Total wire overflow' $(FLOW_OUT)/7_1_global_route.log; exit 1; fi

$(FLOW_OUT)/7_2_fill.hash: $(FLOW_OUT)/7_1_global_route.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/lib/routing.tcl $(BLOCK)/fill.tcl $<
$(FLOW_OUT)/7_2_fill.odb: $(FLOW_OUT)/7_2_fill.hash
	$(OPENROAD) -log $(FLOW_OUT)/7_2_fill.log $(BLOCK)/fill.tcl >/dev/null

$(FLOW_OUT)/7_3_route.hash: $(FLOW_OUT)/7_2_fill.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/lib/routing.tcl $(BLOCK)/detail_route.tcl $<
$(FLOW_OUT)/7_3_route.odb: $(FLOW_OUT)/7_3_route.hash
	stdbuf -oL openroad -threads $(ROUTE_THREADS) -no_init -exit $(BLOCK)/detail_route.tcl > $(FLOW_OUT)/7_3_route.log 2>&1

# repair on the routed wires, then a timing ECO on the repaired wires, then hold on the ECO's wires, each
# from parasitics extracted in a session of its own
$(FLOW_OUT)/7_4_repair.hash: $(FLOW_OUT)/7_3_route.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/lib/clock_tree.tcl flow/lib/routing.tcl flow/lib/edits.tcl $(BLOCK)/extract.tcl $(BLOCK)/route_repair.tcl $(SDC) $<
$(FLOW_OUT)/7_4_repair.odb: $(FLOW_OUT)/7_4_repair.hash
	EXTRACT_STAGE=7_3_route $(OPENROAD) -log $(FLOW_OUT)/7_3_extract.log $(BLOCK)/extract.tcl >/dev/null
	stdbuf -oL openroad -threads $(ROUTE_THREADS) -no_init -exit $(BLOCK)/route_repair.tcl > $(FLOW_OUT)/7_4_repair.log 2>&1
$(FLOW_OUT)/7_5_eco.hash: $(FLOW_OUT)/7_4_repair.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/lib/clock_tree.tcl flow/lib/routing.tcl flow/lib/edits.tcl $(BLOCK)/extract.tcl $(BLOCK)/eco.tcl $(SDC) $<
$(FLOW_OUT)/7_5_eco.odb: $(FLOW_OUT)/7_5_eco.hash
	EXTRACT_STAGE=7_4_repair $(OPENROAD) -log $(FLOW_OUT)/7_4_extract.log $(BLOCK)/extract.tcl >/dev/null
	stdbuf -oL openroad -threads $(ROUTE_THREADS) -no_init -exit $(BLOCK)/eco.tcl > $(FLOW_OUT)/7_5_eco.log 2>&1
# hold once more on the ECO's extracted wires, whose new nets its own hold repair saw only as estimates
# (the script writes final.odb and final.def, which the recipe renames for the closure stage)
$(FLOW_OUT)/7_6_hold.hash: $(FLOW_OUT)/7_5_eco.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/lib/clock_tree.tcl flow/lib/routing.tcl flow/lib/edits.tcl $(BLOCK)/extract.tcl $(BLOCK)/hold.tcl $(SDC) $<
$(FLOW_OUT)/7_6_hold.odb: $(FLOW_OUT)/7_6_hold.hash
	EXTRACT_STAGE=7_5_eco $(OPENROAD) -log $(FLOW_OUT)/7_5_extract.log $(BLOCK)/extract.tcl >/dev/null
	stdbuf -oL openroad -threads $(ROUTE_THREADS) -no_init -exit $(BLOCK)/hold.tcl > $(FLOW_OUT)/7_6_hold.log 2>&1
	mv $(FLOW_OUT)/final.def $(FLOW_OUT)/7_6_hold.def
	mv $(FLOW_OUT)/final.odb $@
# closure ECO on the hold stage's extracted wires: pin-register output budgets and the antenna nets left
$(FLOW_OUT)/final.hash: $(FLOW_OUT)/7_6_hold.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/lib/clock_tree.tcl flow/lib/routing.tcl flow/lib/edits.tcl $(BLOCK)/extract.tcl $(BLOCK)/closure.tcl $(SDC) $<
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/final.hash
	EXTRACT_STAGE=7_6_hold $(OPENROAD) -log $(FLOW_OUT)/7_6_extract.log $(BLOCK)/extract.tcl >/dev/null
	stdbuf -oL openroad -threads $(ROUTE_THREADS) -no_init -exit $(BLOCK)/closure.tcl > $(FLOW_OUT)/final.log 2>&1
$(FLOW_OUT)/final.def: $(FLOW_OUT)/final.odb

$(FLOW_OUT)/reports/6_cts_%.hash: $(FLOW_OUT)/6_cts.odb FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/report.tcl flow/lib/clock_tree.tcl $(SDC) $<
$(FLOW_OUT)/reports/6_cts_%.summary: $(FLOW_OUT)/reports/6_cts_%.hash
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE=6_cts \
	  $(OPENROAD) -log $(FLOW_OUT)/reports/6_cts_$*.log $(BLOCK)/report.tcl >/dev/null

$(FLOW_OUT)/reports/final_%.hash: $(FLOW_OUT)/final.odb FORCE
	@$(STAMP) $@ $(COMMON) flow/lib/routing.tcl $(BLOCK)/report.tcl flow/lib/clock_tree.tcl $(SDC) $<
$(FLOW_OUT)/reports/final_%.summary: $(FLOW_OUT)/reports/final_%.hash
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE=final \
	  $(OPENROAD) -log $(FLOW_OUT)/reports/final_$*.log $(BLOCK)/report.tcl >/dev/null

# stream, seal ring and fill
# The layer map puts pin shapes on datatype 2 and their labels on 25, as the decks read them. Each LEF
# path in the technology file counts from the DEF's folder.
$(FLOW_OUT)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(FLOW_OUT) \
	  --lef-files $(LEF_FILES) --map-files $(PLATFORM_DIR)/sg13g2.map
DENSE_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
$(FLOW_OUT)/final.gds.hash: $(FLOW_OUT)/final.def $(FLOW_OUT)/klayout.lyt FORCE
	@$(STAMP) $@ $(BLOCK)/config.mk $(FLOW_OUT)/klayout.lyt flow/lib/activ_fill.py flow/lib/metal_fill.py $<
# The kit's sealring.py hands its width to the ring's extent in y and its height to x, so the die's
# height goes in as width.
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.gds.hash
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd output=$(FLOW_OUT)/sealring.gds \
	  $$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print "-rd width=" $$8 / unit, "-rd height=" $$7 / unit}' \
	  $(FLOW_OUT)/final.def) > $(FLOW_OUT)/final_gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FLOW_OUT)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file=$(FLOW_OUT)/sealring.gds -rd out_file=$(FLOW_OUT)/final_merged.gds \
	  -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_OUT)/final_gds.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(FLOW_OUT)/final_metal_fill.gds $(FLOW_OUT)/final_merged.gds \
	  >> $(FLOW_OUT)/final_gds.log 2>&1
	mkdir -p $(FLOW_OUT)/fill
	pids=""; for layer in $(DENSE_FILL_LAYERS); do \
	  klayout -zz -r flow/lib/metal_fill.py -rd step=fill -rd layer=$$layer -rd input=$(FLOW_OUT)/final_metal_fill.gds \
	    -rd output=$(FLOW_OUT)/fill/dense_$$layer.gds > $(FLOW_OUT)/fill/dense_$$layer.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; cat $(FLOW_OUT)/fill/dense_*.log >> $(FLOW_OUT)/final_gds.log; \
	exit $$status
	klayout -zz -r flow/lib/metal_fill.py -rd step=merge -rd input=$(FLOW_OUT)/final_metal_fill.gds \
	  -rd fills="$(DENSE_FILL_LAYERS:%=$(FLOW_OUT)/fill/dense_%.gds)" -rd output=$(FLOW_OUT)/final_dense_fill.gds >> $(FLOW_OUT)/final_gds.log 2>&1
	klayout -zz -r flow/lib/activ_fill.py -rd step=keepout -rd input=$(FLOW_OUT)/final_dense_fill.gds -rd work=$(FLOW_OUT)/fill \
	  >> $(FLOW_OUT)/final_gds.log 2>&1
	$(KIT_KLAYOUT) -r flow/lib/activ_fill.py -rd step=fill -rd input=$(FLOW_OUT)/final_dense_fill.gds \
	  -rd output=$(FLOW_OUT)/final_filled.gds -rd work=$(FLOW_OUT)/fill $(FLOW_OUT)/fill/activ_keepout.gds >> $(FLOW_OUT)/final_gds.log 2>&1
	mv $(FLOW_OUT)/final_filled.gds $@

# the README's picture of the routed chip: pads, SRAMs and the density of logic cells, fill left out
$(FLOW_OUT)/reports/final.png: $(FLOW_OUT)/final.odb
	$(OPENROAD) -log $(FLOW_OUT)/reports/final_picture.log $(BLOCK)/picture.tcl >/dev/null
	python3 flow/lib/picture.py $(FLOW_OUT)/reports/final.json $@

$(FLOW_OUT)/reports/5_place_%.hash: $(FLOW_OUT)/5_place.odb FORCE
	@$(STAMP) $@ $(COMMON) $(BLOCK)/report.tcl $(SDC) $<
$(FLOW_OUT)/reports/5_place_%.summary: $(FLOW_OUT)/reports/5_place_%.hash
	MODE=$* STAGE=5_place $(OPENROAD) -log $(FLOW_OUT)/reports/5_place_$*.log $(BLOCK)/report.tcl >/dev/null

.SECONDARY: $(MODES:%=$(FLOW_OUT)/reports/5_place_%.hash) $(foreach s,6_cts final,$(foreach m,$(MODES),$(CORNERS:%=$(FLOW_OUT)/reports/$(s)_$(m)_%.hash)))
FORCE:
