# the tree builder gives macro clock pins a tree of their own, which lands
# the SRAMs' clock hundreds of picoseconds away from the registers at their
# pins. the pins are taken off the clock here and hung on the register tree
# after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 910 "detached [llength $::sram_clock_pins] SRAM clock pins ahead of the tree"
