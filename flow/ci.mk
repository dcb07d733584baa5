# CONTINUOUS INTEGRATION
# Sign-off's function checks on both levels, the engine through global placement with the flow's own
# checks, the floorplan check, sign-off's early checks on both levels, and each own check against a bad input.
SIGNOFF_OUT = $(BUILD)/signoff

$(ENGINE)/gpl.key: $(ENGINE)/pdn.odb FORCE
	$(call stamp,flow/gpl.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/detours.tcl $(FLOW_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc)
$(ENGINE)/gpl.odb: $(ENGINE)/gpl.key
	$(call stage,lzc_engine,gpl)

engine-gpl: $(ENGINE)/gpl.odb

SIGNOFF_CI = signoff run -j $(NUM_THREADS)

ci-bench:
	$(SIGNOFF_CI) signoff/lzc_engine.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/engine_bench
	$(SIGNOFF_CI) signoff/lzc_top.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/top_bench

# Both benches pass, so the mutants of both levels run, each as a job of its own.
ci-engine-mutants:
	$(SIGNOFF_CI) signoff/lzc_engine.toml --only mutants --out $(SIGNOFF_OUT)/engine_mutants

ci-top-mutants:
	$(SIGNOFF_CI) signoff/lzc_top.toml --only mutants --out $(SIGNOFF_OUT)/top_mutants

ci-mutants: ci-engine-mutants ci-top-mutants

CHECK_RUN = $(OPENROAD)

ci-engine-checks: $(ENGINE)/gpl.odb
	CHECK_LEVEL=lzc_engine CHECK_ODB=$(ENGINE)/gpl.odb CHECK_SETTINGS=flow/lzc_engine/setup.tcl $(CHECK)
	@if CHECK_LEVEL=lzc_engine CHECK_ODB=$(ENGINE)/gpl.odb CHECK_SETTINGS=tests/cases/floorplan/engine_token_pin_west.tcl $(CHECK) > $(ENGINE)/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed engine_token_pin_west.tcl"; exit 1; fi
	@echo "check_floorplan refused engine_token_pin_west.tcl"
	LEVEL=lzc_engine LEVEL_DIR=$(ENGINE) CHECK_ODB=$(ENGINE)/gpl.odb CHECK_SDC=constraints/lzc_engine.sdc \
	  $(OPENROAD) scripts/check_constraints.tcl > $(ENGINE)/constraints.log 2>&1 || { tail -20 $(ENGINE)/constraints.log; exit 1; }
	scripts/check_sdc_log.sh $(ENGINE)/constraints.log
	@for case in engine_unmatched engine_no_clock; do \
	  if LEVEL=lzc_engine LEVEL_DIR=$(ENGINE) CHECK_ODB=$(ENGINE)/gpl.odb CHECK_SDC=tests/cases/sdc/$$case.sdc \
	    $(OPENROAD) scripts/check_constraints.tcl > $(ENGINE)/constraints_$$case.log 2>&1 \
	    && scripts/check_sdc_log.sh $(ENGINE)/constraints_$$case.log > /dev/null; then \
	    echo "constraint checks passed $$case.sdc"; exit 1; fi; \
	  echo "constraint checks refused $$case.sdc"; \
	done
	@for case in supply_open macro_unfixed macro_outside; do \
	  LEVEL=lzc_engine LEVEL_DIR=$(ENGINE) CHECK_ODB=$(ENGINE)/gpl.odb CHECK_CASE=$$case \
	    $(OPENROAD) scripts/test_flow_checks.tcl > $(ENGINE)/test_$$case.log 2>&1 || { tail -5 $(ENGINE)/test_$$case.log; exit 1; }; \
	  grep '^test:' $(ENGINE)/test_$$case.log; \
	done

ci-early: $(ENGINE)/gpl.odb $(TOP)/synth.v
	$(SIGNOFF_CI) signoff/lzc_engine.toml --early $(ENGINE)/gpl.odb --out $(SIGNOFF_OUT)/engine_early
	$(SIGNOFF_CI) signoff/lzc_top.toml --early $(TOP)/synth.v --out $(SIGNOFF_OUT)/top_early

# The four-state reset check on the elaborated RTL, and its bad input.
ci-reset-x:
	$(MAKE) dft-reset-x test-reset-x

# The router's marker map reads a report whole, and refuses a marker without a box.
ci-drc-map:
	python3 scripts/drc_map.py tests/cases/drc/markers.rpt > /dev/null
	@if python3 scripts/drc_map.py tests/cases/drc/marker_without_bbox.rpt > /dev/null 2>&1; then \
	  echo "drc_map read marker_without_bbox.rpt"; exit 1; fi
	@echo "drc_map refused marker_without_bbox.rpt"

# The global-route demand map refuses a database without route guides: the placed engine.
ci-guide-demand: $(ENGINE)/gpl.odb
	@if GUIDE_ODB=$(ENGINE)/gpl.odb $(OPENROAD) scripts/guide_demand.tcl > $(ENGINE)/guide_demand_gpl.log 2>&1; then \
	  echo "guide_demand read the placed engine"; exit 1; fi
	@grep -q "holds no route guides" $(ENGINE)/guide_demand_gpl.log || { tail -5 $(ENGINE)/guide_demand_gpl.log; exit 1; }
	@echo "guide_demand refused the placed engine, which has no route guides"

# The detailed route's marker rounds refuse a marker that names no net of the block, or no net at all.
ci-marker-nets: $(ENGINE)/gpl.odb
	MARKER_ODB=$(ENGINE)/gpl.odb $(OPENROAD) scripts/test_marker_nets.tcl > $(ENGINE)/test_marker_nets.log 2>&1 \
	  || { tail -5 $(ENGINE)/test_marker_nets.log; exit 1; }
	@grep "^test:" $(ENGINE)/test_marker_nets.log

# The top's mutants are the longest job (about 13 minutes on 4 threads), so they start first.
ci: ci-top-mutants ci-bench ci-engine-mutants ci-engine-checks ci-early ci-reset-x ci-drc-map ci-guide-demand ci-marker-nets

.PHONY: engine-gpl ci-bench ci-engine-mutants ci-top-mutants ci-mutants ci-engine-checks ci-early ci-reset-x ci-drc-map ci-guide-demand ci-marker-nets ci
