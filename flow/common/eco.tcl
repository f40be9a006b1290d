source $::env(SCRIPTS_DIR)/load.tcl
source $::env(REPO_FLOW)/common/eco_parasitics.tcl
source $::env(REPO_FLOW)/common/eco_netlist.tcl
set eco_start [clock seconds]

# routed database of the variant beside this one that ECO_FROM names (base)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "base"}]
set routed [file join [file dirname $::env(RESULTS_DIR)] $eco_from 6_final.odb]
log_cmd read_db {*}[hier_options] $routed
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# constraints as after the tree
set ::clock_tree_built 1
source $::env(VSC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# a new net is judged on an estimate, and a buf_1 that the lane's ECO put on
# an SRAM fanout net reached 312 fF against its 300 fF limit at sign-off, so
# new buffers are at least buf_2 (600 fF)
if {[info exists ::env(ECO_DONT_USE)]} {
  set_dont_use $::env(ECO_DONT_USE)
}

# ECO_ANTENNA_ONLY = 1 makes a round of the ECO_PRE_REPAIR_TCL edits alone,
# with no parasitics, repair or timing report: the antenna round after the
# strict antenna check, whose diodes sign-off then times.
set antenna_only [expr {[info exists ::env(ECO_ANTENNA_ONLY)] && $::env(ECO_ANTENNA_ONLY)}]

# parasitics
# sign-off's own extraction is read when the sign-off run of this database
# has left it, because it carries the corner scaling that sign-off judges by.
# without it the flow's rules are extracted here, unscaled, for both corners.
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {$antenna_only} {
  set corners {}
}
set from_signoff 1
dict for {corner name} $corners {
  if {![file exists $::env(ECO_PARASITICS)/$name.spef]} {
    set from_signoff 0
  }
}
file mkdir $::env(OBJECTS_DIR)
if {$antenna_only} {
  utl::info FLW 920 "ECO of antenna diodes alone: no parasitics, no repair"
} elseif {$from_signoff} {
  dict for {corner name} $corners {
    eco_hierarchical_spef $::env(ECO_PARASITICS)/$name.spef $::env(OBJECTS_DIR)/eco_$corner.spef
    log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$corner.spef
  }
} else {
  # extraction leaves wires that the detailed router refuses (DRT-1010), so
  # it runs in a session of its own
  set ::env(ECO_ROUTED) $routed
  set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/eco_extracted.spef
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    $::env(REPO_FLOW)/common/eco_extract.tcl >@ stdout 2>@ stderr
  dict for {corner name} $corners {
    log_cmd read_spef -corner $corner $::env(ECO_SPEF)
  }
}
if {!$antenna_only} {
  utl::info FLW 920 "ECO parasitics from [expr {$from_signoff ? "sign-off in $::env(ECO_PARASITICS)" : "extraction with $::env(RCX_RULES)"}]"
  # starting point
  eco_report "before the ECO"
}

# incremental session
# the top's global route needs the flow's routing layers and adjustments, or
# the rerouted nets end over capacity (GRT-0232)
if {[info exists ::env(ECO_ROUTE_TCL)]} {
  source $::env(ECO_ROUTE_TCL)
}
log_cmd remove_fillers
set before [eco_snapshot $block]

# the global router takes every routed wire as a blockage when its session
# starts, so the nets that the ECO will change lose their wires first. a
# listing pass of the same repair (ECO_PREVIEW) names them.
set preview [expr {[info exists ::env(ECO_PREVIEW)] && $::env(ECO_PREVIEW)}]
if {!$preview && [info exists ::env(ECO_CHANGED_NETS)] && [file exists $::env(ECO_CHANGED_NETS)]} {
  set handle [open $::env(ECO_CHANGED_NETS)]
  set cleared 0
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  close $handle
  utl::info FLW 928 "$cleared nets of the listing pass lose their wires before the global route starts"
}
log_cmd global_route -start_incremental

# edits of the level's own before the repair, one script or several. a net
# that they keep out of the repair is free again after it, so that the
# antenna repair may still put a diode on it.
set kept_before {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_before [$net getName]
  }
}
if {[info exists ::env(ECO_PRE_REPAIR_TCL)]} {
  foreach script $::env(ECO_PRE_REPAIR_TCL) {
    source $script
  }
}

# electrical, then setup, then hold
# ECO_MACRO_OUTPUT_CAP is the macros' Liberty limit on their outputs (64 fF
# for the SRAM)
if {!$antenna_only && [info exists ::env(ECO_MACRO_OUTPUT_CAP)]} {
  eco_buffer_macro_outputs $::env(ECO_MACRO_OUTPUT_CAP) $::env(CAP_MARGIN) sg13g2_buf_4
}
# ECO_REPAIR_DESIGN = 0 leaves the electrical repair out. at the top, with the
# flow's 20% margins on sign-off's extraction, it buffered channel nets where
# no row is, and legalization moved a buffer 1.2 mm, while sign-off passed
# every electrical check of that database.
if {!$antenna_only} {
  if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
    repair_design_helper
  }
  repair_timing_helper -setup
  repair_timing_helper -hold
  # edits of the level's own after the repair
  if {[info exists ::env(ECO_POST_REPAIR_TCL)]} {
    foreach script $::env(ECO_POST_REPAIR_TCL) {
      source $script
    }
  }
  eco_report "after repair, changed nets estimated"
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [lsearch -exact $kept_before [$net getName]] < 0} {
    $net setDoNotTouch 0
  }
}

# half-perimeter of a net's pins, in um
proc eco_net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($units)}]
}

# legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before cells $name]
      && [dict get $before cells $name] eq [eco_cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# the cells that legalization may move: new and resized ones. a macro (FIRM)
# or a fixed cell stays, and the growth of its nets is counted at the cells
# that moved.
set moved {}
set lengths {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
        lappend nets [$net getName]
        dict set lengths [$net getName] [eco_net_length $net]
      }
    }
    dict set moved [$inst getName] $nets
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# a cell whose nets legalization lengthened far beyond what the repair
# planned is not routed. the sum over the cell's nets lets a delay cell that
# the repair put in a channel without rows move along its own path to the
# channel's mouth.
set longest 0
set longest_name none
dict for {name nets} $moved {
  set growth 0.0
  foreach net_name $nets {
    set growth [expr {$growth + [eco_net_length [$block findNet $net_name]] - [dict get $lengths $net_name]}]
  }
  if {$growth > $longest} {
    set longest $growth
    set longest_name $name
  }
}
utl::info FLW 927 [format "largest growth of a moved cell's nets at legalization %.1f um (%s)" $longest $longest_name]
if {$longest > 200} {
  error "legalization lengthened the nets of $longest_name by $longest um"
}
check_placement -verbose

# wires of every net whose pins changed or moved
set after [eco_snapshot $block]
eco_count $before $after
set touched 0
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $before nets $name] && [dict get $before nets $name] eq [dict get $after nets $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $name
  incr touched
}
utl::info FLW 921 "$touched nets are routed again"

if {$preview} {
  set handle [open $::env(ECO_CHANGED_NETS) w]
  puts $handle [join $changed "\n"]
  close $handle
  exit
}
log_cmd global_route -end_incremental -verbose {*}[expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}] \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route, with antenna repair as in the flow
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
log_cmd detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "the ECO leaves unrouted nets"
}

# finishing
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 922 "ECO took [expr {([clock seconds] - $eco_start) / 60}] minutes"
