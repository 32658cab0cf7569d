# Row ECO on the routed row, ahead of the final stage
#
# Run in an ECO variant after eco_extract.tcl, whose renamed routed row
# (5_4_renamed.odb) and SPEF it reads, in two rounds: ECO_STEP taps trims the
# register taps, and ECO_STEP repair, on the extracted result of that, repairs
# slew, hold and setup. Hold repair in the same round as the trims saw the
# new delay buffers' nets without parasitics and left 29 hold misses at FF
# (run row-8). Each round legalizes only the new and resized cells and routes
# again every net whose pins changed or moved and every net that the detailed
# route before it left a marker on. The final stage then adds its abutment
# wires and names to the repaired row.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ROW_FLOW_DIR)/../eco/route_retry.tcl
if { $::env(ECO_STEP) ni {taps repair} } {
  utl::error FLW 941 "ECO_STEP is '$::env(ECO_STEP)', neither taps nor repair."
}
set retry_db $::env(RESULTS_DIR)/5_6_eco_retry.odb
set retry [file exists $retry_db]
if { $retry } {
  load_design 5_6_eco_retry.odb 5_3_routed.sdc
} else {
  load_design 5_4_renamed.odb 5_3_routed.sdc
}
set block [ord::get_db_block]

# No M5 to M7 in the gcell columns on a stop's east and west edges, for this
# round's global and detailed routing. Such a column lies partly over the stop,
# whose abstract obstructs M1 to M6 but leaves M7 open (global_route_setup.tcl),
# so the global router counted M7 there that a pin can reach only through the
# stop's obstruction. In run signoff-6 the round put hold cells 10 to 12 um
# from stop 7's east_out_flit pins in the east end's 5.2 um channel; the
# guides of those nets climbed to M7 in the pin's gcell and ran down the
# column, and every detailed route left the same 12 shorts on M4 to M6 and V6
# inside stop 7's edge. A region adjustment of these layers in that column
# left the guides as they were, so the columns are blocked by obstructions,
# which both routers read, and which go again before the database is written.
# The nets leave the pins on M4 and turn in the next column.
proc block_stop_edges { block } {
  set lines [[$block getGCellGrid] getGridX]
  set tech [ord::get_db_tech]
  set obstructions {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box xMax]] {
      set left [lindex $lines 0]
      set right ""
      foreach x $lines {
        if { $x <= $edge } {
          set left $x
        } elseif { $right eq "" } {
          set right $x
        }
      }
      foreach layer {M5 M6 M7} {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
          $left [$box yMin] $right [$box yMax]]
      }
    }
  }
  puts "ECO: [llength $obstructions] routing obstructions on M5 to M7 along the stops' east and west edges"
  return $obstructions
}
proc unblock_stop_edges { obstructions } {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
set edge_obstructions [block_stop_edges $block]

if { !$retry } {
  # Extracted parasitics, one rule set for both corners, read before the SDC:
  # its port budgets count from the register nearest the mean clock arrival,
  # and that register is chosen when the SDC is sourced. Chosen on the
  # database without parasitics, it was west_stage/inner_in_valid, whose
  # extracted arrival at SS stands 11.6 ps before that of sign-off's choice,
  # and the repairs saw +14.4 ps where sign-off read -1.36 ps on
  # south_out_credit[9] (run signoff-4). Chosen on the extracted row with both
  # corners loaded, the same path reads -2.4 ps with sign-off's parasitics,
  # 1.0 ps under sign-off's figure.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
  set ::clock_tree_built 1
  source $::env(ROW_FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach key [array names ::clock_arrival::chosen] {
    puts "ECO: port budgets count from [lindex [split $key ,] 1]"
  }

  proc eco_report { label } {
    puts "ECO $label"
    report_worst_slack -max -digits 2
    report_tns -max -digits 1
    report_worst_slack -min -digits 2
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
  }
  eco_report "before the repairs"

  # Each net's pins, and each cell's master, to find what changed
  proc net_signature { net } {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[$inst getOrient]"
    }
    return [lsort $pins]
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set before([$net getName]) [net_signature $net]
  }
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }

  remove_fillers
  source $::env(ROW_FLOW_DIR)/global_route_setup.tcl
  global_route -start_incremental

  if { $::env(ECO_STEP) eq "taps" } {
    # Register taps on the extracted row
    # The tree stage balanced each tap to its stop on estimated wires, and on
    # the extracted row of run row-7 the clock report read up to 119 ps of
    # clock difference between the stops' port registers and the row's. Each
    # tap gets delay buffers added or taken off by its measured offset, to the
    # count that leaves the smaller offset in the worse corner.
    source $::env(ROW_FLOW_DIR)/clock_arrivals.tcl
    set ::clock_delay_cell BUFx4_ASAP7_75t_L
    set taps [clock_taps]
    report_clock_balance [clock_balance $taps {slow fast}]
    set sample [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] \
      {^clock_delay_}] 0]
    if { $sample eq "" } {
      utl::error FLW 940 "No delay buffer in the tree to measure a step on."
    }
    foreach corner {slow fast} {
      set step($corner) [expr { [clock_arrival [get_pins $sample/Y] $corner] - [clock_arrival [get_pins $sample/A] $corner] }]
    }
    puts [format "ECO: one delay buffer moves a tap by %.1f ps at SS and %.1f ps at FF" $step(slow) $step(fast)]
    foreach inst [$block getInsts] {
      if { [string match clock_delay_* [$inst getName]] } {
        $inst setDoNotTouch 0
      }
    }
    set trimmed 0
    dict for { tap offset } [clock_offsets $taps] {
      set slow [dict get $offset slow]
      set fast [dict get $offset fast]
      set best 0
      set best_off [expr { max(abs($slow), abs($fast)) }]
      set first [expr { -round($slow / $step(slow)) }]
      foreach count [list [expr { $first - 1 }] $first [expr { $first + 1 }]] {
        if { $count < -[clock_chain_length $tap] } { continue }
        set off [expr { max(abs($slow + $count * $step(slow)), abs($fast + $count * $step(fast))) }]
        if { $off < $best_off } {
          set best $count
          set best_off $off
        }
      }
      if { $best } {
        clock_chain $tap $best
        incr trimmed
        puts [format "ECO: %s %+d delay buffers, offset %+.1f / %+.1f ps at SS / FF" $tap $best $slow $fast]
      }
    }
    puts "ECO: $trimmed register taps trimmed"
    global_connect
  }

  # Slew, hold with the kit's hold buffers as in the tree stage, then setup
  # by sizing alone. Hold repair keeps the setup margin too: in run row-9 it
  # put an HB4xp67 (105 ps) on south_out_credit[5], and sign-off read that
  # input 1.6 ps short of setup.
  if { $::env(ECO_STEP) eq "repair" } {
    repair_design -slew_margin $::env(SLEW_MARGIN)
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence {sizeup} -skip_pin_swap
    eco_report "after repair_timing"
    source $::env(ROW_FLOW_DIR)/hold_patch.tcl
    eco_patch_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)
    eco_report "after the hold cells"
  }

  # Legalize only the new and resized cells
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } { continue }
    if { [info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
    } else {
      incr moved
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  puts "ECO: $moved new or resized cells legalized"
  foreach inst [$block getInsts] {
    if { [string match clock_delay_* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }

  # Nets with a marker from the first detailed route
  set marked {}
  set report [open $::env(ECO_MARKERS) r]
  foreach { -> name } [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] && $name ni $marked } {
      lappend marked $name
    }
  }
  close $report

  # Nets whose pins changed or moved, and the marked ones, lose their wires
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set name [$net getName]
    if { ![info exists before($name)] || $before($name) ne [net_signature $net] || $name in $marked } {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "ECO: $rerouted nets routed again, [llength $marked] of them for a router marker"

  global_route -end_incremental
  source $::env(ROW_FLOW_DIR)/global_route_done.tcl
  estimate_parasitics -global_routing
  eco_report "after the repairs, every net estimated from global routing"
}

# The router's iterations, then what it leaves in a new session. In run
# signoff-6 this route stood at 38 markers from its 6th to its 12th iteration
# and at 10 or 11 (shorts on M6 and V6) from its 28th to its 37th. A session's
# router keeps its first view of the wires, so after 24 iterations every
# signal net on a marker loses its wire, the database is written for another
# session (as on DRT-1231), and that session routes those nets again from
# their guides, with the rest of the row as it stands.
set drc_report $::env(REPORTS_DIR)/5_6_eco_route_drc.rpt
eco_detailed_route $block $retry_db $drc_report -droute_end_iter 24
set violations [drt::detailed_route_num_drvs]
if { $violations > 0 } {
  set file [open $drc_report r]
  set lines [split [read $file] "\n"]
  close $file
  set stripped 0
  foreach line $lines {
    if { ![regexp {^\s*srcs:} $line] } { continue }
    foreach { -> name } [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
      set wire [$net getWire]
      if { $wire eq "NULL" } { continue }
      odb::dbWire_destroy $wire
      incr stripped
      puts "ECO: $name loses its wire, since the route left a marker on it"
    }
  }
  if { $stripped == 0 } {
    utl::error FLW 931 "ECO routing left $violations violations on no signal net that could lose its wire."
  }
  unblock_stop_edges $edge_obstructions
  write_db $retry_db
  utl::error FLW 934 "ECO routing left $violations violations; $stripped nets lose their wires and\
    [file tail $retry_db] is written for another session."
}

unblock_stop_edges $edge_obstructions
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
