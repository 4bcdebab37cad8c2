`verilator_config

// Scan ports are stitched in the netlist, and AXI bits outside the map are ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/rasterizer.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/axi_registers.sv" -match "*'s_axi_awaddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/axi_registers.sv" -match "*'s_axi_araddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/axi_registers.sv" -match "*'s_axi_wdata'[31:2]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/axi_registers.sv" -match "*'s_axi_wstrb'[3:1]*"

// Kit cell and macro declarations
lint_off -file "*/lint/kit_cells.v"
lint_off -file "*/lint/sram_cells.v"
