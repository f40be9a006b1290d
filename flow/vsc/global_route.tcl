source $::env(REPO_FLOW)/vsc/fastroute.tcl

# the spine carries every vertical wire of the top between the lane columns.
# the first global route overflowed there at the flat 0.3, so the spine's
# vertical layers keep 90% of their tracks, and the bus band, which holds no
# cells and no supply vias, all of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set band_west [expr {($die_width - $::env(BUS_BAND)) / 2}]
set band_east [expr {($die_width + $::env(BUS_BAND)) / 2}]
set spine_west $::env(LANE_WIDTH)
set spine_east [expr {$die_width - $::env(LANE_WIDTH)}]
foreach layer {Metal2 Metal4} {
  set_global_routing_region_adjustment [list $spine_west 0 $spine_east $die_height] -layer $layer -adjustment 0.1
  set_global_routing_region_adjustment [list $band_west 0 $band_east $die_height] -layer $layer -adjustment 0.0
}

source $::env(REPO_FLOW)/vsc/lane_antennas.tcl
