source $::env(REPO_FLOW)/common/sram_clock_attach.tcl

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(VSC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(CLOCK_BALANCE)]} {
  source $::env(REPO_FLOW)/vsc/balance_clocks.tcl
}

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
