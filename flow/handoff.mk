HANDOFF := $(FLOW_OUT)/handoff
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(VIEW_CORNERS:%=$(DESIGN)_%.spef) \
  $(VIEW_CORNERS:%=$(DESIGN)_%.lib) $(MODES:%=$(DESIGN)_%.sdc)
VIEWS_CHECK_OUT ?= $(FLOW_OUT)/handoff_check
VIEW_INPUTS := $(COMMON) flow/lib/routing.tcl $(BLOCK)/views.tcl
VIEW_SESSION = VIEW=$(1) $(OPENROAD) $(BLOCK)/views.tcl > $(FLOW_OUT)/handoff_$(2).log 2>&1 \
  || { tail -n 3 $(FLOW_OUT)/handoff_$(2).log; exit 1; }

.PHONY: handoff check-views
handoff: $(HANDOFF_VIEWS:%=$(HANDOFF)/%)

# The views take the final database as it stands. The flow runs only where it is missing, because a
# stale prerequisite would otherwise rebuild the chip from synthesis.
FINAL_ODB := $(if $(wildcard $(FLOW_OUT)/final.odb),,$(FLOW_OUT)/final.odb)
FINAL_GDS := $(if $(wildcard $(FLOW_OUT)/final.gds),,$(FLOW_OUT)/final.gds)

$(HANDOFF):
	mkdir -p $@

$(FLOW_OUT)/handoff_gds.hash: $(FINAL_GDS) FORCE | $(HANDOFF)
	@$(STAMP) $@ $(FLOW_OUT)/final.gds
$(HANDOFF)/$(DESIGN).gds: $(FLOW_OUT)/handoff_gds.hash
	cp $(FLOW_OUT)/final.gds $@.tmp
	mv $@.tmp $@

$(FLOW_OUT)/handoff_lef.hash: $(FINAL_ODB) $(SRAM_VIEWS) FORCE | $(HANDOFF)
	@$(STAMP) $@ $(VIEW_INPUTS) $(FLOW_OUT)/final.odb
$(HANDOFF)/$(DESIGN).lef: $(FLOW_OUT)/handoff_lef.hash
	$(call VIEW_SESSION,lef,lef)

$(FLOW_OUT)/handoff_netlist.hash: $(FINAL_ODB) $(SRAM_VIEWS) FORCE | $(HANDOFF)
	@$(STAMP) $@ $(VIEW_INPUTS) $(FLOW_OUT)/final.odb
$(HANDOFF)/$(DESIGN).v: $(FLOW_OUT)/handoff_netlist.hash
	$(call VIEW_SESSION,netlist,netlist)

# one extraction gives the SPEF of every corner
$(FLOW_OUT)/handoff_spef.hash: $(FINAL_ODB) $(SRAM_VIEWS) FORCE | $(HANDOFF)
	@$(STAMP) $@ $(VIEW_INPUTS) $(FLOW_OUT)/final.odb
$(VIEW_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.spef) &: $(FLOW_OUT)/handoff_spef.hash
	$(call VIEW_SESSION,spef,spef)

# Each Liberty view is written in a session with its own corner alone, since with several corners loaded
# the fast view takes the slow corner's clock-to-output.
$(FLOW_OUT)/handoff_lib_%.hash: $(HANDOFF)/$(DESIGN)_%.spef FORCE
	@$(STAMP) $@ $(VIEW_INPUTS) $(SDC) $(FLOW_OUT)/final.odb $<
$(HANDOFF)/$(DESIGN)_%.lib: $(FLOW_OUT)/handoff_lib_%.hash
	CORNER=$(word 1,$(subst _, ,$*)) $(call VIEW_SESSION,lib,lib_$*)

$(FLOW_OUT)/handoff_sdc_%.hash: $(FINAL_ODB) $(SRAM_VIEWS) FORCE | $(HANDOFF)
	@$(STAMP) $@ $(VIEW_INPUTS) $(SDC) $(FLOW_OUT)/final.odb
$(HANDOFF)/$(DESIGN)_%.sdc: $(FLOW_OUT)/handoff_sdc_%.hash
	MODE=$* $(call VIEW_SESSION,sdc,sdc_$*)

.SECONDARY: $(VIEW_CORNERS:%=$(FLOW_OUT)/handoff_lib_%.hash) $(MODES:%=$(FLOW_OUT)/handoff_sdc_%.hash)

# every view read back once, each in a fresh session
check-views: handoff
	python3 scripts/check_views.py --views $(HANDOFF) --out $(VIEWS_CHECK_OUT)
