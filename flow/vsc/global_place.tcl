source $::env(REPO_FLOW)/vsc/regions.tcl
source $::env(REPO_FLOW)/vsc/channel_pins.tcl
source $::env(REPO_FLOW)/common/scan_stitch.tcl
source $::env(REPO_FLOW)/vsc/scan_pins.tcl
source $::env(REPO_FLOW)/common/ties.tcl
