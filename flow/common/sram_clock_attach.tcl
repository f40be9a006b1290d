# each SRAM gets a clock buffer of its own beside its clock pins, at the
# depth of the register leaves: it copies the nearest leaf buffer of the tree
# grown from the SRAM's clock net and shares that buffer's input.
if {![info exists ::sram_clock_pins]} {
  set ::sram_clock_pins {}
}
set block [ord::get_db_block]

# pins by macro
set groups [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend groups [list $inst_name $root_name] $pin_name
}

set index 0
dict for {key pin_names} $groups {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $root_name]
  if {$inst eq "NULL" || $root eq "NULL"} {
    utl::error FLW 911 "SRAM $inst_name or its clock net $root_name is gone"
  }

  # leaf buffers of the tree below the root
  set leaf_buffers {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set register_sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match sg13g2_buf_* [[$sink getMaster] getName]]} {
        foreach output [$sink getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        incr register_sinks
      }
    }
    if {$register_sinks > 0} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          lappend leaf_buffers [$iterm getInst]
        }
      }
    }
  }

  # middle of the clock pins
  set pin_x 0
  set pin_y 0
  foreach pin_name $pin_names {
    set box [[$inst findITerm $pin_name] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $pin_names]}]
  set pin_y [expr {$pin_y / [llength $pin_names]}]

  # nearest leaf buffer
  set best ""
  set best_distance 0
  foreach buffer $leaf_buffers {
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 912 "no leaf buffer of $root_name found for $inst_name"
  }
  set parent ""
  foreach iterm [$best getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      set parent [$iterm getNet]
    }
  }

  # the new buffer and its net
  incr index
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  set macro_box [$inst getBBox]
  set clearance [expr {round(($::env(MACRO_KEEPOUT) + 1) * [$block getDbUnitsPerMicron])}]
  if {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set buffer_y [expr {[$macro_box yMax] + $clearance}]
  } else {
    set buffer_y [expr {[$macro_box yMin] - $clearance - [[$best getMaster] getHeight]}]
  }
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    switch [[$iterm getMTerm] getIoType] {
      INPUT {$iterm connect $parent}
      OUTPUT {$iterm connect $net}
    }
  }
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  utl::info FLW 913 "$inst_name: [llength $pin_names] clock pins on [$buffer getName], a copy of [$best getName] on [$parent getName]"
}
