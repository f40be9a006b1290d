# the tree builder puts registers of the distributor's gated write clock that
# lie over 1 mm apart on one leaf buffer, which misses the clock slew limit.
# each leaf whose registers span more than CLOCK_LEAF_SPAN um (half
# the perimeter of their box) is cut in two along its longer side, again and
# again, until every group fits. the group nearest the leaf buffer keeps it;
# every other group gets a copy of the buffer at its centre, driven from the
# leaf buffer's own input, so that the long wire runs ahead of a buffer
# instead of behind it. an antenna diode on the leaf goes with its nearest
# register. CLOCK_LEAF_DRY_RUN = 1 only lists the leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {[info exists ::env(CLOCK_LEAF_SPAN)] ? $::env(CLOCK_LEAF_SPAN) : 1000}]
set dry_run [expr {[info exists ::env(CLOCK_LEAF_DRY_RUN)] && $::env(CLOCK_LEAF_DRY_RUN)}]

proc leaf_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [leaf_centre $sink] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# halves along the longer side at the widest gap between neighbours, until
# every group's half perimeter is within the limit
proc leaf_groups {sinks limit} {
  lassign [leaf_span $sinks] span_x span_y
  if {[llength $sinks] < 2 || $span_x + $span_y <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [leaf_centre $sink] $axis] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $keyed]} {incr i} {
    set gap [expr {[lindex $keyed $i 0] - [lindex $keyed [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set low {}
  set high {}
  foreach pair [lrange $keyed 0 [expr {$cut - 1}]] {
    lappend low [lindex $pair 1]
  }
  foreach pair [lrange $keyed $cut end] {
    lappend high [lindex $pair 1]
  }
  concat [leaf_groups $low $limit] [leaf_groups $high $limit]
}

set split 0
set added 0
# by name, so that the cells and nets added below take the same ids in every
# run, whatever order the tree builder left the nets in
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend names [$net getName]
  }
}
set nets {}
foreach name [lsort $names] {
  lappend nets [$block findNet $name]
}
foreach net $nets {
  set driver NULL
  set registers {}
  set diodes {}
  set other 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$master getName] eq "sg13g2_antennanp"} {
      lappend diodes $iterm
    } elseif {![$inst isBlock] && [$master isSequential]} {
      lappend registers $iterm
    } else {
      incr other
    }
  }
  # leaves only: a buffer of the tree that drives registers and nothing else
  if {$driver eq "NULL" || $other > 0 || [llength $registers] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
    continue
  }
  set input [$buffer findITerm A]
  set feed [$input getNet]
  if {$feed eq "NULL"} {
    continue
  }
  lassign [leaf_span $registers] span_x span_y
  set span [expr {($span_x + $span_y) / double($dbu)}]
  if {$span <= $span_limit} {
    continue
  }
  set groups [leaf_groups $registers [expr {$span_limit * $dbu}]]
  utl::info FLW 950 [format "leaf %s: %d registers over %.0f um, %d groups" \
    [$net getName] [llength $registers] $span [llength $groups]]
  if {$dry_run} {
    continue
  }

  # the group nearest the buffer keeps it
  lassign [leaf_centre $driver] bx by
  set nearest 0
  set best 1e18
  set index 0
  foreach group $groups {
    foreach sink $group {
      lassign [leaf_centre $sink] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    incr index
  }

  # the buffer moves to the centre of the group that keeps it, so that no
  # group's wire starts outside the group
  set cx 0
  set cy 0
  foreach sink [lindex $groups $nearest] {
    lassign [leaf_centre $sink] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set count [llength [lindex $groups $nearest]]
  $buffer setLocation [expr {$cx / $count}] [expr {$cy / $count}]

  set index 0
  set nets_of_groups {}
  foreach group $groups {
    if {$index == $nearest} {
      lappend nets_of_groups $net
      incr index
      continue
    }
    set cx 0
    set cy 0
    foreach sink $group {
      lassign [leaf_centre $sink] x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set name "[$buffer getName]_split_$index"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    if {$copy eq "NULL"} {
      error "cannot create $name"
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm X] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    lappend nets_of_groups $copy_net
    incr added
    incr index
  }

  # each diode follows its nearest register
  foreach diode $diodes {
    lassign [leaf_centre $diode] dx dy
    set best 1e18
    set target $net
    set index 0
    foreach group $groups {
      foreach sink $group {
        lassign [leaf_centre $sink] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $best} {
          set best $distance
          set target [lindex $nets_of_groups $index]
        }
      }
      incr index
    }
    if {$target ne $net} {
      $diode disconnect
      $diode connect $target
    }
  }
  incr split
}
utl::info FLW 951 "$split clock leaves split over $span_limit um, $added leaf buffers added"

# registers that the tree builder hangs on a trunk net, far from its buffer,
# see the slew of the whole trunk wire. each group of them gets a buffer of
# its own beside it, fed from that trunk.
set reach_limit [expr {([info exists ::env(CLOCK_TRUNK_REACH)] ? $::env(CLOCK_TRUNK_REACH) : 150) * $dbu}]
set tapped 0
foreach net $nets {
  set driver NULL
  set far {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [leaf_centre $driver] bx by
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || [$master getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {[$inst isBlock] || ![$master isSequential]} {
      incr other
      continue
    }
    lassign [leaf_centre $iterm] x y
    if {abs($x - $bx) + abs($y - $by) > $reach_limit} {
      lappend far $iterm
    }
  }
  if {$other == 0 || [llength $far] == 0} {
    continue
  }
  set index 0
  foreach group [leaf_groups $far [expr {100 * $dbu}]] {
    set cx 0
    set cy 0
    foreach sink $group {
      lassign [leaf_centre $sink] x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set name "[[$driver getInst] getName]_tap_$index"
    utl::info FLW 952 "$name: [llength $group] registers on trunk [$net getName]"
    if {$dry_run} {
      incr index
      continue
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    $tap setLocation [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block "[$net getName]_tap_$index"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $tap_net
    foreach sink $group {
      $sink disconnect
      $sink connect $tap_net
    }
    incr tapped
    incr index
  }
}
utl::info FLW 953 "$tapped trunk taps added for registers over [expr {$reach_limit / $dbu}] um from their buffer"
if {!$dry_run} {
  global_connect
}
