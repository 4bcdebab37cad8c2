# After global routing's antenna repair: setup repair again at global-route parasitics
# The flow repairs timing before it repairs antennas, so the diodes and jumpers that follow are never timed
# against. In run route-7 repair reached -0.075 ns at ss, and 3,324 diodes in five antenna rounds then left
# -1.28 ns. This pass repairs setup once more on the final global routing, moves only the cells it changes,
# and routes again only the nets that those moves touched.

proc global_route_repair_report {label} {
    puts [format "Post-antenna repair, %s: WNS %.3f ns, TNS %.2f ns at ss" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

estimate_parasitics -global_routing
global_route_repair_report "before"
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair.rpt
estimate_parasitics -global_routing
global_route_repair_report "after"
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
