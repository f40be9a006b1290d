set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel_south [expr {round($::env(LANE_HEIGHT) * $dbu)}]
set channel_north [expr {round(($::env(LANE_HEIGHT) + $::env(LANE_CHANNEL)) * $dbu)}]

# the cells behind a port's buffer, which global placement leaves beside the
# pin it was first given
proc destinations {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      lappend cells $buffer
      continue
    }
    set through [expr {[$iterm isInputSignal] ? "X" : "A"}]
    foreach far [[[$buffer findITerm $through] getNet] getITerms] {
      if {[[$far getInst] getId] != [$buffer getId]} {
        lappend cells [$far getInst]
      }
    }
  }
  return $cells
}

# the channel pins are reordered by where their nets turn in the spine after
# global placement. a net that leaves the channel northward nearer the edge
# takes a more northern track, and one that leaves southward a more southern
# one, so that few nets cross in the channel.
foreach edge {west east} {
  set slots {}
  set ports {}
  foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set box [lindex $boxes 0]
    set on_edge [expr {$edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {!$on_edge || [$box yMin] < $channel_south || [$box yMax] > $channel_north} {
      continue
    }

    if {[$bterm getNet] eq "NULL"} {
      utl::error FLW 916 "channel port [$bterm getName] has no net"
    }
    set count 0
    set x_sum 0.0
    set y_sum 0.0
    foreach cell [destinations [$bterm getNet]] {
      lassign [$cell getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 913 "channel port [$bterm getName] reaches no cell"
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    set reach [expr {$edge eq "west" ? $x - [$die xMin] : [$die xMax] - $x}]
    if {$y >= ($channel_south + $channel_north) / 2} {
      set key [expr {-1e12 + $reach}]
    } else {
      set key [expr {1e12 - $reach}]
    }

    set buffer NULL
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $iterms 0] getInst]
    }
    lappend ports [list $key $bterm $buffer]
    lappend slots [list [expr {-([$box yMin] + [$box yMax])}] [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [expr {$buffer eq "NULL" ? {} : [$buffer getLocation]}]]
  }

  # slots north to south, Metal3 ahead of Metal5 on each track (lsort is stable)
  set slots [lsort -index 1 $slots]
  set slots [lsort -integer -index 0 $slots]
  set ports [lsort -real -index 0 $ports]

  # each port buffer takes the place of the one that served its new slot
  foreach slot $slots port $ports {
    lassign $port key bterm buffer
    lassign $slot position layer x_min y_min x_max y_max location
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
    $pin setPlacementStatus FIRM
    if {$buffer ne "NULL" && $location ne {}} {
      $buffer setLocation {*}$location
    }
  }
  puts "$edge channel: [llength $ports] pins ordered by destination"

  # a channel port's buffer drives a long wire in either direction: an
  # output's crosses the channel (a sg13g2_buf_2 reached 636.8 fF against
  # 600 fF at sign-off), and an input's runs from the channel's mouth to the
  # input side fenced north (a sg13g2_buf_1 reached 311.1 fF against 300 fF).
  # every such buffer starts as sg13g2_buf_4 (1,200 fF). it is not held with
  # dont_touch, because the repair must still buffer the net on its far side.
  set sized 0
  foreach port $ports {
    lassign $port key bterm buffer
    if {$buffer eq "NULL"} {
      continue
    }
    if {[[$buffer getMaster] getName] ne "sg13g2_buf_4"} {
      $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    }
    incr sized
  }
  puts "$edge channel: $sized port buffers sized to sg13g2_buf_4"
}
