source $::env(SCRIPTS_DIR)/load.tcl
read_db {*}[hier_options] $::env(ECO_ROUTED)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
