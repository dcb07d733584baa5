# HAND-OFF
# make handoff gathers what chip integration receives in build/handoff: GDS, abstracts and timing views,
# final and flat netlists, parasitics, an SDC for each level and mode, the scan and BIST maps and the
# flat timing reports. HANDOFF_RUN names the run record whose databases the build folder holds, and by
# default the commit that built them.
HANDOFF = $(BUILD)/handoff
HANDOFF_RUN ?= $(shell git rev-parse --short HEAD)
HANDOFF_MODES = func bist shift
HANDOFF_STA = sta -threads $(NUM_THREADS) -no_init -no_splash -exit scripts/handoff_sdc_check.tcl
KIT_LIBS = $(shell echo 'source flow/lib/kit.tcl; puts [concat [kit_liberty $(1) {LVT RVT SLVT}] $$sram_libs]' \
	| FLOW_HOME=$(FLOW_HOME) tclsh)

# VIEWS
# Copies of the levels' own outputs. The kit has one set of extraction rules, so one SPEF of each
# level serves every corner.
define handoff_copy
$(HANDOFF)/$(2): $(1)
	@mkdir -p $$(dir $$@)
	cp -f $$< $$@
HANDOFF_FILES += $(HANDOFF)/$(2)
endef

$(eval $(call handoff_copy,$(TOP)/final.gds,lzc_top.gds))
$(eval $(call handoff_copy,$(ENGINE)/final.gds,lzc_engine.gds))
$(eval $(call handoff_copy,$(TOP)/lzc_top.lef,lzc_top.lef))
$(eval $(call handoff_copy,$(ENGINE)/lzc_engine.lef,lzc_engine.lef))
$(foreach corner,$(ENGINE_CORNERS),$(eval $(call handoff_copy,$(TOP)/lzc_top_$(corner).lib,lzc_top_$(corner).lib)))
$(foreach corner,$(ENGINE_CORNERS),$(eval $(call handoff_copy,$(ENGINE)/lzc_engine_$(corner).lib,lzc_engine_$(corner).lib)))
$(eval $(call handoff_copy,$(TOP)/final.v,lzc_top.v))
$(eval $(call handoff_copy,$(ENGINE)/final.v,lzc_engine.v))
$(eval $(call handoff_copy,$(TOP)/final.spef,lzc_top.spef))
$(eval $(call handoff_copy,$(ENGINE)/final.spef,lzc_engine.spef))

# FLAT NETLIST
$(HANDOFF)/lzc_top_flat.v: $(TOP)/final.v $(ENGINE)/final.v scripts/flat_netlist.tcl
	@mkdir -p $(HANDOFF)
	@echo "== handoff flat netlist"
	@FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_ENGINE_NETLIST=$(ENGINE)/final.v FLAT_NETLIST_OUT=$@ \
	  $(YOSYS) -q -l $(HANDOFF)/flat_netlist.log -c scripts/flat_netlist.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(HANDOFF)/flat_netlist.log; exit 1; }
HANDOFF_FILES += $(HANDOFF)/lzc_top_flat.v

# SDC
# Each mode's constraints are read on the final database with its parasitics, and written back with
# every port delay resolved to its reference register, beside the worst slack that they gave.
define handoff_sdc
	@mkdir -p $(HANDOFF)/sdc
	@echo "== handoff sdc $(1) $(2)"
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) ENGINE_DIR=$(ENGINE) SDC_MODE=$(2) SDC_OUT=$(HANDOFF)/sdc \
	  $(OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF)/sdc/$(1)_$(2).log 2>&1 \
	  || { rm -f $(HANDOFF)/sdc/$(1)_$(2).sdc; tail -20 $(HANDOFF)/sdc/$(1)_$(2).log; exit 1; }
endef

$(HANDOFF)/sdc/lzc_engine_%.sdc $(HANDOFF)/sdc/lzc_engine_%.slack: $(ENGINE)/final.odb $(ENGINE)/final.spef \
	constraints/lzc_engine.sdc scripts/handoff_sdc.tcl
	$(call handoff_sdc,lzc_engine,$*)

$(HANDOFF)/sdc/lzc_top_%.sdc $(HANDOFF)/sdc/lzc_top_%.slack: $(TOP)/final.odb $(TOP)/final.spef $(ENGINE_VIEWS) \
	constraints/lzc_top.sdc scripts/handoff_sdc.tcl
	$(call handoff_sdc,lzc_top,$*)

# SDC CHECK
# A plain OpenSTA session reads the netlist, Liberty, SPEF and hand-off SDC of a level, and must give the
# worst slack of the project's constraints within 3 ps: setup and hold at SS, hold at FF.
# Arguments: design, corner, netlist, Liberty files, SPEF, SDC, log.
define handoff_check
	CHECK_DESIGN=$(1) CHECK_CORNER=$(2) CHECK_NETLIST="$(3)" CHECK_LIBS="$(4)" CHECK_SPEF=$(5) CHECK_SDC=$(6) \
	  CHECK_REFERENCE=$(basename $(6)).slack $(HANDOFF_STA) > $(7) 2>&1
endef

define handoff_check_rule
$(HANDOFF)/sdc/$(1)_%_$(2).check: $(HANDOFF)/sdc/$(1)_%.sdc $(HANDOFF)/sdc/$(1)_%.slack scripts/handoff_sdc_check.tcl
	@echo "== handoff sdc check $(1) $$* $(2)"
	@$$(call handoff_check,$(1),$(2),$(3),$$(call KIT_LIBS,$(2)) $(4),$(5),$$<,$$@.log) \
	  || { grep -v '^Warning 1212' $$@.log | tail -20; exit 1; }
	@grep '^handoff_sdc_check: ok' $$@.log
	@mv $$@.log $$@
endef

$(foreach corner,SS FF,$(eval $(call handoff_check_rule,lzc_engine,$(corner),$(ENGINE)/final.v,,$(ENGINE)/final.spef)))
$(foreach corner,SS FF,$(eval $(call handoff_check_rule,lzc_top,$(corner),$(TOP)/final.v,$(ENGINE)/lzc_engine_$(corner).lib,$(TOP)/final.spef)))

HANDOFF_SDC = $(foreach level,lzc_engine lzc_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc))
HANDOFF_SLACK = $(HANDOFF_SDC:.sdc=.slack)
HANDOFF_CHECKS = $(foreach sdc,$(HANDOFF_SDC),$(foreach corner,SS FF,$(basename $(sdc))_$(corner).check))

handoff-sdc: $(HANDOFF_CHECKS)

# The engine's functional SDC without its clock must be refused.
SDC_CASE = $(HANDOFF)/sdc_case/lzc_engine_func.sdc

test-handoff-sdc: $(HANDOFF)/sdc/lzc_engine_func.sdc $(HANDOFF)/sdc/lzc_engine_func.slack
	@mkdir -p $(dir $(SDC_CASE))
	sed -f tests/cases/sdc/handoff_no_clock.sed $< > $(SDC_CASE)
	@if cmp -s $< $(SDC_CASE); then echo "handoff_no_clock.sed no longer changes the SDC"; exit 1; fi
	cp -f $(HANDOFF)/sdc/lzc_engine_func.slack $(dir $(SDC_CASE))
	@if $(call handoff_check,lzc_engine,SS,$(ENGINE)/final.v,$(call KIT_LIBS,SS),$(ENGINE)/final.spef,$(SDC_CASE),$(SDC_CASE).log); then \
	  echo "handoff_sdc_check passed handoff_no_clock.sed"; exit 1; fi
	@grep -m1 '^handoff_sdc_check: FAIL, lzc_engine setup_SS: no timed path' $(SDC_CASE).log \
	  || { tail -5 $(SDC_CASE).log; echo "handoff_sdc_check failed on handoff_no_clock.sed for another reason"; exit 1; }
	@echo "handoff_sdc_check refused handoff_no_clock.sed"

# PIN MAPS
# Scan chains and BIST macros traced through the final netlists of both levels.
HANDOFF_MAPS = $(addprefix $(HANDOFF)/,scan_chains.csv scan_chains.rst bist_macros.csv bist_macros.rst)
$(HANDOFF_MAPS) &: $(TOP)/final.v $(ENGINE)/final.v scripts/pin_maps.tcl
	@echo "== handoff pin maps"
	tclsh scripts/pin_maps.tcl $(TOP)/final.v $(ENGINE)/final.v $(HANDOFF)

handoff-maps: $(HANDOFF_MAPS)

# The committed copies in runs/ are the same maps under a title that names the run.
MAP_RECORDS = runs/scan_chains.rst runs/bist_macros.rst
map-records: $(HANDOFF_MAPS)
	@for map in scan_chains bist_macros; do \
	  title="$$( [ $$map = scan_chains ] && echo 'Scan chains' || echo 'BIST macros'), run $(HANDOFF_RUN)"; \
	  { echo "$$title"; echo "$$title" | sed 's/./=/g'; echo; echo "Copied here by make map-records."; \
	    echo; cat $(HANDOFF)/$$map.rst; } > runs/$$map.rst; \
	  echo "map-records: wrote runs/$$map.rst"; \
	done

# FLAT TIMING REPORTS
# One OpenSTA session for each mode and corner, as make flat-timing runs them. A missed slack (exit 2)
# still leaves complete reports for the hand-off, while any other failure stops it.
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).txt))

$(FLAT_REPORTS): $(FLAT_OUT)/%.txt: $(TOP)/final.v $(TOP)/final.spef $(ENGINE)/final.v $(ENGINE)/final.spef \
	constraints/lzc_top.sdc scripts/flat_timing.tcl
	@mkdir -p $(FLAT_OUT)
	@echo "== flat $*"
	@$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_TOP_DIR),$(FLAT_ENGINE_DIR),$(FLAT_OUT)) \
	  || [ $$? -eq 2 ] || { rm -f $@; tail -5 $(FLAT_OUT)/$*.log; exit 1; }
	@grep -E '^(MET|MISSED)' $@ || { rm -f $@; tail -5 $(FLAT_OUT)/$*.log; exit 1; }

# Under make signoff the own checks run flat timing first, and the hand-off takes their reports rather
# than running the same sessions again beside them.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(FLAT_REPORTS): | final-checks
endif

$(HANDOFF)/flat_timing.rst: $(FLAT_REPORTS) scripts/flat_excerpt.tcl
	@mkdir -p $(HANDOFF)/flat
	cp -f $(FLAT_OUT)/*.txt $(FLAT_OUT)/*_paths.rpt $(FLAT_OUT)/*_clock.rpt $(HANDOFF)/flat/
	tclsh scripts/flat_excerpt.tcl $(FLAT_OUT) "$(HANDOFF_RUN)" $@

# The committed excerpt in runs/ is rewritten from the same reports.
flat-excerpt: $(FLAT_REPORTS)
	tclsh scripts/flat_excerpt.tcl $(FLAT_OUT) "$(HANDOFF_RUN)" runs/flat_timing.rst

# MARCH C-
# The top bench's BIST run on the RTL and on the top's final netlist with the engine's inside. Each must
# pass within 20,000 cycles of the start beat, and a macro with a planted fault must be refused.
BIST_OUT = $(BUILD)/bist
BIST_RUN = NUM_THREADS=$(NUM_THREADS) scripts/bist_run

bist-rtl:
	$(BIST_RUN) $(BIST_OUT)/rtl

bist-netlist:
	$(BIST_RUN) $(BIST_OUT)/netlist $(TOP)/final.v $(ENGINE)/final.v

test-bist:
	@if BIST_CASE=tests/cases/bist/parity_bit_stuck.sed $(BIST_RUN) $(BIST_OUT)/rtl_case > $(BIST_OUT)/rtl_case.log 2>&1; then \
	  echo "bist_run passed parity_bit_stuck.sed"; exit 1; fi
	@grep -m1 'BENCH FAIL.*test_bist_fail high after BIST' $(BIST_OUT)/rtl_case/bist.log \
	  || { tail -5 $(BIST_OUT)/rtl_case.log; echo "bist_run failed on parity_bit_stuck.sed for another reason"; exit 1; }
	@echo "bist_run refused parity_bit_stuck.sed"

# HAND-OFF
HANDOFF_ALL = $(HANDOFF_FILES) $(HANDOFF_SDC) $(HANDOFF_SLACK) $(HANDOFF_CHECKS) $(HANDOFF_MAPS) $(HANDOFF)/flat_timing.rst

handoff: $(HANDOFF_ALL)
	cd $(HANDOFF) && sha256sum $(sort $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES) $(HANDOFF_SDC) $(HANDOFF_MAPS))) \
	  flat_timing.rst > manifest.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/manifest.sha256) views in $(HANDOFF), from the databases of run $(HANDOFF_RUN)"

signoff: handoff test-handoff-sdc bist-rtl bist-netlist test-bist
ci: bist-rtl test-bist

.PHONY: handoff handoff-sdc test-handoff-sdc handoff-maps map-records flat-excerpt bist-rtl bist-netlist test-bist
