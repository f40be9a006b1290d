set level $::env(LEVEL)
set odb_file $::env(ODB)
set config_file $::env(CONFIG)
set failures 0

proc result {name value target ok} {
  global failures
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-34s %-28s %-24s %s" $name $value $target $verdict]
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# flow settings, as the config exports them
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $handle

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

puts [format "%-34s %-28s %-24s %s" check value target verdict]

# routing layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
result "routing top layer" $top_layer Metal5 [expr {$top_layer eq "Metal5"}]
set supply_top [expr {$level eq "vsc" ? "TopMetal2" : "TopMetal1"}]
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[lsearch $layer_order [[$shape getTechLayer] getName]] > 4} {
      incr high_wires
    }
  }
}
result "signal wires above Metal5" $high_wires 0 [expr {$high_wires == 0}]

set supply_layers {}
set supply_on_metal3 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set name [[$box getTechLayer] getName]
      if {$name ni $supply_layers} {
        lappend supply_layers $name
      }
      if {$name eq "Metal3"} {
        incr supply_on_metal3
      }
    }
  }
}
set highest none
foreach name $supply_layers {
  if {$highest eq "none" || [lsearch $layer_order $name] > [lsearch $layer_order $highest]} {
    set highest $name
  }
}
result "supply top layer" $highest $supply_top [expr {$highest eq $supply_top}]
result "supply wires on Metal3" $supply_on_metal3 0 [expr {$supply_on_metal3 == 0}]

# standard cells
set cell_area 0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] ne "CORE"} continue
  if {[regexp {_(fill|decap)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cell_count
}
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
result "unplaced instances" $unplaced 0 [expr {$unplaced == 0}]

if {$level eq "vsc_lane"} {
  set sram_area 0
  set north {}
  set south {}
  foreach inst $macros {
    set box [$inst getBBox]
    set sram_area [expr {$sram_area + double([$box getDX]) * [$box getDY]}]
    if {([$box yMin] + [$box yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2} {
      lappend north $inst
    } else {
      lappend south $inst
    }
  }

  # utilization over the core less the SRAM footprints
  set free [expr {double([$core dx]) * [$core dy] - $sram_area}]
  set utilization [expr {100.0 * $cell_area / $free}]
  result "utilization" [format "%.1f%% (%d cells)" $utilization $cell_count] "<= 53%" [expr {$utilization <= 53.0}]

  # macros
  result "SRAM macros" [llength $macros] 4 [expr {[llength $macros] == 4}]
  result "north strip macros" [llength $north] 2 [expr {[llength $north] == 2}]
  foreach inst $north {
    result "orientation [$inst getName]" [$inst getOrient] R0 [expr {[$inst getOrient] eq "R0"}]
  }
  foreach inst $south {
    result "orientation [$inst getName]" [$inst getOrient] MX [expr {[$inst getOrient] eq "MX"}]
  }
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  foreach inst $macros {
    set box [$inst getBBox]
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    result "grid [$inst getName]" "[microns [$box xMin]] [microns [$box yMin]]" "site grid, in core" [expr {$on_grid && $inside}]
  }

  # keep-outs
  set keepout [expr {round([dict get $settings MACRO_KEEPOUT] * $dbu)}]
  set channel_low [$core yMin]
  set channel_high [$core yMax]
  foreach inst $south {
    set channel_low [expr {max($channel_low, [[$inst getBBox] yMax] + $keepout)}]
  }
  foreach inst $north {
    set channel_high [expr {min($channel_high, [[$inst getBBox] yMin] - $keepout)}]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $channel_low || [$box yMax] > $channel_high} {
      incr intruders
    }
  }
  result "cells in strips or keep-outs" $intruders 0 [expr {$intruders == 0}]
  set margin [expr {2 * $dbu}]
  foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
    set covered 0
    foreach inst $macros {
      set box [$inst getBBox]
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[[$shape getTechLayer] getName] ne $layer_name} continue
        if {[$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] &&
            [$shape yMin] <= [$box yMin] + $margin && [$shape yMax] >= [$box yMax] - $margin} {
          incr covered
          break
        }
      }
    }
    result "$layer_name blocked over macros" "$covered of [llength $macros]" "all" [expr {$covered == [llength $macros]}]
  }

  # pins on the spine-facing edge within the channel
  set bad_side 0
  set bad_layer 0
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] != [$die xMax] || [$box yMin] < $channel_low || [$box yMax] > $channel_high} {
          incr bad_side
        }
        if {[[$box getTechLayer] getName] ni {Metal3 Metal5}} {
          incr bad_layer
        }
      }
    }
  }
  result "pins off the east channel edge" "$bad_side of $pins" 0 [expr {$bad_side == 0}]
  result "pins off Metal3 and Metal5" "$bad_layer of $pins" 0 [expr {$bad_layer == 0}]
}

if {$level eq "vsc"} {
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "vsc_lane"} {
      lappend lanes $inst
    }
  }
  set lane_width [expr {round([dict get $settings LANE_WIDTH] * $dbu)}]
  set lane_height [expr {round([dict get $settings LANE_HEIGHT] * $dbu)}]
  set channel [expr {round([dict get $settings LANE_CHANNEL] * $dbu)}]
  set band [expr {round([dict get $settings BUS_BAND] * $dbu)}]
  set spine_west [expr {[$die xMin] + $lane_width}]
  set spine_east [expr {[$die xMax] - $lane_width}]
  set band_west [expr {($spine_west + $spine_east - $band) / 2}]
  set band_east [expr {($spine_west + $spine_east + $band) / 2}]

  # outline
  set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
  result "die aspect" [format %.3f $aspect] "<= 1.25" [expr {$aspect <= 1.25}]
  result "channel height" [microns $channel] "<= 40" [expr {$channel <= 40 * $dbu}]

  # utilization over the spine less the bus band
  set free [expr {double($spine_east - $spine_west - $band) * [$die dy]}]
  set utilization [expr {100.0 * $cell_area / $free}]
  result "utilization" [format "%.1f%% (%d cells)" $utilization $cell_count] "<= 50%" [expr {$utilization <= 50.0}]

  # lanes
  result "lanes" [llength $lanes] 4 [expr {[llength $lanes] == 4}]
  foreach inst $lanes {
    set box [$inst getBBox]
    set west [expr {[$box xMin] == [$die xMin]}]
    set east [expr {[$box xMax] == [$die xMax]}]
    set row [expr {[$box yMin] == [$die yMin] || [$box yMin] == [$die yMin] + $lane_height + $channel}]
    set orient [expr {$west ? "R0" : "MY"}]
    result "lane [$inst getName]" "[$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]" "$orient, in a column" \
      [expr {($west || $east) && $row && [$inst getOrient] eq $orient}]
  }

  # keep-outs: cells only in the spine beside the band
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $spine_west || [$box xMax] > $spine_east || ([$box xMax] > $band_west && [$box xMin] < $band_east)} {
      incr intruders
    }
  }
  result "cells outside the logic strips" $intruders 0 [expr {$intruders == 0}]

  # supply metal in the band and the channels
  set band_vias 0
  set channel_metal 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[$box xMax] > $band_west && [$box xMin] < $band_east} {
            incr band_vias
          }
          continue
        }
        if {[[$box getTechLayer] getName] ni {Metal3 Metal5}} continue
        if {[$box yMax] > $lane_height && [$box yMin] < $lane_height + $channel &&
            ([$box xMin] < $spine_west || [$box xMax] > $spine_east)} {
          incr channel_metal
        }
      }
    }
  }
  result "supply vias in the bus band" $band_vias 0 [expr {$band_vias == 0}]
  result "supply Metal3/5 in the channels" $channel_metal 0 [expr {$channel_metal == 0}]

  # pins by group
  set spans [dict create \
    in_ [list west $lane_height [expr {$lane_height + $channel}]] \
    reg_ [list west $lane_height [expr {$lane_height + $channel}]] \
    vox_ [list east $lane_height [expr {$lane_height + $channel}]] \
    bsum_in_ [list south $band_west $band_east] \
    bsum_out_ [list north $band_west $band_east] \
    west_scan [list south $spine_west $band_west] \
    other [list south $spine_west $spine_east]]
  set misplaced [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set group other
    foreach prefix {in_ reg_ vox_ bsum_in_ bsum_out_} {
      if {[string match ${prefix}* [$bterm getName]]} {
        set group $prefix
      }
    }
    if {[regexp {^scan_(in|out)\[[0-5]\]$} [$bterm getName]]} {
      set group west_scan
    }
    lassign [dict get $spans $group] edge low high
    dict incr misplaced $group 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        switch $edge {
          west {set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $low && [$box yMax] <= $high}]}
          east {set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $low && [$box yMax] <= $high}]}
          south {set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $low && [$box xMax] <= $high}]}
          north {set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $low && [$box xMax] <= $high}]}
        }
        # only the beam-sum bus may use the band
        if {$group ni {bsum_in_ bsum_out_} && [$box xMax] > $band_west && [$box xMin] < $band_east} {
          set ok 0
        }
        if {!$ok} {
          dict incr misplaced $group
        }
      }
    }
  }
  dict for {group count} $misplaced {
    set edge [lindex [dict get $spans $group] 0]
    result "pins ${group}* off the $edge span" $count 0 [expr {$count == 0}]
  }
}

# scan chains, traced from each scan input through the scan data pins
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return none
}

# next scan cell or scan output behind a net, through any buffers
proc follow {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list cell $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {_(buf|dlygate)} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return {none {}}
}

set chained 0
set chains 0
set expected [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]] - [dict get $settings SCAN_FIRST_PORT]}]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match scan_in* [$bterm getName]]} continue
  set length 0
  set domains {}
  set last none
  set net [$bterm getNet]
  set end none
  while {$length <= $scan_flops} {
    lassign [follow $net] kind found
    if {$kind eq "port"} {
      set end $found
    }
    if {$kind ne "cell"} break
    set inst [$found getInst]
    incr length
    set root [clock_root $inst]
    if {$root ni $domains} {
      lappend domains $root
    }
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
  }
  if {$length == 0} continue
  incr chains
  incr chained $length
  result "chain [$bterm getName] length" $length "<= 2000" [expr {$length <= 2000}]
  result "chain [$bterm getName] output" $end "scan_out*" [string match scan_out* $end]
  result "chain [$bterm getName] clocks" [join $domains ,] "one domain" [expr {[llength $domains] == 1}]
  set ends_on_sync [regexp {_sync[./]stage1[\\$]} $last]
  result "chain [$bterm getName] last flop" [lindex [split $last .] end] "no synchronizer stage 1" [expr {!$ends_on_sync}]
}
result "scan chains" $chains $expected [expr {$chains == $expected}]
result "scan flops in chains" "$chained of $scan_flops" "all" [expr {$chained == $scan_flops && $scan_flops > 0}]

# supplies and legality
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
result "supply pins without a net" $unconnected 0 [expr {$unconnected == 0}]

foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set grid_ok [expr {![catch {check_power_grid -net [$net getName]} message]}]
  result "grid of [$net getName]" [expr {$grid_ok ? "connected" : "broken"}] "connected" $grid_ok
}

set placement_ok [expr {![catch {check_placement} message]}]
result "legal placement" [expr {$placement_ok ? "legal" : "illegal"}] "legal" $placement_ok

puts "[expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
