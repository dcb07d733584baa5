# BACK END
# Clock tree, global and detailed routing, the final database and its GDS, netlists and parasitics.
CLOCK_LIB = $(FLOW_LIB) flow/lib/clock.tcl flow/lib/detours.tcl
ENGINE_FINAL = $(ENGINE)/final.odb $(ENGINE)/final.def $(ENGINE)/final.v $(ENGINE)/final_pg.v \
	$(ENGINE)/final.spef $(ENGINE)/final.sdc

$(ENGINE)/cts.key: $(ENGINE)/place.odb FORCE
	$(call stamp,flow/cts.tcl $(CLOCK_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc)
$(ENGINE)/cts.odb: $(ENGINE)/cts.key
	$(call stage,lzc_engine,cts)

$(ENGINE)/grt.key: $(ENGINE)/cts.odb FORCE
	$(call stamp,flow/grt.tcl $(CLOCK_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc)
$(ENGINE)/grt.odb: $(ENGINE)/grt.key
	$(call stage,lzc_engine,grt)

$(ENGINE)/route.key: $(ENGINE)/grt.odb FORCE
	$(call stamp,flow/route.tcl flow/lib/eco.tcl $(FLOW_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc)
$(ENGINE)/route.odb: $(ENGINE)/route.key
	$(call stage,lzc_engine,route)

# Repair on the routed database with extracted parasitics, written as eco.odb. It is not yet in the
# chain to final: its detailed route after 5,483 hold buffers stalled (run record R08).
$(ENGINE)/eco.key: $(ENGINE)/route.odb FORCE
	$(call stamp,flow/eco.tcl flow/lib/eco.tcl $(CLOCK_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc)
$(ENGINE)/eco.odb: $(ENGINE)/eco.key
	$(call stage,lzc_engine,eco)

$(ENGINE)/final.key: $(ENGINE)/route.odb FORCE
	$(call stamp,flow/final.tcl $(CLOCK_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc)
$(ENGINE_FINAL) &: $(ENGINE)/final.key
	$(call stage,lzc_engine,final)
	@LEVEL=lzc_engine LEVEL_DIR=$(ENGINE) $(OPENROAD) flow/picture_final.tcl > $(ENGINE)/picture_final.log 2>&1 \
	  || { tail -20 $(ENGINE)/picture_final.log; exit 1; }

# GDS
# KLayout streams the DEF with the kit's cell GDS merged in. The kit has no layout for the SRAMs, so
# their cells stay empty, as the platform allows for its fakeram and fakeregfile views.
KIT = $(FLOW_HOME)/platforms/asap7
KIT_VTS = L R SL
ENGINE_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(KIT_VTS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(KIT)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,$(KIT_VTS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The technology file's LEF paths count from the DEF's folder, so it is written there.
$(ENGINE)/final.gds: $(ENGINE)/final.def
	@echo "== lzc_engine gds"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(ENGINE)/klayout.lyt --lef-files $(ENGINE_LEFS) --reference-dir $(ENGINE)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lzc_engine -rd in_def=$(ENGINE)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(ENGINE)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE)/gds.log 2>&1 \
	  || { tail -20 $(ENGINE)/gds.log; rm -f $@; exit 1; }

engine-cts: $(ENGINE)/cts.odb
engine-grt: $(ENGINE)/grt.odb
engine-route: $(ENGINE)/route.odb
engine-eco: $(ENGINE)/eco.odb
engine-final: $(ENGINE_FINAL) $(ENGINE)/final.gds
engine-handoff: engine-final $(ENGINE_VIEWS)

.PHONY: engine-cts engine-grt engine-route engine-eco engine-final engine-handoff
