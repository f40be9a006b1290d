# sign-off writes its parasitics from a flattened copy of the layout, with |
# as divider and the tree builder's names (clkbuf_0_u_bank_map/address_clk)
# unescaped. this database escapes a slash that belongs to a leaf name, so
# the copy made below takes / as divider and escapes every slash that
# follows the path of the kept modules.
proc eco_module_paths {} {
  set paths [dict create]
  set pending [list [list "" [[ord::get_db_block] getTopModule]]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] prefix module
    set pending [lrange $pending 1 end]
    foreach child [$module getChildren] {
      set path "$prefix[$child getName]"
      dict set paths [string map {\\ ""} $path] 1
      lappend pending [list "$path/" [$child getMaster]]
    }
  }
  return $paths
}

proc eco_hierarchical_spef {source target} {
  set paths [eco_module_paths]
  set input [open $source r]
  set output [open $target w]
  fconfigure $input -buffersize 1000000
  fconfigure $output -buffersize 1000000
  set section header
  while {[gets $input line] >= 0} {
    if {$section eq "header"} {
      if {[string match "*DIVIDER*" $line]} {
        set line "*DIVIDER /"
      } elseif {[string match "*NAME_MAP*" $line]} {
        set section names
      }
    } elseif {[string match "\\**" $line] && [llength [split $line " "]] == 2} {
      lassign [split $line " "] index name
      set parts [split $name /]
      set module ""
      set depth 0
      foreach part [lrange $parts 0 end-1] {
        regsub -all {\\(.)} $part {\1} plain
        set candidate [expr {$depth == 0 ? $plain : "$module/$plain"}]
        if {![dict exists $paths $candidate]} {
          break
        }
        set module $candidate
        incr depth
      }
      set path [join [lrange $parts 0 [expr {$depth - 1}]] /]
      set leaf [join [lrange $parts $depth end] {\/}]
      set line "$index [expr {$depth == 0 ? $leaf : "$path/$leaf"}]"
    } elseif {$line ne ""} {
      puts $output $line
      fcopy $input $output
      break
    }
    puts $output $line
  }
  close $input
  close $output
}
