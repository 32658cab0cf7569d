# Hold cells where the row ECO's hold repair stops short of its margin
#
# repair_timing -hold leaves endpoints under its hold margin with RSZ-0064, and
# the setup sizing after it takes a few more under it. On the routed row of run
# signoff-4, with the port budgets chosen on the extracted row, 106 endpoints
# of the boundary stages stood 0 to 10 ps over hold at the fast corner (worst
# -0.37 ps) with 100 ps and more of setup slack at the slow one. Each such
# endpoint gets one hold cell before its data pin: the smallest of HB1 to HB4
# that takes it to the hold margin while it keeps the setup margin, or none,
# which is reported. The cell stands at the register, and the ECO legalizes
# and routes it with the rest.

proc eco_endpoint_slack { pin side } {
  set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 942 "No $side path ends at [get_full_name $pin]."
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_patch_hold { hold_margin setup_margin } {
  set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 \
                  -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set index 0
  set missed 0
  foreach name $ends {
    set pin [get_pins $name]
    set hold [eco_endpoint_slack $pin min]
    set setup [eco_endpoint_slack $pin max]
    set location [lmap v [[[sta::sta_to_db_pin $pin] getInst] getLocation] { ord::dbu_to_microns $v }]
    set kept ""
    foreach cell $cells {
      set buffer eco_hold_$index
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
        -buffer_name $buffer -net_name eco_hold_net_$index
      set new_hold [eco_endpoint_slack $pin min]
      set new_setup [eco_endpoint_slack $pin max]
      if { $new_hold >= $hold_margin && $new_setup >= $setup_margin } {
        set kept $cell
        incr index
        break
      }
      remove_buffers [list $buffer]
    }
    if { $kept ne "" } {
      puts [format "ECO: %s hold %.2f -> %.2f ps, setup %.2f -> %.2f ps with %s" \
        $name $hold $new_hold $setup $new_setup $kept]
    } else {
      incr missed
      puts [format "ECO: %s hold %.2f ps, setup %.2f ps: no hold cell meets both margins" $name $hold $setup]
    }
  }
  puts "ECO: $index of [llength $ends] endpoints under the hold margin take a hold cell, $missed do not"
}
