# repair on the global route's parasitics
# the flow's own repair reroutes incrementally, which ran for over half an hour
# single-threaded on the top without an end. the repaired placement is routed
# again from scratch instead, which takes about two minutes here.
# the repair stops on EST-0104 (inconsistent parasitics state) after the
# flow's incremental antenna reroute, unless placement parasitics come first
estimate_parasitics -placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_1.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# a net that timing repair unbuffers has no route, so its wire is unseen
# until the placement is routed again. slew and capacitance are repaired once
# more on the new route.
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

source $::env(REPO_FLOW)/vsc/antennas.tcl
