NUM_THREADS ?= 4
COMPARE_BYTES ?= 9
BUILD ?= build

export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM = offscreen

YOSYS = yosys
OPENROAD = openroad -threads $(NUM_THREADS) -no_init -no_splash -exit

ENGINE_RTL ?= rtl/lzc_pkg.sv $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL ?= $(ENGINE_RTL) $(sort $(wildcard rtl/top/*.sv))

ENGINE = $(BUILD)/lzc_engine
TOP = $(BUILD)/lzc_top
FLOW_LIB = flow/lib/kit.tcl flow/lib/common.tcl
ENGINE_CORNERS = SS TT FF
ENGINE_VIEWS = $(ENGINE)/lzc_engine.lef $(foreach corner,$(ENGINE_CORNERS),$(ENGINE)/lzc_engine_$(corner).lib)

.PHONY: all synth engine-synth engine-scan engine-floorplan engine-pdn engine-place engine-views \
	top-synth top-scan top-floorplan top-pdn top-place check-floorplan test-check-floorplan \
	test-check-floorplan-top clean FORCE

all: engine-place top-place

synth: engine-synth top-synth

# CONTENT STAMPS
# A stage reruns only when the hash of its inputs changes: each .key is rewritten only when its
# content differs, so its date moves only then.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Run one stage of one level, with its log beside its outputs.
define stage
	@echo "== $(1) $(2)"
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) ENGINE_DIR=$(ENGINE) COMPARE_BYTES=$(COMPARE_BYTES) RTL_FILES="$(3)" \
	  /usr/bin/time -f "$(1) $(2): %e s, %M KB" -o $(BUILD)/$(1)/$(2).time \
	  $(if $(filter synth,$(2)),$(YOSYS) -c flow/synth.tcl,$(OPENROAD) flow/$(2).tcl) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
	@cat $(BUILD)/$(1)/$(2).time
endef

# ENGINE
$(ENGINE)/synth.key: FORCE
	$(call stamp,flow/synth.tcl flow/lib/kit.tcl flow/lzc_engine/setup.tcl $(ENGINE_RTL),COMPARE_BYTES=$(COMPARE_BYTES) $(ENGINE_RTL))
$(ENGINE)/synth.v: $(ENGINE)/synth.key
	$(call stage,lzc_engine,synth,$(ENGINE_RTL))

$(ENGINE)/scan.key: $(ENGINE)/synth.v FORCE
	$(call stamp,flow/scan.tcl flow/lib/scan.tcl $(FLOW_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc)
$(ENGINE)/scan.odb: $(ENGINE)/scan.key
	$(call stage,lzc_engine,scan)

$(ENGINE)/floorplan.key: $(ENGINE)/scan.odb FORCE
	$(call stamp,flow/floorplan.tcl flow/lib/floorplan.tcl $(FLOW_LIB) flow/lzc_engine/setup.tcl flow/lzc_engine/floorplan.tcl)
$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.key
	$(call stage,lzc_engine,floorplan)

$(ENGINE)/pdn.key: $(ENGINE)/floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(FLOW_LIB) flow/lzc_engine/setup.tcl flow/lzc_engine/pdn.tcl)
$(ENGINE)/pdn.odb: $(ENGINE)/pdn.key
	$(call stage,lzc_engine,pdn)

$(ENGINE)/place.key: $(ENGINE)/pdn.odb FORCE
	$(call stamp,flow/place.tcl flow/lib/scan.tcl flow/lib/detours.tcl $(FLOW_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc)
$(ENGINE)/place.odb: $(ENGINE)/place.key
	$(call stage,lzc_engine,place)

# The views come from the final database and its parasitics. ENGINE_VIEW_STAGE=place gives early views
# from the placed database, for trying the top before the engine is routed.
ENGINE_VIEW_STAGE ?= final
$(ENGINE)/views.key: $(ENGINE)/$(ENGINE_VIEW_STAGE).odb $(if $(filter final,$(ENGINE_VIEW_STAGE)),$(ENGINE)/final.spef) FORCE
	$(call stamp,flow/views.tcl $(FLOW_LIB) flow/lzc_engine/setup.tcl constraints/lzc_engine.sdc,$(ENGINE_VIEW_STAGE))
$(ENGINE_VIEWS) &: $(ENGINE)/views.key
	@for view in lef $(ENGINE_CORNERS); do \
	  echo "== lzc_engine views $$view"; \
	  LEVEL=lzc_engine LEVEL_DIR=$(ENGINE) VIEW=$$view VIEW_STAGE=$(ENGINE_VIEW_STAGE) $(OPENROAD) flow/views.tcl > $(ENGINE)/views_$$view.log 2>&1 \
	    || { tail -20 $(ENGINE)/views_$$view.log; exit 1; }; \
	done

engine-synth: $(ENGINE)/synth.v
engine-scan: $(ENGINE)/scan.odb
engine-floorplan: $(ENGINE)/floorplan.odb
engine-pdn: $(ENGINE)/pdn.odb
engine-place: $(ENGINE)/place.odb
engine-views: $(ENGINE_VIEWS)

# TOP
# The top is synthesized with lzc_engine as a black box and placed against the engine's own views.
$(TOP)/synth.key: FORCE
	$(call stamp,flow/synth.tcl flow/lib/kit.tcl flow/lzc_top/setup.tcl $(TOP_RTL),COMPARE_BYTES=$(COMPARE_BYTES) $(TOP_RTL))
$(TOP)/synth.v: $(TOP)/synth.key
	$(call stage,lzc_top,synth,$(TOP_RTL))

$(TOP)/scan.key: $(TOP)/synth.v $(ENGINE_VIEWS) FORCE
	$(call stamp,flow/scan.tcl flow/lib/scan.tcl $(FLOW_LIB) flow/lzc_top/setup.tcl constraints/lzc_top.sdc)
$(TOP)/scan.odb: $(TOP)/scan.key
	$(call stage,lzc_top,scan)

$(TOP)/floorplan.key: $(TOP)/scan.odb FORCE
	$(call stamp,flow/floorplan.tcl flow/lib/floorplan.tcl $(FLOW_LIB) flow/lzc_top/setup.tcl flow/lzc_top/floorplan.tcl flow/lzc_engine/setup.tcl)
$(TOP)/floorplan.odb: $(TOP)/floorplan.key
	$(call stage,lzc_top,floorplan)

$(TOP)/pdn.key: $(TOP)/floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(FLOW_LIB) flow/lzc_top/setup.tcl flow/lzc_top/pdn.tcl)
$(TOP)/pdn.odb: $(TOP)/pdn.key
	$(call stage,lzc_top,pdn)

$(TOP)/place.key: $(TOP)/pdn.odb FORCE
	$(call stamp,flow/place.tcl flow/lzc_top/place.tcl flow/lib/scan.tcl flow/lib/detours.tcl $(FLOW_LIB) flow/lzc_top/setup.tcl flow/lzc_top/picture.tcl constraints/lzc_top.sdc)
$(TOP)/place.odb: $(TOP)/place.key
	$(call stage,lzc_top,place)
	@LEVEL=lzc_top LEVEL_DIR=$(TOP) $(OPENROAD) flow/lzc_top/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || { tail -20 $(TOP)/picture.log; exit 1; }

top-synth: $(TOP)/synth.v
top-scan: $(TOP)/scan.odb
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb

# FLOORPLAN CHECK
CHECK = ENGINE_DIR=$(ENGINE) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(ENGINE)/place.odb
	CHECK_LEVEL=lzc_engine CHECK_ODB=$(ENGINE)/place.odb CHECK_SETTINGS=flow/lzc_engine/setup.tcl $(CHECK)
	@if [ -f $(TOP)/place.odb ]; then \
	  CHECK_LEVEL=lzc_top CHECK_ODB=$(TOP)/place.odb CHECK_SETTINGS=flow/lzc_top/setup.tcl $(CHECK); fi

# Each bad copy of the settings or of the database must be refused: this target passes only when the
# check fails on it, and on the database for the expected rule.
test-check-floorplan: $(ENGINE)/place.odb
	@if CHECK_LEVEL=lzc_engine CHECK_ODB=$(ENGINE)/place.odb CHECK_SETTINGS=tests/cases/floorplan/engine_token_pin_west.tcl $(CHECK); then \
	  echo "check_floorplan passed engine_token_pin_west.tcl"; exit 1; fi
	@echo "check_floorplan refused engine_token_pin_west.tcl"
	@GOOD_ODB=$(ENGINE)/place.odb BAD_ODB=$(ENGINE)/sram_off_track.odb $(OPENROAD) tests/cases/floorplan/engine_sram_off_track.tcl \
	  > $(ENGINE)/sram_off_track.log 2>&1 || { tail -20 $(ENGINE)/sram_off_track.log; exit 1; }
	@if CHECK_LEVEL=lzc_engine CHECK_ODB=$(ENGINE)/sram_off_track.odb CHECK_SETTINGS=flow/lzc_engine/setup.tcl $(CHECK) \
	  > $(ENGINE)/sram_off_track_check.log 2>&1; then \
	  echo "check_floorplan passed engine_sram_off_track.tcl"; exit 1; fi
	@grep "off the M4 tracks" $(ENGINE)/sram_off_track_check.log || { tail -20 $(ENGINE)/sram_off_track_check.log; \
	  echo "check_floorplan refused engine_sram_off_track.tcl, but not for its pins"; exit 1; }
	@rm -f $(ENGINE)/sram_off_track.odb
	@echo "check_floorplan refused engine_sram_off_track.tcl"

test-check-floorplan-top: $(TOP)/place.odb
	@if CHECK_LEVEL=lzc_top CHECK_ODB=$(TOP)/place.odb CHECK_SETTINGS=tests/cases/floorplan/top_token_pins_north.tcl $(CHECK); then \
	  echo "check_floorplan passed top_token_pins_north.tcl"; exit 1; fi
	@echo "check_floorplan refused top_token_pins_north.tcl"
	@GOOD_ODB=$(TOP)/place.odb BAD_ODB=$(TOP)/outline_short.odb $(OPENROAD) tests/cases/floorplan/top_outline_short.tcl \
	  > $(TOP)/outline_short.log 2>&1 || { tail -20 $(TOP)/outline_short.log; exit 1; }
	@if CHECK_LEVEL=lzc_top CHECK_ODB=$(TOP)/outline_short.odb CHECK_SETTINGS=flow/lzc_top/setup.tcl $(CHECK) \
	  > $(TOP)/outline_short_check.log 2>&1; then \
	  echo "check_floorplan passed top_outline_short.tcl"; exit 1; fi
	@grep "off 3.0:1" $(TOP)/outline_short_check.log || { tail -20 $(TOP)/outline_short_check.log; \
	  echo "check_floorplan refused top_outline_short.tcl, but not for its outline"; exit 1; }
	@rm -f $(TOP)/outline_short.odb
	@echo "check_floorplan refused top_outline_short.tcl"

clean:
	rm -rf $(ENGINE) $(TOP)

FORCE:

include flow/ci.mk
include flow/backend.mk
include flow/top_backend.mk
include flow/dft.mk
include flow/flat.mk
include flow/signoff.mk
include flow/handoff.mk
