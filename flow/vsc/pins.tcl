set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# spine, bus band and channels
set lane_width $::env(LANE_WIDTH)
set lane_height $::env(LANE_HEIGHT)
set spine_west $lane_width
set spine_east [expr {$die_width - $lane_width}]
set band_west [expr {($spine_west + $spine_east - $::env(BUS_BAND)) / 2}]
set band_east [expr {($spine_west + $spine_east + $::env(BUS_BAND)) / 2}]
set channel_south $lane_height
set channel_north [expr {$lane_height + $::env(LANE_CHANNEL)}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# pins go in order from the low end of a span, one to each track and layer in
# turn, and the group is centred in the span. Pins on two layers share a track
# position, which place_pin refuses, so the shapes are drawn directly, at the
# layers' minimum width of 0.2 um, since on neighbouring tracks a wider pin
# leaves less than the minimum spacing.
proc place_group {names edge layers low high pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set length [expr {round(1.0 * $dbu)}]
  set half_width [expr {round(0.10 * $dbu)}]
  set slots [expr {([llength $names] + [llength $layers] - 1) / [llength $layers]}]
  set start [expr {$low + ($high - $low - ($slots - 1) * $pitch) / 2}]
  set start [expr {round($start / $pitch) * $pitch}]
  if {$start < $low} {
    utl::error FLW 912 "[llength $names] pins do not fit between $low and $high"
  }
  set index 0
  foreach name $names {
    set position [expr {round(($start + ($index / [llength $layers]) * $pitch) * $dbu)}]
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    switch $edge {
      west {set box [list [$die xMin] [expr {$position - $half_width}] [expr {[$die xMin] + $length}] [expr {$position + $half_width}]]}
      east {set box [list [expr {[$die xMax] - $length}] [expr {$position - $half_width}] [$die xMax] [expr {$position + $half_width}]]}
      south {set box [list [expr {$position - $half_width}] [$die yMin] [expr {$position + $half_width}] [expr {[$die yMin] + $length}]]}
      north {set box [list [expr {$position - $half_width}] [expr {[$die yMax] - $length}] [expr {$position + $half_width}] [$die yMax]]}
    }
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus FIRM
    incr index
  }
}

# west channel: register port and input stream
place_group [concat [ports reg_*] [ports in_*]] west {Metal3 Metal5} $channel_south $channel_north 0.42

# east channel: voxel output
place_group [ports vox_*] east {Metal3 Metal5} $channel_south $channel_north 0.42

# beam-sum bus in the band
place_group [ports bsum_in_*] south {Metal2 Metal4} $band_west $band_east 0.48
place_group [ports bsum_out_*] north {Metal2 Metal4} $band_west $band_east 0.48

# clocks, resets and test west of the band, scan east of it
place_group {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode} south {Metal2 Metal4} \
  $spine_west $band_west 4.8
place_group [concat [ports scan_in*] [ports scan_out*]] south {Metal2 Metal4} $band_east $spine_east 1.92
