# Timing ECO on a routed block by threshold-voltage swaps, first session: run
# through the flow's "make run" in an ECO variant whose results folder holds
# the routed database as 5_3_routed.odb and .sdc, it finds the swaps and writes
# them to 5_4_eco_swaps.txt. Extraction drops the router's patches from the
# database in memory, so a second session (apply_eco.tcl) makes the swaps on
# the routed database as it was read.
#
# The kit's LVT, RVT and SLVT cells share one layout but for the implants, so
# a swap leaves every pin and wire where it is and the extracted parasitics
# stay valid. Cells on failing setup paths and the drivers of nets over the
# slew limit move to SLVT. Nothing is routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_3_routed.sdc

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 2
  report_tns -max -digits 1
  report_worst_slack -min -digits 2
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# Extracted parasitics, one rule set for both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_report "before the swaps"

# The SLVT twin of a cell, or nothing for SLVT cells, taps, fill and clock
# tree cells
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}SL]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set routed([$inst getName]) [[$inst getMaster] getName]
}
set swapped 0
proc swap {inst} {
  global swapped
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
    return 0
  }
  set twin [slvt_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  replace_cell [$inst getName] [$twin getName]
  incr swapped
  return 1
}

# Setup: every cell on each failing path, worst paths first, until the
# margin holds or a round finds nothing left to swap
set margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
for {set round 1} {$round <= 10} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} { continue }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst ne "NULL"} {
        incr changed [swap $inst]
      }
    }
  }
  puts "ECO setup round $round: $changed cells swapped, worst setup slack [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  if {$changed == 0} {
    break
  }
}

# Slew: drivers of nets over the limit
set changed 0
with_output_to_variable slew_report { report_check_types -max_slew -violators }
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} { continue }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { continue }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [$driver instance]]]
    if {$inst ne "NULL"} {
      incr changed [swap $inst]
    }
  }
}
puts "ECO slew: $changed drivers swapped"
puts "ECO: $swapped cells swapped to SLVT in all"

# The swaps, for the second session to apply
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  if {[info exists routed([$inst getName])] && $routed([$inst getName]) ne [[$inst getMaster] getName]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file

eco_report "after the swaps"
