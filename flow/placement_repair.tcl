# Setup repair at placement, ahead of legalization, then supplies for the new cells
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
