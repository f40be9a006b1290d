# antenna diodes at the hardened blocks' boundaries, placed before detailed
# placement so that every later stage sees them.
#
# the kit's antenna rules count the metal that joins a gate before a driver's
# or a diode's diffusion joins it, summed up the layers. the router sees
# neither the gates nor the wires inside the SRAM macros (the wire inside a
# macro's input takes up to 41% of the limit) nor the gates behind the lane's
# own inputs, whose drivers are outside the lane, so a new route moves such
# faults from net to net. a diode therefore goes
#   - beside every input pin of each SRAM macro, in the first row in front of
#     the pin's keep-out band,
#   - beside every gate that an SRAM output drives, and
#   - beside every gate that a lane input port drives (the clock port aside,
#     whose net the clock tree takes over).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 930 "antenna cell sg13g2_antennanp not found"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set core [$block getCoreArea]

if {[$block findInst sram_antenna_1] ne "NULL"} {
  utl::info FLW 931 "antenna diodes at the SRAM and port boundaries already placed"
  return
}

proc add_diode {block master prefix net x y} {
  set index [incr ::lane_diodes($prefix)]
  set diode [odb::dbInst_create $block $master "${prefix}_$index"]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# a diode for each standard-cell input on the net, beside its cell
proc add_sink_diodes {block master prefix net} {
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock] || [[$sink getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[[$inst getMaster] getName] eq [$master getName]} {
      continue
    }
    set box [$inst getBBox]
    add_diode $block $master $prefix $net [$box xMin] [$box yMin]
  }
}

array set ::lane_diodes {sram_antenna 0 sink_antenna 0 input_antenna 0}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set io [[$iterm getMTerm] getIoType]
    if {$io eq "INPUT"} {
      # the pins face the channel: the south edge of an unmirrored macro
      # and the north edge of a mirrored one
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$inst getOrient] eq "R0"} {
        set y [expr {[$pin yMin] - $keepout - $row_height}]
      } else {
        set y [expr {[$pin yMax] + $keepout}]
      }
      add_diode $block $diode_master sram_antenna $net $x $y
    } elseif {$io eq "OUTPUT"} {
      add_sink_diodes $block $diode_master sink_antenna $net
    }
  }
}

set clock_ports {core_clk}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  add_sink_diodes $block $diode_master input_antenna $net
}

utl::info FLW 932 "antenna diodes placed: $::lane_diodes(sram_antenna) at SRAM inputs, $::lane_diodes(sink_antenna) at gates that SRAM outputs drive, $::lane_diodes(input_antenna) at gates that lane inputs drive"
if {$::lane_diodes(sram_antenna) == 0} {
  utl::error FLW 933 "no SRAM input was found for an antenna diode"
}

source $::env(REPO_FLOW)/common/supplies.tcl
