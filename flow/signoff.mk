# SIGN-OFF
# make signoff builds both levels from synthesis to GDS and views, runs the sign-off command on the
# engine and on the top, and then the project's own checks on the final databases. make -k signoff
# goes on past a failing check, so every report is written.
SIGNOFF_RUN = $(BUILD)/signoff

signoff-engine: engine-handoff
	signoff run signoff/lzc_engine.toml --out $(SIGNOFF_RUN)/lzc_engine

signoff-top: top-final
	signoff run signoff/lzc_top.toml --out $(SIGNOFF_RUN)/lzc_top

# OWN CHECKS
# Floorplan targets, scan chains and SLVT share on each final database, the scan shift through the top's
# ports with the engines linked in, the four-state reset check on the final netlists, and flat timing.
final-checks: engine-handoff top-final
	CHECK_LEVEL=lzc_engine CHECK_ODB=$(ENGINE)/final.odb CHECK_SETTINGS=flow/lzc_engine/setup.tcl $(CHECK)
	CHECK_LEVEL=lzc_top CHECK_ODB=$(TOP)/final.odb CHECK_SETTINGS=flow/lzc_top/setup.tcl $(CHECK)
	$(MAKE) dft-scan-shift dft-vt-share DFT_ODB=$(ENGINE)/final.odb
	$(MAKE) dft-scan-shift dft-vt-share DFT_ODB=$(TOP)/final.odb DFT_ENGINE_ODB=$(ENGINE)/final.odb
	$(MAKE) dft-reset-x dft-reset-x-netlist test-reset-x-netlist
	$(MAKE) flat-timing

signoff: signoff-engine signoff-top final-checks

.PHONY: signoff signoff-engine signoff-top final-checks
