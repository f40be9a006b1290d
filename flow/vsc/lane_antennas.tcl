# the lane's abstract carries no antenna values, so the router cannot see the
# gates behind a lane input or the lane's drivers behind a top net. a diode
# goes beside every lane input pin, and beside every top gate that a lane drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# a database that an ECO gives back to the route stage has them already
if {[$block findInst lane_antenna_1] ne "NULL"} {
  utl::info FLW 920 "antenna diodes at the lane boundary already placed"
  return
}

proc add_diode {block master net x y} {
  set index [incr ::lane_diode_count]
  set diode [odb::dbInst_create $block $master "lane_antenna_$index"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::lane_diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vsc_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set io [[$iterm getMTerm] getIoType]
    if {$io eq "INPUT"} {
      set box [$iterm getBBox]
      add_diode $block $diode_master $net [$box xMin] [$box yMin]
    } elseif {$io eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        set sink_inst [$sink getInst]
        if {[$sink_inst isBlock] || [[$sink getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set box [$sink_inst getBBox]
        add_diode $block $diode_master $net [$box xMin] [$box yMin]
      }
    }
  }
}
utl::info FLW 920 "placed $::lane_diode_count antenna diodes at the lane boundary"

global_connect
detailed_placement
check_placement -verbose
