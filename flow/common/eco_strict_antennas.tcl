# ECO hook: a diode beside each cell whose gate the strict antenna check
# (scripts/antenna_strict.sh) found over the limit, on each of the cell's
# input nets. ECO_ANTENNA_POINTS names the check's points file: a line for
# each gate, the cell of the layout that holds it and its location in um.
# a gate in a hardened block (a point in another cell of the layout) is
# reported and left: the block's own antenna round answers for it.
#
# a gate inside an SRAM macro takes no diode beside it. its input pin is the
# one on the macro's pin edge nearest the gate in x, and a buffer goes in
# front of that pin, in the first row past its keep-out band, to drive the
# pin alone: the buffer's output diffusion then joins the pin's short net on
# Metal1, and the net's long route, with its diode, ends at the buffer's
# input, a gate that a later round can protect beside its cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set keepout [expr {[info exists ::env(MACRO_KEEPOUT)] ? round($::env(MACRO_KEEPOUT) * $dbu) : 0}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_count 0
if {![file exists $::env(ECO_ANTENNA_POINTS)]} {
  utl::error FLW 940 "no antenna points file $::env(ECO_ANTENNA_POINTS)"
}
set handle [open $::env(ECO_ANTENNA_POINTS)]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set count 0
set done_nets {}
set done_pins {}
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
    # the input pin on the macro's pin edge nearest the gate in x
    set macro_box [$found getBBox]
    set edge [expr {[$found getOrient] eq "R0" ? [$macro_box yMin] : [$macro_box yMax]}]
    set pin_iterm NULL
    set best 0
    foreach iterm [$found getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin yMin] != $edge && [$pin yMax] != $edge} {
        continue
      }
      set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $px)}]
      if {$pin_iterm eq "NULL" || $distance < $best} {
        set pin_iterm $iterm
        set best $distance
      }
    }
    if {$pin_iterm eq "NULL" || $best > 2 * $dbu} {
      utl::warn FLW 944 "gate at ($x, $y) inside macro [$found getName] has no input pin within 2 um in x; left as it is"
      continue
    }
    # two gates of one pin are two points
    set pin_name "[$found getName]/[[$pin_iterm getMTerm] getName]"
    if {[lsearch -exact $done_pins $pin_name] >= 0} {
      continue
    }
    lappend done_pins $pin_name
    set net [$pin_iterm getNet]
    set index [incr buffer_count]
    set name "strict_buffer_$index"
    while {[$block findInst $name] ne "NULL"} {
      set name "strict_buffer_[incr index]"
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set pin_net [odb::dbNet_create $block "${name}_net"]
    set pin [$pin_iterm getBBox]
    set bx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$found getOrient] eq "R0"} {
      set by [expr {[$pin yMin] - $keepout - $row_height}]
    } else {
      set by [expr {[$pin yMax] + $keepout}]
    }
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $pin_iterm disconnect
    $pin_iterm connect $pin_net
    [$buffer findITerm X] connect $pin_net
    utl::info FLW 947 "$name drives [$found getName]/[[$pin_iterm getMTerm] getName] alone, from net [$net getName], for the gate at ($x, $y)"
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
utl::info FLW 946 "[llength $done_nets] antenna diodes beside the gates of the strict check, $buffer_count buffers at macro pins"
global_connect
