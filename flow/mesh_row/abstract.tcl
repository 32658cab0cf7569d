# The stop's abstract LEF and Liberty view at one corner, for the row
#
# One session serves one corner. With several corners loaded, OpenSTA gives
# every view the slow corner's clock-to-output, which would hide hold misses
# at the row.

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set database $::env(STOP_ODB)

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $database

# Clock only. The row's SDC adds the port drive, uncertainty and derates, so
# none of them is counted twice.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics by stage: extracted once routed, estimated before
regexp {/([0-9])_[^/]*\.odb$} $database -> stage
if { [info exists ::env(STOP_SPEF)] && [file exists $::env(STOP_SPEF)] } {
  read_spef $::env(STOP_SPEF)
} elseif { $stage >= 5 } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# After the tree, the view carries the stop's own insertion delay
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $views
set view $views/mesh_stop_$corner.lib
write_timing_model -library_name mesh_stop_$corner -cell_name mesh_stop $view

# Before the tree the model's arcs count from an ideal clock, but its clock tree
# paths still carry the unbuffered clock net's delay (over 400 ps), which the
# row would take off every output arc and add to every input check. Zero them.
if { $stage < 4 } {
  set file [open $view r]
  set lines [split [read $file] "\n"]
  close $file
  set pending 0
  set text {}
  foreach line $lines {
    if { [string match {*timing_type : m??_clock_tree_path;*} $line] } {
      set pending 2
    } elseif { $pending && [regsub {values\("[^"]*"\)} $line {values("0.00000")} line] } {
      incr pending -1
    }
    lappend text $line
  }
  set file [open $view w]
  puts -nonewline $file [join $text "\n"]
  close $file
}

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/mesh_stop.lef
}

# Hold view for the row's flow. The model gives each output one clock-to-output
# arc, from its longest path, while the shortest can be 150 ps quicker at this
# corner, so the row would repair its hold paths from the stop against a late
# arrival. This copy moves each output's arc to its shortest path.
if { $corner eq "fast" } {
  set_output_delay 0 -clock [get_clocks clk] [all_outputs]

  # Shortest and longest arrival at each output, from OpenSTA's endpoint report
  # (get_property on a path end crashes this build)
  foreach delay {min max} {
    report_checks -path_delay $delay -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
      -format end > $views/fast_$delay.rpt
    set file [open $views/fast_$delay.rpt r]
    foreach line [split [read $file] "\n"] {
      if { [regexp {^(\S+)\s+(?:\(output\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name required arrival] } {
        set arrival_${delay}($name) $arrival
      }
    }
    close $file
  }
  set moved 0
  foreach name [array names arrival_min] {
    if { [info exists arrival_max($name)] } {
      set shift($name) [expr { $arrival_min($name) - $arrival_max($name) }]
      incr moved
    }
  }

  # The view's time unit against OpenSTA's
  set file [open $view r]
  set lines [split [read $file] "\n"]
  close $file
  set scale 1.0
  foreach line $lines {
    if { [regexp {time_unit\s*:\s*"1([munp]?)s"} $line -> prefix] } {
      set view_unit [dict get {m 1e-3 u 1e-6 n 1e-9 p 1e-12 {} 1.0} $prefix]
      set scale [expr { [sta::time_ui_sta 1.0] / $view_unit }]
      break
    }
  }

  set pin ""
  set related ""
  set edge ""
  set table ""
  set text {}
  foreach line $lines {
    if { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
      set pin $name
    } elseif { [regexp {^\s*timing\s*\(} $line] } {
      set related ""
      set edge ""
    } elseif { [regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> name] } {
      set related $name
    } elseif { [regexp {timing_type\s*:\s*"?([^";]+)"?} $line -> name] } {
      set edge $name
    } elseif { [regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> name] } {
      set table $name
    } elseif { [regexp {^\s*\}} $line] } {
      set table ""
    }
    if { $table ne "" && $related eq "clk" && $edge eq "rising_edge" && [info exists shift($pin)]
         && [regexp {^(\s*values\s*\(|\s*)(".*")(.*)$} $line -> head numbers tail] } {
      set delta [expr { $shift($pin) * $scale }]
      set rows {}
      foreach row [regexp -all -inline {"[^"]*"} $numbers] {
        set values {}
        foreach value [split [string trim $row {"}] ","] {
          lappend values [format %.5f [expr { max(0.0, [string trim $value] + $delta) }]]
        }
        lappend rows "\"[join $values ,]\""
      }
      set line "$head[join $rows {, }]$tail"
    }
    lappend text $line
  }
  set file [open $views/mesh_stop_fast_hold.lib w]
  puts -nonewline $file [join $text "\n"]
  close $file
  puts "hold view: $moved output arcs moved to their shortest paths"
}

puts "mesh_stop $corner view from [file tail $database], stage $stage"
