source $::env(REPO_FLOW)/vsc/fastroute.tcl
source $::env(REPO_FLOW)/vsc/lane_antennas.tcl
