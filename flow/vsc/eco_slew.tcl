# the top's third ECO round (ECO_PRE_REPAIR_TCL): a long net whose driver's
# slew, on sign-off's extraction, is over ECO_SLEW_FRACTION (0.9) of the
# limit, or whose driver is over its capacitance limit there, gets a buffer
# beside its driver that drives all the net's loads. the
# repair's own buffering sees no wire on the nets it makes in an ECO session
# (EST-0027): on run 15's second round it put its repeater where the driver
# still drove most of the wire, and its estimate stayed at the limit.
set fraction [expr {[info exists ::env(ECO_SLEW_FRACTION)] ? $::env(ECO_SLEW_FRACTION) : 0.9}]
set buffer_cell sg13g2_buf_8
# nets whose pins span less than this (um, half perimeter) are not looked at
set min_span 150.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit [sta::max_slew_check_limit]
if {![string is double -strict $limit] || $limit <= 0} {
  utl::error FLW 971 "no slew limit to judge against ($limit)"
}
utl::info FLW 972 [format "slew limit %.4f ns, drivers over %.3f ns are buffered" $limit [expr {$fraction * $limit}]]

# drivers over their capacitance limit, from the report that sign-off reads
set listing [file join $::env(OBJECTS_DIR) eco_capacitance.rpt]
report_check_types -max_capacitance -violators -no_line_splits -digits 6 > $listing
set handle [open $listing]
set over_capacitance {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \(VIOLATED\)} $line -> cap_pin cap_limit cap_value cap_slack]} {
    # the report gives the timer's names, and the database escapes brackets
    dict set over_capacitance [string map {"[" "\\[" "]" "\\]"} $cap_pin] $cap_value
  } elseif {[string match *VIOLATED* $line]} {
    utl::error FLW 979 "capacitance report line not understood: $line"
  }
}
close $handle
utl::info FLW 980 "[dict size $over_capacitance] drivers over their capacitance limit"
set capacitance_found 0

set targets {}
set looked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads {}
  set xmin 1e18; set ymin 1e18; set xmax -1e18; set ymax -1e18
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      lappend drivers $it
    } elseif {[$it isInputSignal]} {
      lappend loads $it
    } else {
      continue
    }
    set box [$it getBBox]
    set xmin [expr {min($xmin, [$box xMin])}]
    set ymin [expr {min($ymin, [$box yMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    set ymax [expr {max($ymax, [$box yMax])}]
  }
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    continue
  }
  set driver [lindex $drivers 0]
  set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  if {[dict exists $over_capacitance $name]} {
    lappend targets [list $net $driver $loads [get_property [get_pins $name] slew_max]]
    utl::info FLW 981 "$name: capacitance [dict get $over_capacitance $name], over its limit"
    incr capacitance_found
    continue
  }
  if {($xmax - $xmin + $ymax - $ymin) / double($dbu) < $min_span} {
    continue
  }
  incr looked
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 973 "no timing pin for $name"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    utl::error FLW 974 "no slew for $name ($slew)"
  }
  if {$slew > $fraction * $limit} {
    lappend targets [list $net $driver $loads $slew]
  }
}
utl::info FLW 975 "$looked long nets looked at, [llength $targets] over the fraction or the capacitance limit"
if {$capacitance_found != [dict size $over_capacitance]} {
  utl::error FLW 982 "found $capacitance_found of the [dict size $over_capacitance] drivers over their capacitance limit: [dict keys $over_capacitance]"
}

set count 0
foreach target $targets {
  lassign $target net driver loads slew
  set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  # one name at a time: a list of names quotes their escapes once more
  set load_pins {}
  foreach it $loads {
    set load_name "[[$it getInst] getName]/[[$it getMTerm] getName]"
    set load_pin [get_pins -quiet $load_name]
    if {$load_pin eq ""} {
      utl::error FLW 978 "no timing pin for $load_name"
    }
    lappend load_pins $load_pin
  }
  incr count
  insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name slew_buffer_$count -net_name slew_net_$count
  utl::info FLW 976 [format "%s: slew %.3f ns, a %s beside it for %d loads, now %.3f ns" \
    $name $slew $buffer_cell [llength $loads] [get_property [get_pins $name] slew_max]]
}
utl::info FLW 977 "$count buffers at drivers for slew or capacitance"
