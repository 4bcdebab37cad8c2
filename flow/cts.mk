# Clock tree
# Clock gates are copied next to their loads and clk gets a trunk of its own before the tree (clock_tree.tcl), so
# the builder works below the taps and on aclk only. Its own delay buffers are off: the post-tree hook pads the
# early gates and ungated leaves of both clocks up to the latest arrival instead.
export CLOCK_TAPS_PER_HALF = 6
CLOCK_TAP_NETS := $(foreach half,west east,$(foreach index,$(shell seq 0 $$(($(CLOCK_TAPS_PER_HALF) - 1))),clock_tap_$(half)_$(index)))
# Sink clusters of up to 16 gates within 150 um keep each tap's tree to two levels.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 150 \
                  -repair_clock_nets -macro_clustering_size 8 -macro_clustering_max_diameter 300 -no_insertion_delay \
                  -clk_nets "$(CLOCK_TAP_NETS) aclk"
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
# The post-tree hook merges each tap with the builder's first buffer, balances the gates and aclk to clk, reads
# the SDC again with the tree built, then repairs setup and hold at both corners.
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
