set db_file $::env(DB)
set out_file $::env(OUT)

if {[file extension $db_file] eq ".def"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out [open $out_file w]

puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# routing layers, bottom up
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  puts $out "layer [$layer getRoutingLevel] [$layer getName] [$layer getDirection]"
}

# gcell grid
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
  puts $out "gcell_x [$grid getGridX]"
  puts $out "gcell_y [$grid getGridY]"

  # the router's own figures, whose usage includes blockages and the layer
  # adjustment and whose capacity is the plain track count
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  lassign $::env(LAYERS) low high
  set low [[$tech findLayer $low] getRoutingLevel]
  set high [[$tech findLayer $high] getRoutingLevel]
  for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set name [$layer getName]
    for {set y 0} {$y < $rows} {incr y} {
      set capacity {}
      set usage {}
      for {set x 0} {$x < $columns} {incr x} {
        lappend capacity [$grid getCapacity $layer $x $y]
        lappend usage [$grid getUsage $layer $x $y]
      }
      puts $out "router_capacity $name $y $capacity"
      puts $out "router_usage $name $y $usage"
    }
  }
}

foreach tracks [$block getTrackGrids] {
  set name [[$tracks getTechLayer] getName]
  puts $out "tracks_x $name [$tracks getGridX]"
  puts $out "tracks_y $name [$tracks getGridY]"
}

# macros and hardened partitions
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach net [$block getNets] {
  puts $out "net [$net getName]"
}

puts $out "end"
close $out
