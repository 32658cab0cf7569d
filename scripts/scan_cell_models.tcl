# Simulation models of the kit's cells from their Liberty functions, run by yosys -c

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(SCAN_MODELS)

# Every group at every threshold voltage the flow uses. Functions do not
# change with the corner, so the typical files serve.
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "scan_cell_models: expected one $group $vt TT Liberty file in $library_dir, found [llength $files]"
    }
    yosys read_liberty -ignore_miss_func [lindex $files 0]
  }
}

# Yosys skips the clock gates, whose state table it cannot read. Their
# models come from the testbench folder.
yosys proc
yosys write_verilog -noattr $output
