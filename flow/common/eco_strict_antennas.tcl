# ECO hook: a diode beside each cell whose gate the strict antenna check
# (scripts/antenna_strict.sh) found over the limit, on each of the cell's
# input nets. ECO_ANTENNA_POINTS names the check's points file: a line for
# each gate, the cell of the layout that holds it and its location in um.
# a gate inside a macro or a hardened block (a point in another cell of the
# layout) is reported and left, since the diodes at the block's pins are
# already there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {![file exists $::env(ECO_ANTENNA_POINTS)]} {
  utl::error FLW 940 "no antenna points file $::env(ECO_ANTENNA_POINTS)"
}
set handle [open $::env(ECO_ANTENNA_POINTS)]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set count 0
set done_nets {}
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    utl::error FLW 941 "antenna point line not understood: $line"
  }
  lassign $line cell x y
  if {$cell ne [$block getName]} {
    utl::warn FLW 942 "gate at ($x, $y) of cell $cell lies inside a hardened block; left as it is"
    continue
  }
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found NULL
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
      set found $inst
      break
    }
  }
  if {$found eq "NULL"} {
    utl::error FLW 943 "no cell at the antenna point ($x, $y)"
  }
  if {[[$found getMaster] isBlock]} {
    utl::warn FLW 944 "gate at ($x, $y) lies inside macro [$found getName]; left as it is"
    continue
  }
  foreach iterm [$found getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[lsearch -exact $done_nets [$net getName]] >= 0} {
      continue
    }
    lappend done_nets [$net getName]
    set name "strict_antenna_[incr count]"
    while {[$block findInst $name] ne "NULL"} {
      set name "strict_antenna_[incr count]"
    }
    set diode [odb::dbInst_create $block $diode_master $name]
    set box [$found getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    utl::info FLW 945 "$name beside [$found getName] on net [$net getName]"
  }
}
utl::info FLW 946 "[llength $done_nets] antenna diodes beside the gates of the strict check"
global_connect
