# the flow's antenna repairs leave diodes on wires that later routes replaced.
# they all go here, and the antenna repair after the ECO's route puts back
# those that the final wires need. the diodes at the lanes' pins stay, since
# the lanes' abstract carries no antenna values.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [string match ANTENNA_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 964 "$removed repair diodes removed"
