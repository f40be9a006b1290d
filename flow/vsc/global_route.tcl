source $::env(REPO_FLOW)/vsc/fastroute.tcl

# with the tree's non-default rules, the maze stage of the antenna repair's
# reroute stopped on a clock net (GRT-0183), so clock nets use the default rule
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

source $::env(REPO_FLOW)/vsc/lane_antennas.tcl
