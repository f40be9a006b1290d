set corner $::env(CORNER)
set mode $::env(MODE)
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_corners [dict create slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C]

# libraries of this corner only, so that no view takes another corner's delays.
# the cells come from the flow's platform, as in the flow and in sign-off: the
# kit's own copy is a later revision whose clock buffers differ.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib

# netlists
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vsc
set lanes {}
foreach cell [get_cells u_lane*] {
  lappend lanes [get_full_name $cell]
}
if {[llength $lanes] != 4} {
  error "expected four lanes under vsc, found [llength $lanes]"
}

# parasitics
# the lanes' file is read once for each copy. names in both files are flat,
# with slashes inside them, and the reader escapes those against the file's
# own divider, so the session's divider stays as it is.
set unannotated 0
if {$::env(PARASITICS) eq "spef"} {
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  set ::clock_tree_built 1

  # a driver without parasitics counts only where its net has a load
  set listing [file join $::env(TMPDIR) flat_timing_[pid].txt]
  report_parasitic_annotation -report_unannotated > $listing
  set handle [open $listing]
  set names [lrange [split [string trim [read $handle]] "\n"] 1 end]
  close $handle
  file delete $listing
  foreach name $names {
    set name [string trim $name]
    if {[string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      if {[incr unannotated] <= 20} {
        puts "no parasitics, and no such pin: $name"
      }
      continue
    }
    if {$net eq "" || $net eq "NULL"} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0 && [incr unannotated] <= 20} {
      puts "no parasitics: $name"
    }
  }
}

# constraints
# the flow leaves scan_en and test_mode free when VSC_FLOW is set, and the
# sign-off modes hold them, so the variable must not leak in here.
unset -nocomplain ::env(VSC_FLOW)

# the SDC counts port budgets from the mean clock arrival at the registers.
# sign-off of the top sees the lanes as macros and takes the mean over the
# top's own registers, so the clock is kept out of the lanes while the SDC is
# read. the lanes' registers arrive about 0.25 ns earlier at the slow corner
# and would otherwise move every port's reference.
set lane_clock_pins {}
foreach lane $lanes {
  set pins [get_pins -quiet -of_objects [get_nets $lane/core_clk] -filter "direction == input"]
  set pins [lmap pin $pins { if {[get_property $pin is_hierarchical]} continue; set pin }]
  if {[llength $pins] == 0} {
    error "no clock input found inside $lane"
  }
  lappend lane_clock_pins {*}$pins
}
set_disable_timing $lane_clock_pins
# the top's constraints share the reset bound out to the lanes' pins where
# the lanes are hardened blocks; here both levels are one netlist, and the
# whole bound from the reset ports applies.
set ::env(VSC_FLAT) 1
read_sdc constraints/vsc_$mode.sdc
unset ::env(VSC_FLAT)
unset_disable_timing $lane_clock_pins
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "port reference: [string map {, { }} $key]"
  }
}

# scan inputs outside shift
# scan_in reaches only the scan inputs (SCD) of the chains' first flops. the
# cell's SCD checks carry no condition on SCE, so the timer keeps them when
# case analysis holds scan_en at 0, although the flop then takes D. each such
# endpoint is cut from scan_in only where the constants show its SCE at 0, so
# shift, with scan_en at 1, keeps every scan path.
set scan_cut {}
set scan_timed {}
foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] ne "SCD"} continue
  set enable [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == SCE"]
  if {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "0"} {
    lappend scan_cut $pin
  } else {
    lappend scan_timed $pin
  }
}
if {[llength $scan_cut] > 0} {
  set_false_path -from [get_ports scan_in*] -to $scan_cut
}
puts "scan inputs: [llength $scan_cut] cut with SCE at 0, [llength $scan_timed] timed"
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_operating_conditions -analysis_type on_chip_variation

# summary
proc figure {value} {
  if {$value eq "" || abs($value) > 1e20} {
    error "no timed path"
  }
  return [format %.3f $value]
}
set setup_wns [figure [worst_slack -max]]
set setup_tns [figure [total_negative_slack -max]]
set hold_wns [figure [worst_slack -min]]
set hold_tns [figure [total_negative_slack -min]]

# endpoints inside the lanes, for the comparison with the lane's own run
set lane_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_lane* [get_full_name $pin]]} {
    lappend lane_ends $pin
  }
}
set lane_hold ""
foreach path [find_timing_paths -path_delay min -to $lane_ends -group_path_count 1] {
  set slack [get_property $path slack]
  if {$lane_hold eq "" || $slack < $lane_hold} {
    set lane_hold $slack
  }
}
set lane_hold [figure $lane_hold]

report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -fields {slew cap} -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay min -fields {slew cap} -digits 3
report_check_types -max_slew -max_capacitance -violators

puts "RESULT $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $lane_hold $unannotated [llength $lane_ends] [llength $scan_cut] [llength $scan_timed]"
