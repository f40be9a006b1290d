# antenna protection at the SRAM macros' inputs, placed before detailed
# placement so that every later stage sees it.
#
# the kit's antenna rules count the metal that joins a gate before a driver's
# or a diode's diffusion joins it, summed up the layers. the router sees
# neither the gates nor the wires inside the SRAM macros (the wire inside a
# macro's input takes up to 41% of the limit), so a new route moves such
# faults from net to net, and a gate inside a macro cannot be mended after
# routing. each input pin of each SRAM macro therefore gets, in the first row
# in front of the pin's keep-out band,
#   - its tie cell, where a tie cell alone drives the pin: the tie's output
#     diffusion (0.39 um2 in sg13g2_tiehi, 0.30 um2 in sg13g2_tielo, both
#     over the deck's 0.16 um2) joins the net on Metal1 as a diode's does,
#   - an sg13g2_antennanp otherwise.
# a standard-cell gate over the limit after routing is mended by the ECO's
# antenna round (flow/common/eco_strict_antennas.tcl).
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
  utl::info FLW 931 "antenna diodes at the SRAM inputs already placed"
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

# the tie cell that alone drives an SRAM input, or NULL
proc lone_tie {net} {
  set tie NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$tie ne "NULL" || ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return NULL
    }
    set tie $inst
  }
  if {[llength [$net getBTerms]] > 0} {
    return NULL
  }
  return $tie
}

array set ::lane_diodes {sram_antenna 0}
set moved_ties 0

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
      set tie [lone_tie $net]
      if {$tie ne "NULL"} {
        set x [expr {max([$core xMin], min($x, [$core xMax] - [[$tie getMaster] getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [[$tie getMaster] getHeight]))}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr moved_ties
      } else {
        add_diode $block $diode_master sram_antenna $net $x $y
      }
    }
  }
}

utl::info FLW 932 "SRAM inputs: $::lane_diodes(sram_antenna) antenna diodes placed, $moved_ties tie cells moved in front of their pins"
if {$::lane_diodes(sram_antenna) == 0 || $moved_ties == 0} {
  utl::error FLW 933 "expected SRAM inputs both with a diode and with a tie cell alone: $::lane_diodes(sram_antenna) diodes, $moved_ties ties"
}

source $::env(REPO_FLOW)/common/supplies.tcl
