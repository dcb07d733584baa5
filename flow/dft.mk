# NETLIST AND RESET CHECKS
# DFT_ODB is the level's database, with scan_chains.map beside it. At the top, DFT_ENGINE_ODB links
# the engine's netlist and database in, so the engines' chains are shifted through the top's ports:
#   make dft-checks DFT_ODB=build/lzc_top/final.odb DFT_ENGINE_ODB=build/lzc_engine/final.odb
DFT_ODB ?= $(ENGINE)/place.odb
DFT_ENGINE_ODB ?=
DFT_OUT ?= $(BUILD)/dft
DFT_LEVEL = $(notdir $(patsubst %/,%,$(dir $(DFT_ODB))))
DFT_SCAN = NUM_THREADS=$(NUM_THREADS) scripts/scan_shift
DFT_VT = $(OPENROAD) scripts/vt_share.tcl
BIST_CONTROLLER = $(filter %/lzc_bist_controller.sv,$(TOP_RTL))

.PHONY: dft-checks dft-scan-shift dft-reset-x dft-vt-share test-dft test-scan-shift test-reset-x test-vt-share

dft-checks: dft-scan-shift dft-reset-x dft-vt-share

dft-scan-shift:
	$(DFT_SCAN) $(DFT_ODB) $(DFT_OUT)/scan_$(DFT_LEVEL) $(DFT_ENGINE_ODB)

dft-vt-share:
	VT_ODB=$(DFT_ODB) VT_ENGINE_ODB=$(DFT_ENGINE_ODB) $(DFT_VT)

# The top's RTL with the macro models, in four states.
dft-reset-x:
	@mkdir -p $(DFT_OUT)/reset_x
	iverilog -g2012 -o $(DFT_OUT)/reset_x/reset_x.vvp -s reset_x_tb $(TOP_RTL) sim/macros/*.sv sim/reset_x_tb.sv \
	  > $(DFT_OUT)/reset_x/compile.log 2>&1 || { grep -v 'sorry: constant selects' $(DFT_OUT)/reset_x/compile.log | tail -20; exit 1; }
	vvp -n $(DFT_OUT)/reset_x/reset_x.vvp | tee $(DFT_OUT)/reset_x/run.log
	@grep -q '^reset_x: PASS' $(DFT_OUT)/reset_x/run.log

# BAD INPUTS
# Each check must refuse its bad input, and for the reason that the case plants.
test-dft: test-scan-shift test-reset-x test-vt-share

test-scan-shift:
	@for case in chain_cut map_swap; do \
	  work=$(DFT_OUT)/scan_$(DFT_LEVEL)_$$case; \
	  if SCAN_CASE=tests/cases/dft/$$case.tcl $(DFT_SCAN) $(DFT_ODB) $$work $(DFT_ENGINE_ODB) > $$work.log 2>&1; then \
	    echo "scan_shift passed $$case.tcl"; exit 1; fi; \
	  grep -q '^FAIL: test_si' $$work/shift.log || { tail -5 $$work.log; echo "scan_shift failed on $$case.tcl without a failing chain"; exit 1; }; \
	  grep '^FAIL: test_si' $$work/shift.log; \
	  echo "scan_shift refused $$case.tcl"; \
	done

# The BIST controller is compiled from a copy with one reset removed.
test-reset-x:
	@mkdir -p $(DFT_OUT)/reset_x_case
	sed -f tests/cases/dft/bist_fail_no_reset.sed $(BIST_CONTROLLER) > $(DFT_OUT)/reset_x_case/lzc_bist_controller.sv
	@if cmp -s $(BIST_CONTROLLER) $(DFT_OUT)/reset_x_case/lzc_bist_controller.sv; then \
	  echo "bist_fail_no_reset.sed no longer changes the BIST controller"; exit 1; fi
	iverilog -g2012 -o $(DFT_OUT)/reset_x_case/reset_x.vvp -s reset_x_tb $(filter-out $(BIST_CONTROLLER),$(TOP_RTL)) \
	  $(DFT_OUT)/reset_x_case/lzc_bist_controller.sv sim/macros/*.sv sim/reset_x_tb.sv > $(DFT_OUT)/reset_x_case/compile.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(DFT_OUT)/reset_x_case/compile.log | tail -20; exit 1; }
	@if vvp -n $(DFT_OUT)/reset_x_case/reset_x.vvp > $(DFT_OUT)/reset_x_case/run.log 2>&1; then \
	  echo "reset_x passed bist_fail_no_reset.sed"; exit 1; fi
	@grep -m3 '^FAIL:.*bist_fail x' $(DFT_OUT)/reset_x_case/run.log || { tail -5 $(DFT_OUT)/reset_x_case/run.log; \
	  echo "reset_x failed on bist_fail_no_reset.sed without an unknown test_bist_fail"; exit 1; }
	@echo "reset_x refused bist_fail_no_reset.sed"

test-vt-share:
	@mkdir -p $(DFT_OUT)
	@if VT_CASE=tests/cases/dft/slvt_heavy.tcl VT_ODB=$(DFT_ODB) $(DFT_VT) > $(DFT_OUT)/vt_share_case.log 2>&1; then \
	  echo "vt_share passed slvt_heavy.tcl"; exit 1; fi
	@grep '^FAIL' $(DFT_OUT)/vt_share_case.log
	@echo "vt_share refused slvt_heavy.tcl"
