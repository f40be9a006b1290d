create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.50 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: clock gates open and resets follow the pin
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# window writes
set_input_delay {*}$outside -max 4.0 [get_ports win_*]
set_input_delay {*}$outside -min 0.0 [get_ports win_*]

# configuration snapshot
set_input_delay {*}$outside -max 4.0 [get_ports cfg_*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_*]

# control handshakes
set_input_delay {*}$outside -max 4.0 [get_ports ctl_* -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports ctl_* -filter "direction == input"]
set_output_delay {*}$outside -max 4.0 [get_ports ctl_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports ctl_* -filter "direction == output"]

# voxels and credits
set_input_delay {*}$outside -max 4.0 [get_ports lvox_credit]
set_input_delay {*}$outside -min 0.0 [get_ports lvox_credit]
set_output_delay {*}$outside -max 4.0 [get_ports lvox_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports lvox_* -filter "direction == output"]

# memory bist
set_input_delay {*}$outside -max 4.0 [get_ports bist_* -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports bist_* -filter "direction == input"]
set_output_delay {*}$outside -max 4.0 [get_ports bist_fail]
set_output_delay {*}$outside -min 0.0 [get_ports bist_fail]

# scan chains at the tester's 20 MHz
set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# the top releases core_rst_n from its own synchronizer, and assertion is
# asynchronous, so the lane keeps only a bound on the reset tree. the 10 ns
# from the ideal clock edge through the reset trees (Integration notes,
# Ports) is shared between the levels: the top brings core_rst_n to this pin
# within 3.5 ns, its input delay here, and the lane's tree takes the other
# 6.5 ns with its flops' recovery time. the timing views carry no check on
# this pin: the top bounds its own part of the tree up to the pin, and a
# check in the view would take the lane's part, less its clock latency, out
# of the top's 3.5 ns.
if {![info exists ::env(VSC_VIEWS)]} {
  set_input_delay -clock core_clk 3.5 [get_ports core_rst_n]
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
} else {
  set_false_path -from [get_ports core_rst_n]
}
