# the register, input and voxel ports sit at the die's west and east edges and
# reach the spine through the channels, which hold no rows. a repeater that
# the resizer puts on one of their nets is legalized into the spine, over
# 1 mm from where it was meant, so these nets are kept out of the repair and
# their output buffers in the spine are sized to drive the channel instead.
set block [ord::get_db_block]
set spine_west 1e12
set spine_east -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_west [expr {min($spine_west, [$box xMin])}]
  set spine_east [expr {max($spine_east, [$box xMax])}]
}

set kept 0
set sized 0
set drive [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMax] > $spine_west && [$box xMin] < $spine_east} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      $inst swapMaster $drive
      incr sized
    }
  }
}
utl::info FLW 940 "$kept nets of ports beyond the channels kept out of the repair, $sized of their output buffers sized to sg13g2_buf_4"
