# Netlist checks: four-state simulation after reset, and the reset-domain rule
CHECK_NETLIST ?= build/flow/results/sky130hd/rasterizer/base/1_2_yosys.v

.PHONY: xcheck reset-domains

xcheck:
	scripts/xcheck_sim.sh $(CHECK_NETLIST)

reset-domains:
	scripts/check_reset_domains.tcl $(CHECK_NETLIST)
