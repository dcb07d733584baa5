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

.PHONY: dft-checks dft-scan-shift dft-reset-x dft-reset-x-netlist dft-vt-share test-dft test-scan-shift test-reset-x \
	test-reset-x-netlist test-vt-share

dft-checks: dft-scan-shift dft-reset-x dft-vt-share

dft-scan-shift:
	$(DFT_SCAN) $(DFT_ODB) $(DFT_OUT)/scan_$(DFT_LEVEL) $(DFT_ENGINE_ODB)

dft-vt-share:
	VT_ODB=$(DFT_ODB) VT_ENGINE_ODB=$(DFT_ENGINE_ODB) $(DFT_VT)

# FOUR-STATE RESET CHECK
# Icarus rejects variable selects into packed arrays of more than one dimension, so the RTL is compiled
# from a copy that Yosys elaborates into single vectors. The netlist variant takes the top's netlist and
# the engine's, with the kit's cell models read from the platform.
RESET_X_NETLIST ?= $(TOP)/final.v
RESET_X_ENGINE_NETLIST ?= $(ENGINE)/final.v
RESET_X_TIME_LIMIT = 3600
RESET_X_COMPILE = iverilog -g2012 -s reset_x_tb
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

# Elaborate RTL files $(2) in folder $(1) and compile them with the testbench.
define reset_x_rtl
	@mkdir -p $(1)
	@echo "== reset_x elaborate in $(1)"
	@RTL_FILES="$(2)" COMPARE_BYTES=$(COMPARE_BYTES) ELAB_OUT=$(1)/lzc_top.v \
	  $(YOSYS) -c scripts/reset_x_elaborate.tcl > $(1)/elaborate.log 2>&1 || { tail -20 $(1)/elaborate.log; exit 1; }
	@echo "== reset_x compile in $(1)"
	@$(RESET_X_COMPILE) -o $(1)/reset_x.vvp $(1)/lzc_top.v sim/macros/*.sv sim/reset_x_tb.sv > $(1)/compile.log 2>&1 \
	  || { tail -20 $(1)/compile.log; exit 1; }
endef

# Compile top netlist $(2) in folder $(1) with the engine netlist, the macro models and the cell models.
# The kit ships ifnone paths that Icarus declines, and its specify blocks are not simulated anyway.
define reset_x_netlist
	@mkdir -p $(1)
	@test -f $(2) || { echo "reset_x: no top netlist $(2)"; exit 1; }
	@test -f $(RESET_X_ENGINE_NETLIST) || { echo "reset_x: no engine netlist $(RESET_X_ENGINE_NETLIST)"; exit 1; }
	@tclsh scripts/reset_x_vt_cells.tcl $(1)/vt_cells.v $(CELL_MODELS)
	@echo "== reset_x compile in $(1)"
	@$(RESET_X_COMPILE) -o $(1)/reset_x.vvp $(2) $(RESET_X_ENGINE_NETLIST) sim/macros/*.sv $(CELL_MODELS) \
	  $(1)/vt_cells.v sim/reset_x_tb.sv > $(1)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone with an edge-sensitive path' $(1)/compile.log | tail -20; exit 1; }
endef

# Run the compiled testbench in folder $(1). A crash or the time limit leaves no PASS line.
define reset_x_run
	@echo "== reset_x simulate in $(1)"
	@timeout $(RESET_X_TIME_LIMIT) vvp -n $(1)/reset_x.vvp > $(1)/run.log 2>&1; echo "reset_x: vvp exit $$?" >> $(1)/run.log
endef

# A bad input in folder $(1), made by case $(2), must end in FAIL with an unknown test_bist_fail.
define reset_x_refused
	@if grep -q '^reset_x: PASS' $(1)/run.log; then echo "reset_x passed $(2)"; exit 1; fi
	@grep -q '^reset_x: FAIL' $(1)/run.log || { tail -5 $(1)/run.log; echo "reset_x did not finish on $(2)"; exit 1; }
	@grep -m3 '^FAIL:.*bist_fail x' $(1)/run.log || { tail -5 $(1)/run.log; \
	  echo "reset_x failed on $(2) without an unknown test_bist_fail"; exit 1; }
	@echo "reset_x refused $(2)"
endef

dft-reset-x:
	$(call reset_x_rtl,$(DFT_OUT)/reset_x,$(TOP_RTL))
	$(call reset_x_run,$(DFT_OUT)/reset_x)
	@grep -m20 '^FAIL\|^reset_x:' $(DFT_OUT)/reset_x/run.log
	@grep -q '^reset_x: vvp exit 0$$' $(DFT_OUT)/reset_x/run.log && grep -q '^reset_x: PASS' $(DFT_OUT)/reset_x/run.log

dft-reset-x-netlist:
	$(call reset_x_netlist,$(DFT_OUT)/reset_x_netlist,$(RESET_X_NETLIST))
	$(call reset_x_run,$(DFT_OUT)/reset_x_netlist)
	@grep -m20 '^FAIL\|^reset_x:' $(DFT_OUT)/reset_x_netlist/run.log
	@grep -q '^reset_x: vvp exit 0$$' $(DFT_OUT)/reset_x_netlist/run.log && grep -q '^reset_x: PASS' $(DFT_OUT)/reset_x_netlist/run.log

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
	$(call reset_x_rtl,$(DFT_OUT)/reset_x_case,$(filter-out $(BIST_CONTROLLER),$(TOP_RTL)) $(DFT_OUT)/reset_x_case/lzc_bist_controller.sv)
	$(call reset_x_run,$(DFT_OUT)/reset_x_case)
	$(call reset_x_refused,$(DFT_OUT)/reset_x_case,bist_fail_no_reset.sed)

# The top netlist is compiled from a copy in which the flag's reset gate no longer sees the reset.
test-reset-x-netlist:
	@mkdir -p $(DFT_OUT)/reset_x_netlist_case
	tclsh tests/cases/dft/bist_fail_reset_tied.tcl $(RESET_X_NETLIST) $(DFT_OUT)/reset_x_netlist_case/lzc_top.v
	@if cmp -s $(RESET_X_NETLIST) $(DFT_OUT)/reset_x_netlist_case/lzc_top.v; then \
	  echo "bist_fail_reset_tied.tcl no longer changes the top netlist"; exit 1; fi
	$(call reset_x_netlist,$(DFT_OUT)/reset_x_netlist_case,$(DFT_OUT)/reset_x_netlist_case/lzc_top.v)
	$(call reset_x_run,$(DFT_OUT)/reset_x_netlist_case)
	$(call reset_x_refused,$(DFT_OUT)/reset_x_netlist_case,bist_fail_reset_tied.tcl)

test-vt-share:
	@mkdir -p $(DFT_OUT)
	@if VT_CASE=tests/cases/dft/slvt_heavy.tcl VT_ODB=$(DFT_ODB) $(DFT_VT) > $(DFT_OUT)/vt_share_case.log 2>&1; then \
	  echo "vt_share passed slvt_heavy.tcl"; exit 1; fi
	@grep '^FAIL' $(DFT_OUT)/vt_share_case.log
	@echo "vt_share refused slvt_heavy.tcl"
