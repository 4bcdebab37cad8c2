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
