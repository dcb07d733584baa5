# FLAT TIMING
# The top's and the engine's final netlists and parasitics in one OpenSTA session for each mode and
# corner. A run writes MODE_CORNER.txt, its paths and its clock arrivals into FLAT_OUT.
FLAT_TOP_DIR ?= $(TOP)
FLAT_ENGINE_DIR ?= $(ENGINE)
FLAT_OUT ?= $(BUILD)/flat
FLAT_MODES = func bist shift
FLAT_CORNERS = SS FF
FLAT_STA = sta -threads $(NUM_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl

# One run: mode, corner, top folder, engine folder, output folder.
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_DIR=$(3) FLAT_ENGINE_DIR=$(4) FLAT_OUT=$(5) \
	/usr/bin/time -f "flat $(1) $(2): %e s, %M KB" -o $(5)/$(1)_$(2).time $(FLAT_STA) > $(5)/$(1)_$(2).log 2>&1

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@failed=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "== flat $$mode $$corner"; \
	    $(call flat_run,$${mode},$$corner,$(FLAT_TOP_DIR),$(FLAT_ENGINE_DIR),$(FLAT_OUT)) || failed="$$failed $${mode}_$$corner"; \
	    tail -1 $(FLAT_OUT)/$${mode}_$$corner.time; \
	    grep -E '^(MET|MISSED|FAIL)' $(FLAT_OUT)/$${mode}_$$corner.txt 2>/dev/null \
	      || grep -m3 -E '^Error' $(FLAT_OUT)/$${mode}_$$corner.log || tail -3 $(FLAT_OUT)/$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# BAD INPUTS
# Each case is a copy of the engine's folder with one input spoiled, and each must be refused for the
# reason it plants. Every case runs in func at SS.
FLAT_CASES = $(FLAT_OUT)/cases
FLAT_REFUSED = if $(call flat_run,func,SS,$(FLAT_TOP_DIR),$(FLAT_CASES)/$$case,$(FLAT_CASES)/$$case); then \
	  echo "flat timing passed $$case"; exit 1; fi; \
	grep -q -E "$$reason" $(FLAT_CASES)/$$case/func_SS.log \
	  || { tail -5 $(FLAT_CASES)/$$case/func_SS.log; echo "flat timing failed on $$case for another reason"; exit 1; }; \
	grep -m1 -E "$$reason" $(FLAT_CASES)/$$case/func_SS.log; \
	echo "flat timing refused $$case"

test-flat-timing:
	@rm -rf $(FLAT_CASES)
	@for case in engine_netlist_missing top_spef_as_engine foreign_engine clock_net_only unknown_cell; do \
	  mkdir -p $(FLAT_CASES)/$$case; \
	done
	@ln -s $(abspath $(FLAT_ENGINE_DIR))/final.spef $(FLAT_CASES)/engine_netlist_missing/final.spef
	@ln -s $(abspath $(FLAT_ENGINE_DIR))/final.v $(FLAT_CASES)/top_spef_as_engine/final.v
	@ln -s $(abspath $(FLAT_TOP_DIR))/final.spef $(FLAT_CASES)/top_spef_as_engine/final.spef
	@for case in foreign_engine clock_net_only; do \
	  ln -s $(abspath $(FLAT_ENGINE_DIR))/final.v $(FLAT_CASES)/$$case/final.v; \
	  ln -s $(abspath tests/cases/flat/$$case.spef) $(FLAT_CASES)/$$case/final.spef; \
	done
	@sed -f tests/cases/flat/unknown_cell.sed $(FLAT_ENGINE_DIR)/final.v > $(FLAT_CASES)/unknown_cell/final.v
	@if cmp -s $(FLAT_ENGINE_DIR)/final.v $(FLAT_CASES)/unknown_cell/final.v; then \
	  echo "unknown_cell.sed no longer changes the engine netlist"; exit 1; fi
	@ln -s $(abspath $(FLAT_ENGINE_DIR))/final.spef $(FLAT_CASES)/unknown_cell/final.spef
	@case=engine_netlist_missing; reason='^FAIL: missing input .*/engine_netlist_missing/final.v'; $(FLAT_REFUSED)
	@case=top_spef_as_engine; reason='^FAIL: .* is the SPEF of lzc_top, not of lzc_engine'; $(FLAT_REFUSED)
	@case=foreign_engine; reason='^FAIL: SPEF warnings'; $(FLAT_REFUSED)
	@case=clock_net_only; reason='^FAIL: [0-9]+ unannotated'; $(FLAT_REFUSED)
	@case=unknown_cell; reason='^(FAIL|Error).*NOCELLx2_ASAP7_75t_L'; $(FLAT_REFUSED)

.PHONY: flat-timing test-flat-timing
