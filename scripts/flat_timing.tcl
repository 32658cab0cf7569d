# Flat timing of the mesh row with each stop's own netlist and parasitics, one mode and corner a session

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {problems} {
  global mode corner
  puts ""
  if {[llength $problems]} {
    foreach problem $problems {
      puts "problem: $problem"
    }
    puts "FLAT TIMING FAIL ($mode, $corner)"
    exit 1
  }
  puts "FLAT TIMING PASS ($mode, $corner)"
  exit 0
}

# Inputs
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
switch -- $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { puts "unknown corner $corner"; finish [list "corner $corner is neither slow nor fast"] }
}
set spef_corner [setting FLAT_SPEF_CORNER $tag]
set top [setting FLAT_TOP mesh_row]
set stop_module [setting FLAT_STOP_MODULE mesh_stop]
set stops [setting FLAT_STOPS {stop0 stop1 stop2 stop3 stop4 stop5 stop6 stop7}]
set row_run [setting FLAT_ROW_RUN build/signoff/mesh_row]
set stop_run [setting FLAT_STOP_RUN build/signoff/mesh_stop]
set row_netlist [setting FLAT_ROW_NETLIST $row_run/layout/final.v]
set stop_netlist [setting FLAT_STOP_NETLIST $stop_run/layout/final.v]
set row_spef [setting FLAT_ROW_SPEF $row_run/parasitics/$spef_corner.spef]
set stop_spef [setting FLAT_STOP_SPEF $stop_run/parasitics/$spef_corner.spef]
set sdc [setting FLAT_SDC constraints/mesh_row/$mode.sdc]
set period [setting FLAT_PERIOD_PS ""]
set path_count [setting FLAT_PATHS 10]
set out [setting FLAT_OUT build/flat_timing]
set libs [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM

puts "flat timing of $top, mode $mode, corner $corner ($tag)"
puts "row netlist:   $row_netlist"
puts "stop netlist:  $stop_netlist ($stop_module as [llength $stops] instances)"
puts "row spef:      $row_spef"
puts "stop spef:     $stop_spef"
puts "constraints:   $sdc"

set problems {}
set missing {}
foreach file [list $row_netlist $stop_netlist $sdc] {
  if {![file readable $file]} { lappend missing $file }
}
foreach file [list $row_spef $stop_spef] {
  if {$file ne "none" && ![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  finish [lmap file $missing { string cat "missing file " $file }]
}
file mkdir $out
set started [clock seconds]
proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

# Liberty, one corner
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz OA_${vt}VT_${tag}_nldm_211120.lib.gz \
                  SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                  SEQ_${vt}VT_${tag}_nldm_220123.lib] {
    read_liberty $libs/asap7sc7p5t_$name
  }
}

# Netlists. The stop's module is read last, so that it is the one linked even
# if the row's netlist carries an empty stand-in of it.
read_verilog $row_netlist
read_verilog $stop_netlist
if {![link_design $top]} {
  finish [list "$top does not link"]
}

# Every stop instance must hold the stop's cells
foreach stop $stops {
  set instance [get_cells -quiet $stop]
  if {$instance eq ""} {
    lappend problems "no instance $stop in $top"
    continue
  }
  set cell [get_property $instance ref_name]
  set leaves 0
  set children [$instance child_iterator]
  while {[$children has_next]} {
    $children next
    incr leaves
  }
  $children finish
  if {$cell ne $stop_module || $leaves == 0} {
    lappend problems "$stop is $cell with $leaves cells, not linked to the netlist of $stop_module"
  }
}

# A cell without a Liberty view that connects a signal was not linked. Tap,
# filler and decap cells connect only the supply.
set unlinked {}
set physical 0
set leaf_count 0
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  incr leaf_count
  if {[$instance liberty_cell] ne "NULL"} continue
  set connected 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} { set connected 1 }
  }
  $pins finish
  if {$connected} {
    lappend unlinked [get_full_name $instance]
  } else {
    incr physical
  }
}
puts "cells: $leaf_count leaf cells, $physical of them physical only ([elapsed] s)"
if {[llength $unlinked]} {
  lappend problems "[llength $unlinked] cells have no timing view: [lrange $unlinked 0 9]"
}

# Parasitics: the row's nets, then the stop's for every instance. They are read
# before the constraints, so that the mean clock arrival that the port budgets
# count from sees the wires. sta keeps the networks unreduced, so the loads that
# the constraints set later are still timed.
if {$row_spef ne "none" && [catch {read_spef $row_spef} message]} {
  lappend problems "parasitics of $top not read: $message"
}
if {$stop_spef ne "none"} {
  foreach stop $stops {
    if {[get_cells -quiet $stop] eq ""} continue
    if {[catch {read_spef -path $stop $stop_spef} message]} {
      lappend problems "parasitics of $stop not read: $message"
    }
  }
}
if {$row_spef eq "none" || $stop_spef eq "none"} {
  puts "parasitics: not read for every level, so those nets are timed without wire load"
  lappend problems "timed without parasitics (row: $row_spef, stop: $stop_spef)"
}

# Constraints, with the tree taken as built so that clocks propagate and the
# port budgets count from the mean arrival
set ::clock_tree_built 1
set text [read [set channel [open $sdc]]]
close $channel
if {$period ne ""} {
  set replaced [regsub -all -line {^(\s*create_clock\s.*-period\s+)\S+} $text "\\1$period" text]
  puts "clock period set to $period ps in $replaced clock(s)"
}
# The port budgets count from the mean clock arrival of the row's own
# registers, which are all that sign-off sees at the row, where each stop is
# its timing view. Flat, the stops' 46,000 registers would move that mean (by
# some 80 ps at SS in run row-5), so the reference is taken among the row's
# own registers only, as at the row.
proc flat_row_arrival {clock} {
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {name pins} [::clock_arrival::all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![regexp {^stop\d+/} [sta::get_full_name $pin]]} { dict set found $name $pin $corners }
      }
    }
    return $found
  }
  set failed [catch {at_mean_arrival $clock} result]
  rename ::clock_arrival::latencies {}
  rename ::clock_arrival::all_latencies ::clock_arrival::latencies
  if {$failed} { error $result }
  puts "port budgets of $clock count from [sta::get_full_name [lindex $result end]], among the row's own registers"
  return $result
}
set references [regsub -all {\[at_mean_arrival } $text {[flat_row_arrival } text]
if {!$references} {
  lappend problems "$sdc sets no port budget from at_mean_arrival"
}
uplevel #0 $text
puts "constraints read ([elapsed] s)"

# Annotation. A driver with no load, such as a clock tree's dummy load, has no
# net to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set unannotated {}
set partial {}
set listing ""
foreach line $annotation {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set listing partial
  } elseif {$listing ne "" && [string trim $line] ne ""} {
    set pin [sta::find_pin [string trim $line]]
    set loaded 1
    if {$pin ne "NULL"} {
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      set loaded [$edges has_next]
      $edges finish
    }
    if {$loaded} { lappend $listing [string trim $line] }
  }
}
if {![llength [lsearch -all -regexp $annotation {^Found \d+ unannotated drivers}]]} {
  lappend problems "parasitic annotation report not understood"
}
puts "parasitics: [llength $unannotated] loaded drivers unannotated, [llength $partial] partially ([elapsed] s)"
if {$row_spef ne "none" && $stop_spef ne "none"} {
  foreach {label names} [list unannotated $unannotated "partially annotated" $partial] {
    if {[llength $names]} {
      puts "  $label, first of them: [lrange $names 0 4]"
      lappend problems "[llength $names] drivers $label"
    }
  }
}

# Worst path of every endpoint, for setup and for hold. Path objects live only
# until the next search, so their figures are copied out at once.
proc level_of {name} {
  global stops
  foreach stop $stops {
    if {[string first $stop/ $name] == 0} { return $stop }
  }
  return row
}

proc class_of {start end start_port end_port} {
  if {$start_port || $end_port} { return ports }
  set from [level_of $start]
  set to [level_of $end]
  if {$from eq "row" && $to eq "row"} { return "row internal" }
  if {$from eq "row"} { return "row to stop" }
  if {$to eq "row"} { return "stop to row" }
  if {$from eq $to} { return "stop internal" }
  return "stop to stop"
}

foreach check {max min} {
  foreach path [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set slack [get_property $path slack]
    if {[info exists worst_path($check,$end_name)] && [lindex $worst_path($check,$end_name) 0] <= $slack} continue
    set start_name [get_full_name $start]
    set worst_path($check,$end_name) [list $slack $start_name $end_name \
                                        [class_of $start_name $end_name [$start is_top_level_port] [$end is_top_level_port]]]
  }
}
puts "paths enumerated ([elapsed] s)"

# Unconstrained endpoints, leaving out pins held constant
set unconstrained {}
set no_hold {}
set no_setup {}
set endpoint_count 0
set dangling 0
foreach pin [sta::endpoints] {
  if {[sta::pin_sim_logic_value $pin] ne "X"} continue
  if {[$pin is_driver] && ![$pin is_top_level_port]} {
    incr dangling
    continue
  }
  set name [get_full_name $pin]
  incr endpoint_count
  set setup [expr {![info exists worst_path(max,$name)]}]
  set hold [expr {![info exists worst_path(min,$name)]}]
  if {$setup && $hold} {
    lappend unconstrained $name
  } elseif {$setup} {
    lappend no_setup $name
  } elseif {$hold} {
    lappend no_hold $name
  }
}
puts "endpoints: $endpoint_count and $dangling unloaded outputs, unconstrained [llength $unconstrained],\
  without setup check [llength $no_setup], without hold check [llength $no_hold]"
foreach {label names} [list unconstrained $unconstrained "without setup check" $no_setup "without hold check" $no_hold] {
  if {[llength $names]} {
    puts "  $label, first of them: [lrange $names 0 4]"
  }
}
if {[llength $unconstrained]} {
  lappend problems "[llength $unconstrained] unconstrained endpoints"
}
if {[llength $no_setup]} {
  lappend problems "[llength $no_setup] endpoints without a setup check"
}

# Classes. Every endpoint is counted once, in the class of its worst path.
set classes {"stop internal" "stop to stop" "row to stop" "stop to row" "row internal" "ports"}
puts ""
puts [format "%-6s %-14s %9s %10s %12s %9s  %s" check class endpoints "WNS (ps)" "TNS (ps)" violating "worst path"]
foreach check {max min} {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  foreach class $classes {
    set count($class) 0
    set tns($class) 0.0
    set failing($class) 0
  }
  array unset links
  set paths [lsort -real -index 0 [lmap key [array names worst_path $check,*] { set worst_path($key) }]]
  foreach path $paths {
    lassign $path slack start end class
    incr count($class)
    if {$count($class) == 1} {
      set worst($class) $path
    }
    if {$slack < 0} {
      set tns($class) [expr {$tns($class) + $slack}]
      incr failing($class)
    }
    if {$class eq "stop to stop"} {
      set link "[level_of $start] -> [level_of $end]"
      if {![info exists links($link)]} { set links($link) $slack }
    }
  }
  foreach class $classes {
    if {!$count($class)} {
      puts [format "%-6s %-14s %9d %10s %12s %9s" $label $class 0 - - -]
      continue
    }
    lassign $worst($class) wns start end
    set worst_of($check,$class) $worst($class)
    puts [format "%-6s %-14s %9d %10.1f %12.1f %9d  %s -> %s" $label $class $count($class) $wns $tns($class) \
            $failing($class) $start $end]
    if {$wns < 0} {
      lappend problems [format "%s slack %.1f ps in class %s" $label $wns $class]
    }
  }
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  puts [format "%-6s %-14s %9d %10.1f %12.1f" $label "all" [llength $paths] $wns $total]
  if {$wns < 0} {
    lappend problems [format "%s slack %.1f ps over all paths" $label $wns]
  }
  foreach link [lsort -dictionary [array names links]] {
    puts [format "%-6s   %-20s %10.1f" $label $link $links($link)]
  }
  set ranked($check) $paths
}

# Worst paths
foreach check {max min} {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  puts ""
  puts "worst $label paths:"
  foreach path [lrange $ranked($check) 0 [expr {$path_count - 1}]] {
    lassign $path slack start end class
    puts [format "  %9.1f  %-14s %s -> %s" $slack $class $start $end]
  }
  set report $out/${mode}_${corner}_$label.rpt
  file delete $report
  foreach class $classes {
    if {![info exists worst_of($check,$class)]} continue
    lassign $worst_of($check,$class) slack start end
    set channel [open $report a]
    puts $channel "Worst $label path, class $class"
    close $channel
    report_checks -from [sta::find_pin $start] -to [sta::find_pin $end] -path_delay $check -format full_clock_expanded \
      -fields {slew cap fanout} >> $report
  }
}
puts ""
puts "path reports in $out, run time [elapsed] s"

finish $problems
