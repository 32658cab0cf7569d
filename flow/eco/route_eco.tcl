# Timing ECO, third session: buffers and resizing on the routed block, with
# the nets they touch routed again. It reads the database of the swaps
# (5_5_eco.odb) and the parasitics that the first session extracted before
# them, which the swaps left valid, since a swap keeps every pin and wire.
#
# Slew misses left after the swaps come from long routed nets with many loads,
# which no driver size mends: repair_design splits them with a buffer near
# their far loads. Setup paths still within ECO_SETUP_MARGIN of failing get
# repair_timing with sizing only. Cells that stay put are locked during
# legalization, so only new and resized cells move, and every net whose pins
# changed or moved loses its wire and is routed again, globally and then in
# detail. It writes 5_route.odb and .sdc, which the ECO variant then finishes.

# On DRT-1231 the session writes 5_6_eco_retry.odb and fails, and the make
# rule runs it again up to three times (route_retry.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
set retry_db $::env(RESULTS_DIR)/5_6_eco_retry.odb
set retry [file exists $retry_db]
if {$retry} {
  load_design 5_6_eco_retry.odb 5_5_eco.sdc
} else {
  load_design 5_5_eco.odb 5_5_eco.sdc
}

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 2
  report_tns -max -digits 1
  report_worst_slack -min -digits 2
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
set block [ord::get_db_block]

if {!$retry} {
eco_report "before routing changes"

# Each net's pins and each cell's place and master, to find what changed
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[$inst getOrient]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set before([$net getName]) [net_signature $net]
}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Slew: split the long nets, with the flow's slew margin
repair_design -slew_margin $::env(SLEW_MARGIN)

# Setup: sizing only, on the paths within the margin
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence {sizeup} -skip_pin_swap

# Legalize only the new and resized cells
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} { continue }
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend movable $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $movable] new or resized cells legalized"

# Nets whose pins changed or moved lose their wires
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "ECO: $rerouted nets routed again"

global_route -end_incremental

# A look at the changes before detailed routing. The estimate replaces the
# extracted parasitics of every net, the clock nets too, so its hold figure is
# no guide (in run stop-6 it read -31 ps, where sign-off found hold met).
estimate_parasitics -global_routing
eco_report "after the changes, every net estimated from global routing"
}

source [file join [file dirname [info script]] route_retry.tcl]
eco_detailed_route $block $retry_db $::env(REPORTS_DIR)/5_6_eco_route_drc.rpt
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 931 "ECO routing left $violations violations."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
