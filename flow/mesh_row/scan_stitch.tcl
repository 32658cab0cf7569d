# The row's own four chains, scan_in[11:8] on the west edge to scan_out[11:8] on the east edge

source $::env(SCAN_SCRIPT_DIR)/scan_stitch.tcl
scan_stitch -chains 4 -first 8 -input scan_in -output scan_out -clock clk \
  -lockup DLLx1_ASAP7_75t_R -buffer $::env(SCAN_PORT_BUFFER) \
  -report $::env(REPORTS_DIR)/scan_chains.rpt

# The lockup latches keep their size. Placement repair would upsize the one
# farthest from its port, and the reorder after the tree finds each chain's
# end by the latch's master.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match scan_chain*_lockup [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
