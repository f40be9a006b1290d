# shared tie cells
# the flow's tie repair gives every tied pin a cell of its own. at the top that
# was 5,415 tiehi cells, nearly all on the reset pins of flops without a reset,
# and 39,300 um2 or 5% of its cell area. after global placement the tied pins
# of each rail are grouped by location, up to TIE_SHARE_GROUP pins (8 unless set) in
# a group, and each group keeps one tie cell at its centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($::env(TIE_SHARE_BIN) * $dbu)}]
set group_size [expr {[info exists ::env(TIE_SHARE_GROUP)] ? $::env(TIE_SHARE_GROUP) : 8}]

foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set bins [dict create]
  set ties 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr ties
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    foreach load [$net getITerms] {
      if {$load eq $output} continue
      set box [[$load getInst] getBBox]
      set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
      dict lappend bins $key [list [$box xMin] $load $inst]
    }
  }

  set removed {}
  dict for {key loads} $bins {
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
      set group [lrange $loads $first [expr {$first + $group_size - 1}]]
      set keeper [lindex $group 0 2]
      set keeper_net NULL
      foreach iterm [$keeper getITerms] {
        if {[$iterm isOutputSignal]} {
          set keeper_net [$iterm getNet]
        }
      }
      set x 0
      set y 0
      foreach entry $group {
        lassign $entry position load tie
        set box [[$load getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        if {$tie ne $keeper} {
          $load disconnect
          $load connect $keeper_net
          lappend removed [$tie getName]
        }
      }
      $keeper setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    }
  }

  set destroyed 0
  # by name: a handle's text is its address, whose order differs from run to
  # run, and the order of deletion sets the ids of every later cell and net
  foreach name [lsort -unique $removed] {
    set tie [$block findInst $name]
    set output NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
      $output disconnect
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $tie
    incr destroyed
  }
  set kept [expr {$ties - $destroyed}]
  utl::info FLW 960 "$master_name: $ties cells, $kept kept for groups of up to $group_size pins within $::env(TIE_SHARE_BIN) um"
}
