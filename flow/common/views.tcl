set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "vsc_lane"}]
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set results build/$level/results/ihp-sg13g2/$level/$variant
set lane_results build/vsc_lane/results/ihp-sg13g2/vsc_lane/eco
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist

# the kit has no fast SRAM view at -40 C, so the -55 C one stands in for it.
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C] \
  typ [list sg13g2_stdcell_typ_1p20V_25C ${sram}_typ_1p20V_25C]]
lassign [dict get $libraries $corner] cells memory
read_liberty $platform/lib/$cells.lib
read_liberty $sram_dir/lib/$memory.lib
if {$level eq "vsc"} {
  read_liberty $lane_results/vsc_lane_$corner.lib
}

read_db $results/$stage.odb
source $platform/setRC.tcl
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

set ::env(VSC_FLOW) 1
set ::env(VSC_VIEWS) 1
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

write_timing_model $results/${level}_$corner.lib

# the lane's only TopMetal1 shapes are its supply pins, so the abstract drops
# the TopMetal1 obstruction and the top can bridge its trunks in the corridor.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
  if {$level eq "vsc_lane"} {
    set handle [open $results/$level.lef]
    set text [read $handle]
    close $handle
    regsub {\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+} $text "\n" text
    set handle [open $results/$level.lef w]
    puts -nonewline $handle $text
    close $handle
  }
}
