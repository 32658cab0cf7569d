# Repair after the clock tree

proc ::report_stop_timing {} {
  report_clock_skew -setup
  report_clock_skew -hold
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Scan chains leaf by leaf
source $::env(SCAN_SCRIPT_DIR)/scan_reorder.tcl
scan_reorder -chains 8 -input scan_in -output scan_out -lockup DLLx1_ASAP7_75t_R \
  -report $::env(REPORTS_DIR)/scan_chains.rpt

# Port delays from the tree
# The constraints are read again now that the registers see the tree's
# insertion delay, so that each port delay counts from the mean arrival.
set ::clock_tree_built 1
source $::env(STOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stop_timing

# Setup and hold
repair_timing_helper

# Legalize
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stop_timing
