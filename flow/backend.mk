# BACK END
# Clock tree, global and detailed routing, the final database and its GDS, netlists and parasitics.
CLOCK_LIB = $(FLOW_LIB) flow/lib/clock.tcl flow/lib/detours.tcl
ENGINE_FINAL = $(ENGINE)/final.odb $(ENGINE)/final.def $(ENGINE)/final.v $(ENGINE)/final_pg.v \
	$(ENGINE)/final.spef $(ENGINE)/final.sdc

$(ENGINE)/cts.key: $(ENGINE)/place.odb FORCE
	$(call stamp,flow/cts.tcl $(CLOCK_LIB) $(wildcard flow/lzc_engine/tree.tcl) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc)
$(ENGINE)/cts.odb: $(ENGINE)/cts.key
	$(call stage,lzc_engine,cts)

$(ENGINE)/grt.key: $(ENGINE)/cts.odb FORCE
	$(call stamp,flow/grt.tcl flow/lib/eco.tcl flow/lib/routed.tcl $(wildcard flow/lzc_engine/routing.tcl) $(CLOCK_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc)
$(ENGINE)/grt.odb: $(ENGINE)/grt.key
	$(call stage,lzc_engine,grt)

# The detailed route is kept as route_drt.odb. The ECO rounds repair it on its extracted wires and
# write route.odb, which the final stage reads.
$(ENGINE)/route.key: $(ENGINE)/grt.odb FORCE
	$(call stamp,flow/route.tcl $(wildcard flow/lzc_engine/route.tcl) flow/lib/eco.tcl $(FLOW_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc)
$(ENGINE)/route_drt.odb: $(ENGINE)/route.key
	$(call route_rounds,lzc_engine)
	@mv $(ENGINE)/route.odb $@

# ROUTE ROUNDS
# Round 0 routes the guides; a round that ends with markers and has a round left writes route_next,
# and the next round starts in a session of its own (flow/route.tcl). Each round's log is kept.
define route_rounds
	@rm -f $(BUILD)/$(1)/route_next $(BUILD)/$(1)/route_round*.log $(BUILD)/$(1)/route.time
	@round=0; while :; do \
	  echo "== $(1) route, round $$round"; \
	  ROUTE_ROUND=$$round LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) ENGINE_DIR=$(ENGINE) \
	    /usr/bin/time -f "$(1) route round $$round: %e s, %M KB" -a -o $(BUILD)/$(1)/route.time \
	    $(OPENROAD) flow/route.tcl > $(BUILD)/$(1)/route_round$$round.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/route_round$$round.log; exit 1; }; \
	  [ -f $(BUILD)/$(1)/route_next ] || break; \
	  round=$$((round + 1)); \
	done
	@cp $(BUILD)/$(1)/route_round0.log $(BUILD)/$(1)/route.log
	@cat $(BUILD)/$(1)/route.time
endef

# ECO ROUNDS
# Each round extracts the routed database in a session of its own and repairs in the next. The stage
# ends when a round starts with no miss, or when the rounds run out or a round gains nothing, and then
# keeps the round with the fewest misses (eco_extract.tcl). A round repairs in one session (eco.tcl) and
# routes in the next (eco_route.tcl). Router markers that a round's route leaves are misses of the next
# round, whose repair takes their nets again.
define eco_rounds
	@echo "== $(1) eco"
	@rm -f $(BUILD)/$(1)/eco.rpt $(BUILD)/$(1)/eco.log $(BUILD)/$(1)/eco_misses $(BUILD)/$(1)/eco_keep $(BUILD)/$(1)/eco_*.odb \
	  $(BUILD)/$(1)/eco_markers_*.rpt
	@cp $(BUILD)/$(1)/route_drt.odb $(BUILD)/$(1)/eco_0.odb
	@round=0; while :; do \
	  ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) ENGINE_DIR=$(ENGINE) $(OPENROAD) flow/eco_extract.tcl >> $(BUILD)/$(1)/eco.log 2>&1 \
	    || { tail -5 $(BUILD)/$(1)/eco.log; cat $(BUILD)/$(1)/eco.rpt; exit 1; }; \
	  if [ "$$(cat $(BUILD)/$(1)/eco_next)" = done ]; then break; fi; \
	  ECO_ROUND=$$round LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) ENGINE_DIR=$(ENGINE) $(OPENROAD) flow/eco.tcl >> $(BUILD)/$(1)/eco.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/eco.log; exit 1; }; \
	  ECO_ROUND=$$round LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) ENGINE_DIR=$(ENGINE) $(OPENROAD) flow/eco_route.tcl >> $(BUILD)/$(1)/eco.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/eco.log; exit 1; }; \
	  round=$$((round + 1)); \
	done; \
	mv $(BUILD)/$(1)/eco_$$(cat $(BUILD)/$(1)/eco_keep).odb $(BUILD)/$(1)/route.odb
	@rm -f $(BUILD)/$(1)/eco_*.odb $(BUILD)/$(1)/eco_*.changed
	@cat $(BUILD)/$(1)/eco.rpt
endef

# ECO_ROUNDS, when given, takes the place of the level's eco_rounds: ECO_ROUNDS=0 extracts and counts
# the route's misses and hands the route on unchanged, so that sign-off can judge the route itself.
ECO_ROUNDS ?=
ECO_SCRIPTS = flow/eco.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/lib/eco.tcl flow/lib/clock.tcl flow/lib/detours.tcl
$(ENGINE)/eco.key: $(ENGINE)/route_drt.odb FORCE
	$(call stamp,$(ECO_SCRIPTS) $(FLOW_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc,ECO_ROUNDS=$(ECO_ROUNDS))
$(ENGINE)/route.odb: $(ENGINE)/eco.key
	$(call eco_rounds,lzc_engine)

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
engine-route: $(ENGINE)/route_drt.odb
engine-eco: $(ENGINE)/route.odb
engine-final: $(ENGINE_FINAL) $(ENGINE)/final.gds
engine-handoff: engine-final $(ENGINE_VIEWS)

.PHONY: engine-cts engine-grt engine-route engine-eco engine-final engine-handoff
