# Row grid, after pdngen
source $::env(ROW_FLOW_DIR)/rail_vias.tcl
source $::env(ROW_FLOW_DIR)/stop_edges.tcl
source $::env(ROW_FLOW_DIR)/pin_clearance.tcl
