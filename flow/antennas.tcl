# After global routing: antenna repair with a margin, then the check that the detailed router starts from
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
