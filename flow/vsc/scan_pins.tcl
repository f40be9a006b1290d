source $::env(REPO_FLOW)/vsc/pin_groups.tcl
set middle [expr {($band_west + $band_east) / 2 * $dbu}]

# the flop beyond a scan port's buffer: the first load of an input, the driver
# of an output
proc end_flop {buffer direction} {
  set pin [expr {$direction eq "in" ? "X" : "A"}]
  foreach iterm [[[$buffer findITerm $pin] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getId] == [$buffer getId]} {
      continue
    }
    if {$direction eq "in" || [$iterm isOutputSignal]} {
      return $inst
    }
  }
  utl::error FLW 915 "no flop beyond [$buffer getName]"
}

proc port_buffer {name} {
  set iterms [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]
  if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    utl::error FLW 914 "$name has no port buffer"
  }
  return [[lindex $iterms 0] getInst]
}

# the top's own chains go to the side of the flop at each end
set west [chains 0 5]
set east [chains 6 11]
for {set chain $::env(SCAN_FIRST_PORT)} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  foreach direction {in out} {
    set name "scan_${direction}\[$chain\]"
    set buffer [port_buffer $name]
    set x [lindex [[end_flop $buffer $direction] getLocation] 0]
    if {$x < $middle} {
      lappend west $name
    } else {
      lappend east $name
    }
  }
}

foreach name [concat $west $east] {
  foreach bpin [[$block findBTerm $name] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
place_group $west south {Metal2 Metal4} $spine_west $split 1.92
place_group $east south {Metal2 Metal4} $band_east $spine_east 1.92

# port buffers beside their pins
for {set chain $::env(SCAN_FIRST_PORT)} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  foreach direction {in out} {
    set name "scan_${direction}\[$chain\]"
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set buffer [port_buffer $name]
    $buffer setLocation [$box xMin] [expr {round(10 * $dbu)}]
  }
}
puts "scan pins west of the band: [llength $west], east: [llength $east]"
