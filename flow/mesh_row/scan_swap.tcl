# Scan flops in place of the row's own flops, with SE on scan_en

source $::env(SCAN_SCRIPT_DIR)/scan_swap.tcl
scan_swap -enable scan_en

# The swap makes new cells under the old names, outside the centre group, so
# the hub's and the synchronizer's flops join it again
set block [ord::get_db_block]
set centre_group [$block findGroup centre]
set joined 0
foreach inst [$block getInsts] {
  if { [regexp {^(hub|clock_select|reset_synchronizer)/} [$inst getName]] && [$inst getGroup] eq "NULL" } {
    $centre_group addInst $inst
    incr joined
  }
}
puts "Scan swap: $joined flops back in the centre region"
