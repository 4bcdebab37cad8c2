# Clock tree
# Clock gates are copied next to their loads and clk gets a tree of its own before the builder runs
# (clock_tree.tcl), so the builder works on aclk only. Its own delay buffers are off: the post-tree hook pads the
# early branches, gates and ungated leaves of both clocks up to the latest arrival instead.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 150 \
                  -repair_clock_nets -macro_clustering_size 8 -macro_clustering_max_diameter 300 -no_insertion_delay \
                  -clk_nets aclk
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
# The post-tree hook balances the branches, gates and aclk to clk, reads the SDC again with the tree built, then
# repairs setup and hold at both corners.
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
