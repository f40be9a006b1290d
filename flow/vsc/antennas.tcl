# antenna repair with 30% of margin on the ratio, since the router's check
# after detailed routing finds more than the global route's, and each round
# of repair there costs a detailed route. diodes only, because jumpers lift
# the long channel nets onto Metal5 beside their gates at the channel's
# mouth, where Metal5 is the fullest layer.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
global_connect
write_guides $::env(RESULTS_DIR)/route.guide
