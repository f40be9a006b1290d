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

set split [expr {($spine_west + $band_west) / 2}]

# pins go in order from the low end of a span, one to each track and layer in
# turn, spread evenly over the span's free tracks and 1 um clear of its ends,
# so that the router can leave every pin on its own track and the lanes'
# obstructions at the channel edges keep their spacing. Pins on two layers share a track
# position, which place_pin refuses, so the shapes are drawn directly, at the
# layers' minimum width of 0.2 um, since on neighbouring tracks a wider pin
# leaves less than the minimum spacing.
# supply shapes within 2 um of an edge that can touch a pin, vias and wires
# on the pins' layers, as {low high} spans along it. a pin under a strap's via
# stack shorts to it, and the router does not see that.
proc supply_spans {edge layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(2.0 * $dbu)}]
  set clearance [expr {round(0.5 * $dbu)}]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] ni $layers} {
          continue
        }
        switch $edge {
          south {set near [expr {[$box yMin] < [$die yMin] + $reach}]}
          north {set near [expr {[$box yMax] > [$die yMax] - $reach}]}
          west {set near [expr {[$box xMin] < [$die xMin] + $reach}]}
          east {set near [expr {[$box xMax] > [$die xMax] - $reach}]}
        }
        if {!$near} {
          continue
        }
        if {$edge in {south north}} {
          lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  return $spans
}

proc place_group {names edge layers low high pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set length [expr {round(1.0 * $dbu)}]
  set half_width [expr {round(0.10 * $dbu)}]
  set spans [supply_spans $edge $layers]

  # free slots along the span, clear of the supply shapes
  set free {}
  set first [expr {int(ceil(($low + 1.0) / $pitch))}]
  set last [expr {int(floor(($high - 1.0) / $pitch))}]
  for {set slot $first} {$slot <= $last} {incr slot} {
    set position [expr {round($slot * $pitch * $dbu)}]
    set clear 1
    foreach span $spans {
      if {$position + $half_width > [lindex $span 0] && $position - $half_width < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  set slots [expr {([llength $names] + [llength $layers] - 1) / [llength $layers]}]
  if {$slots > [llength $free]} {
    utl::error FLW 912 "[llength $names] pins do not fit between $low and $high"
  }
  set index 0
  foreach name $names {
    set slot [expr {int(($index / [llength $layers] + 0.5) * [llength $free] / $slots)}]
    set position [lindex $free $slot]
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

proc chains {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
