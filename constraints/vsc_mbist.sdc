create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name fabric_clk -period 12.5 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.375 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
# memory bist runs with scan shift off
set_case_analysis 0 [get_ports scan_en]
# memory bist runs with clock gates and resets under logic control
set_case_analysis 0 [get_ports test_mode]

# memory bist enable
proc bist_enable_source {pin} {
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
      return $driver
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
# the BIST sequencer's enable register drives every lane's bist_en. the case
# is set on that register, found from a lane pin through any repair buffers.
set_case_analysis 1 [bist_enable_source [get_pins u_lane0/bist_en]]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# input stream
set_input_delay {*}$fabric -max 5.6 [get_ports {in_valid in_first in_data*}]
set_input_delay {*}$fabric -min 0.0 [get_ports {in_valid in_first in_data*}]
set_output_delay {*}$fabric -max 5.6 [get_ports in_ready]
set_output_delay {*}$fabric -min 0.0 [get_ports in_ready]

# register port
set_input_delay {*}$fabric -max 6.25 [get_ports reg_* -filter "direction == input"]
set_input_delay {*}$fabric -min 0.0 [get_ports reg_* -filter "direction == input"]
set_output_delay {*}$fabric -max 6.25 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0.0 [get_ports reg_* -filter "direction == output"]

# voxel output
set_input_delay {*}$fabric -max 5.0 [get_ports vox_ready]
set_input_delay {*}$fabric -min 0.0 [get_ports vox_ready]
set_output_delay {*}$fabric -max 5.0 [get_ports vox_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0.0 [get_ports vox_* -filter "direction == output"]

# beam-sum bus
set_input_delay {*}$fabric -max 6.9 [get_ports bsum_in_*]
set_input_delay {*}$fabric -min 0.0 [get_ports bsum_in_*]
set_output_delay {*}$fabric -max 6.9 [get_ports bsum_out_*]
set_output_delay {*}$fabric -min 0.0 [get_ports bsum_out_*]

# scan chains
# chains of either domain end on these ports, which carry data only in shift.
# here they get the lanes' port budget on both clocks.
set_input_delay {*}$core -max 4.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_input_delay {*}$fabric -max 4.0 -add_delay [get_ports scan_in*]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_output_delay {*}$fabric -max 4.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_out*]

# resets
# both resets are asserted asynchronously and released through synchronizers
# inside the block, so only a bound is kept on the reset trees. their input
# delays take the ideal edge, not a register's clock arrival, so that the
# bound covers the reset tree alone.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0.0 [get_ports fabric_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
# the lanes take 6.5 ns of the 10 ns from their core_rst_n pins, with the
# recovery time, in their own constraints, so the top brings the reset to
# those pins within 3.5 ns: from the port through the test bypass, and from
# the releasing synchronizer, whose launch clock is ignored as above. flat
# timing across the levels (VSC_FLAT) reads the lanes' netlists in place of
# their views and holds the whole path to the 10 ns alone.
if {![info exists ::env(VSC_FLAT)]} {
  set lane_resets [get_pins u_lane*/core_rst_n]
  if {[llength $lane_resets] != 4} {
    error "expected the core_rst_n pins of four lanes, found [llength $lane_resets]"
  }
  # the port reaches the lanes' pins only through the test bypass, which
  # test_mode at 0 closes in this mode, so only the releasing synchronizer's
  # path is bounded.
  set_max_delay 3.5 -ignore_clock_latency -to $lane_resets
}

# clock-domain crossings
# every crossing goes through a Gray-coded pointer, a pulse synchronizer or
# a synchronized reset, so each path needs only to arrive within one core_clk
# period, and its hold check is meaningless.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
