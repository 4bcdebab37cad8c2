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

# The clk trunk's global routes by layer. The -clock range of global_route_setup.tcl held for the trunk in a
# global routing of its own, but route-13's east spine run ended up with 1,041 um of met1 after this stage's
# repairs, so every run is printed here.
foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clock_(root|spine_|middle_)} [$net getName]]} {
        continue
    }
    set lengths {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / 1000}]
    }
    puts "clk trunk guides [$net getName]: $lengths"
}
