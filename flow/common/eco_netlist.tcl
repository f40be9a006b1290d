proc eco_cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# cells by name, and each net as the sorted pins it joins with their cells
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [eco_cell_state $inst]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins [list $name [[$iterm getMTerm] getName] [dict get $cells $name]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  dict create cells $cells nets $nets
}

proc eco_count {before after} {
  set old [dict get $before cells]
  set new [dict get $after cells]
  set inserted [dict create]
  set resized 0
  set moved 0
  set removed 0
  dict for {name state} $new {
    if {![dict exists $old $name]} {
      dict incr inserted [lindex $state 0]
    } elseif {[lindex [dict get $old $name] 0] ne [lindex $state 0]} {
      incr resized
    } elseif {[dict get $old $name] ne $state} {
      incr moved
    }
  }
  dict for {name state} $old {
    if {![dict exists $new $name]} {
      incr removed
    }
  }
  set total 0
  dict for {master count} $inserted {
    utl::info FLW 923 "inserted $count $master"
    incr total $count
  }
  utl::info FLW 924 "ECO cells: $total inserted, $resized resized, $removed removed, $moved moved without resizing"
}

proc eco_report {when} {
  puts "== $when"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# repair_design buffers a macro output only over the Liberty limit itself,
# not over the flow's CAP_MARGIN, so every macro output over that margin at
# the slow corner gets a buffer of its own beside the pin.
proc eco_buffer_macro_outputs {limit margin buffer} {
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set scene [sta::find_scene slow]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set masters {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[$cell isBlock]} {
        lappend masters [$cell getName]
      }
    }
  }
  set count 0
  foreach master $masters {
    set cells [get_cells -hierarchical * -filter "ref_name == $master"]
    foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
      set net [get_nets -of_objects $pin]
      if {$net eq "" || [$net capacitance $scene max] <= $threshold} {
        continue
      }
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      utl::info FLW 925 "[get_full_name $pin]: [format %.1f [expr {[$net capacitance $scene max] * 1e15}]] fF, buffered"
      insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
        -buffer_name macro_output_buffer -net_name macro_output
      incr count
    }
  }
  utl::info FLW 926 "$count macro outputs buffered at the pin"
}
