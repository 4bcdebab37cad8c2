# Rasterizer block on sky130hd, synthesis settings (included by config.mk)

# Synthesis
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 1
export ABC_AREA              = 1
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12000
# Enable flops would become sedfxtp after scan, whose setup is about 1.2 ns at the slow corner, so enables
# are mapped to a mux in front of a plain flop.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Units with slack to spare at the slow corner are mapped for area by flow/synth_area.tcl, with Brent-Kung carry
# chains, no kept prefix levels and ABC's area mapping. The entries are instance paths below the top, and every
# other unit keeps the delay mapping above.
export SYNTH_SCRIPT = $(FLOW_DIR)/synth_area.tcl
AREA_ADDER_UNITS = u_edge_setup.u_ax u_edge_setup.u_ax.u_tree u_edge_setup.u_ay u_edge_setup.u_ay.u_tree \
                   u_lane_crossbar.g_merge*.u_cover_adder u_lane_crossbar.g_merge*.u_cover_tree \
                   u_resolve.g_coverage* u_resolve.g_offset* u_resolve.g_upper_column* \
                   u_resolve.u_column0_adder u_resolve.u_column1_adder u_resolve.u_backdrop_adder \
                   u_resolve.u_low_pair_adder u_resolve.u_high_pair_adder \
                   u_backdrop_table.u_adder u_axi_registers u_core_status
# A full adder cell takes about 1.2 ns at the slow corner, so the crossing trees, with 1.5 ns of slack as
# placed, stay on gates.
AREA_GATE_UNITS  = u_edge_setup.u_x_crossings.u_tree u_edge_setup.u_y_crossings.u_tree
export SYNTH_AREA_INSTANCES       = $(AREA_ADDER_UNITS) $(AREA_GATE_UNITS)
export SYNTH_FULL_ADDER_INSTANCES = $(AREA_ADDER_UNITS)
export SYNTH_AREA_ADDER_MAP       = $(PLATFORM_DIR)/cells_adders_hd.v
export SYNTH_AREA_ABC_SCRIPT      = $(FLOW_DIR)/abc_area_units.script
