# a second antenna repair after the flow's, with 30% of margin on the ratio.
# in run 8 the flow's repair at global route left 60 violations by its own
# count, and the router's check after detailed routing found 107, which took
# five rounds of repair and rerouting (2.5 hours of the route stage).
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
global_connect
write_guides $::env(RESULTS_DIR)/route.guide
