# RTL lint: Verilator with every warning on, then Yosys elaboration of the top
PDK_ROOT ?= /opt/pdk
KIT_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_BLACKBOX := $(KIT_DIR)/verilog/sky130_fd_sc_hd__blackbox.v
KIT_SLOW_LIB := $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RTL_SOURCES := rtl/rasterizer_pkg.sv $(sort $(filter-out rtl/rasterizer_pkg.sv,$(wildcard rtl/*.sv)))
LINT_DIR := build/lint

.PHONY: lint lint-verilator lint-yosys

lint: lint-verilator lint-yosys

# Declarations of the kit cells that the RTL instantiates, for Verilator
$(LINT_DIR)/kit_cells.v: $(KIT_BLACKBOX)
	mkdir -p $(LINT_DIR)
	awk '/^module sky130_fd_sc_hd__sdlclkp_1 /,/^endmodule/' $< > $@
	grep -q endmodule $@

# The SRAM as a port list only, taken from its Liberty
$(LINT_DIR)/sram_cells.v: $(SRAM_LIB)
	mkdir -p $(LINT_DIR)
	yosys -q -p "read_liberty -lib $<; write_verilog -blackboxes $@"

lint-verilator: $(LINT_DIR)/kit_cells.v $(LINT_DIR)/sram_cells.v
	verilator --lint-only -Wall --top-module rasterizer mk/lint.vlt $(RTL_SOURCES) $^

lint-yosys:
	mkdir -p $(LINT_DIR)
	yosys -q -l $(LINT_DIR)/yosys.log -p "read_liberty -lib $(KIT_SLOW_LIB); read_liberty -lib $(SRAM_LIB); read_slang $(RTL_SOURCES) --top rasterizer; hierarchy -check -top rasterizer"
