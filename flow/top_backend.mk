# TOP BACK END
# Clock trunk and tree, global and detailed routing, the final database, the GDS with the engine's
# layout in each of its four instances, and the top's hand-off views.
TOP_FINAL = $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final_pg.v $(TOP)/final.spef $(TOP)/final.sdc
TOP_VIEWS = $(TOP)/lzc_top.lef $(foreach corner,$(ENGINE_CORNERS),$(TOP)/lzc_top_$(corner).lib)
TOP_CLOCK_REPORT = LEVEL=lzc_top LEVEL_DIR=$(TOP) ENGINE_DIR=$(ENGINE) $(OPENROAD) flow/lzc_top/clock_report.tcl
ENGINE_GDS ?= $(ENGINE)/final.gds

# Each stage is followed by the balance report of the trunk, the engines and the top's registers.
define top_clock_report
	@STAGE=$(1) $(TOP_CLOCK_REPORT) > $(TOP)/$(1)_balance.log 2>&1 || { tail -20 $(TOP)/$(1)_balance.log; exit 1; }
	@cat $(TOP)/$(1)_balance.rpt
endef

$(TOP)/cts.key: $(TOP)/place.odb FORCE
	$(call stamp,flow/cts.tcl $(CLOCK_LIB) flow/lzc_top/setup.tcl flow/lzc_top/clock.tcl flow/lzc_top/latency.tcl constraints/lzc_top.sdc)
$(TOP)/cts.odb: $(TOP)/cts.key
	$(call stage,lzc_top,cts)
	$(call top_clock_report,cts)

$(TOP)/grt.key: $(TOP)/cts.odb FORCE
	$(call stamp,flow/grt.tcl flow/lib/eco.tcl flow/lib/routed.tcl $(wildcard flow/lzc_top/routing.tcl) $(CLOCK_LIB) flow/lzc_top/setup.tcl constraints/lzc_top.sdc)
$(TOP)/grt.odb: $(TOP)/grt.key
	$(call stage,lzc_top,grt)
	$(call top_clock_report,grt)

# The detailed route is kept as route_drt.odb. The ECO rounds (backend.mk) repair it on its extracted
# wires and write route.odb, which the final stage reads.
$(TOP)/route.key: $(TOP)/grt.odb FORCE
	$(call stamp,flow/route.tcl $(wildcard flow/lzc_top/route.tcl) flow/lib/eco.tcl $(FLOW_LIB) flow/lzc_top/setup.tcl constraints/lzc_top.sdc)
$(TOP)/route_drt.odb: $(TOP)/route.key
	$(call route_rounds,lzc_top)
	@mv $(TOP)/route.odb $@

$(TOP)/eco.key: $(TOP)/route_drt.odb FORCE
	$(call stamp,$(ECO_SCRIPTS) $(FLOW_LIB) flow/lzc_top/setup.tcl constraints/lzc_top.sdc,ECO_ROUNDS=$(ECO_ROUNDS))
$(TOP)/route.odb: $(TOP)/eco.key
	$(call eco_rounds,lzc_top)

$(TOP)/final.key: $(TOP)/route.odb FORCE
	$(call stamp,flow/final.tcl $(CLOCK_LIB) flow/lzc_top/setup.tcl constraints/lzc_top.sdc)
$(TOP_FINAL) &: $(TOP)/final.key
	$(call stage,lzc_top,final)
	$(call top_clock_report,final)
	@LEVEL=lzc_top LEVEL_DIR=$(TOP) $(OPENROAD) flow/picture_final.tcl > $(TOP)/picture_final.log 2>&1 \
	  || { tail -20 $(TOP)/picture_final.log; exit 1; }

# GDS
# The top is streamed as the engine is, with the engine's cell left empty, and the engine's own GDS then
# fills that cell in each of the four instances.
TOP_LEFS = $(ENGINE_LEFS) $(ENGINE)/lzc_engine.lef

$(TOP)/final.gds: $(TOP)/final.def $(ENGINE_GDS) flow/lzc_top/merge_gds.py
	@echo "== lzc_top gds"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP)
	GDS_ALLOW_EMPTY='fake.*|lzc_engine' klayout -zz -rd design_name=lzc_top -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$(TOP)/final_cells.gds \
	  -rd tech_file=$(TOP)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/gds.log 2>&1 \
	  || { tail -20 $(TOP)/gds.log; rm -f $@; exit 1; }
	python3 flow/lzc_top/merge_gds.py $(TOP)/final_cells.gds $(ENGINE_GDS) lzc_engine $@ >> $(TOP)/gds.log 2>&1 \
	  || { tail -5 $(TOP)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(TOP)/gds.log

# VIEWS
# The abstract and one timing view per kit corner, each in a session of its own, from the final
# database and its parasitics.
$(TOP)/views.key: $(TOP_FINAL) FORCE
	$(call stamp,flow/views.tcl $(FLOW_LIB) flow/lzc_top/setup.tcl constraints/lzc_top.sdc)
$(TOP_VIEWS) &: $(TOP)/views.key
	@for view in lef $(ENGINE_CORNERS); do \
	  echo "== lzc_top views $$view"; \
	  LEVEL=lzc_top LEVEL_DIR=$(TOP) ENGINE_DIR=$(ENGINE) VIEW=$$view $(OPENROAD) flow/views.tcl > $(TOP)/views_$$view.log 2>&1 \
	    || { tail -20 $(TOP)/views_$$view.log; exit 1; }; \
	done

# BUMPS
# The supply sources that sign-off reads for the IR drop check, taken from the top's M8 and M9 straps.
top-bumps: $(TOP)/pdn.odb
	LEVEL=lzc_top LEVEL_DIR=$(TOP) ENGINE_DIR=$(ENGINE) BUMP_ODB=$(TOP)/pdn.odb BUMP_FILE=signoff/lzc_top.bumps.toml \
	  $(OPENROAD) scripts/bump_sources.tcl

top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route_drt.odb
top-eco: $(TOP)/route.odb
top-final: $(TOP_FINAL) $(TOP)/final.gds $(TOP_VIEWS)

.PHONY: top-cts top-grt top-route top-eco top-final top-bumps
