# Netlist checks: four-state simulation after reset, the reset-domain rule and the scan shift
CHECK_NETLIST ?= build/flow/results/sky130hd/rasterizer/base/1_2_yosys.v

.PHONY: xcheck reset-domains scan-sim

xcheck:
	scripts/xcheck_sim.sh $(CHECK_NETLIST)

reset-domains:
	scripts/check_reset_domains.tcl $(CHECK_NETLIST)

# The chain lengths come from the stitching, beside the database
SCAN_DESIGN ?= build/flow/results/sky130hd/rasterizer/base/3_place.odb

scan-sim:
	scripts/scan_shift_sim.sh $(SCAN_DESIGN)
