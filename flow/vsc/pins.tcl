source $::env(REPO_FLOW)/vsc/pin_groups.tcl

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# west channel: register port and input stream
place_group [concat [ports reg_*] [ports in_*]] west {Metal3 Metal5} $channel_south $channel_north 0.42

# east channel: voxel output
place_group [ports vox_*] east {Metal3 Metal5} $channel_south $channel_north 0.42

# beam-sum bus in the band
place_group [ports bsum_in_*] south {Metal2 Metal4} $band_west $band_east 0.48
place_group [ports bsum_out_*] north {Metal2 Metal4} $band_west $band_east 0.48

# scan on the side of its lanes, so that no chain runs through the band's
# pins. the top's own chains are stitched after placement, and their pins
# move to the side of their end flops then.
place_group [chains 0 5] south {Metal2 Metal4} $spine_west $split 1.92
place_group [chains 6 17] south {Metal2 Metal4} $band_east $spine_east 1.92

# clocks, resets and test between the west scan pins and the band
place_group {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode} south {Metal2 Metal4} \
  $split $band_west 4.8
