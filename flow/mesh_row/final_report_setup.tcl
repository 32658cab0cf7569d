# Before the row's final report: layer resistances, then net names
source $::env(ROW_FLOW_DIR)/layer_rc.tcl
source $::env(ROW_FLOW_DIR)/net_names.tcl
