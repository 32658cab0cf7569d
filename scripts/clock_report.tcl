# Clock insertion and skew at the registers of every port path, for the stop alone or the row flat, one corner a session

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {problems} {
  global level corner
  puts ""
  if {[llength $problems]} {
    foreach problem $problems {
      puts "problem: $problem"
    }
    puts "CLOCK REPORT FAIL ($level, $corner)"
    exit 1
  }
  puts "CLOCK REPORT PASS ($level, $corner)"
  exit 0
}

# Inputs
set level [setting CLOCK_LEVEL mesh_row]
set corner [setting CLOCK_CORNER slow]
switch -- $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { finish [list "corner $corner is neither slow nor fast"] }
}
set spef_corner [setting CLOCK_SPEF_CORNER $tag]
set stop_module [setting CLOCK_STOP_MODULE mesh_stop]
set stops [setting CLOCK_STOPS {stop0 stop1 stop2 stop3 stop4 stop5 stop6 stop7}]
set row_run [setting CLOCK_ROW_RUN build/signoff/mesh_row]
set stop_run [setting CLOCK_STOP_RUN build/signoff/mesh_stop]
set row_netlist [setting CLOCK_ROW_NETLIST $row_run/layout/final.v]
set stop_netlist [setting CLOCK_STOP_NETLIST $stop_run/layout/final.v]
set row_spef [setting CLOCK_ROW_SPEF $row_run/parasitics/$spef_corner.spef]
set stop_spef [setting CLOCK_STOP_SPEF $stop_run/parasitics/$spef_corner.spef]
set sdc [setting CLOCK_SDC constraints/$level/func.sdc]
set setup_limit [setting CLOCK_SETUP_LIMIT_PS 56]
set hold_limit [setting CLOCK_HOLD_LIMIT_PS 36]
set slow_stop [setting CLOCK_SLOW_STOP ""]
set libs [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM

switch -- $level {
  mesh_stop {
    set files [list $stop_netlist $sdc]
    set parasitics [list $stop_spef]
    set stops {}
  }
  mesh_row {
    set files [list $row_netlist $stop_netlist $sdc]
    set parasitics [list $row_spef $stop_spef]
  }
  default { finish [list "level $level is neither mesh_stop nor mesh_row"] }
}
puts "clock insertion and skew at port registers of $level, corner $corner ($tag)"
foreach file [concat $files $parasitics] {
  puts "input: $file"
}

set problems {}
set missing {}
foreach file [concat $files $parasitics] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  finish [lmap file $missing { string cat "missing file " $file }]
}
set started [clock seconds]

# Liberty, one corner
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz OA_${vt}VT_${tag}_nldm_211120.lib.gz \
                  SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                  SEQ_${vt}VT_${tag}_nldm_220123.lib] {
    read_liberty $libs/asap7sc7p5t_$name
  }
}

# Netlists and parasitics. At the row the stop's module is read last, so that
# it is the one linked.
if {$level eq "mesh_stop"} {
  read_verilog $stop_netlist
  if {![link_design $stop_module]} { finish [list "$stop_module does not link"] }
  if {[catch {read_spef $stop_spef} message]} { lappend problems "parasitics not read: $message" }
} else {
  read_verilog $row_netlist
  read_verilog $stop_netlist
  if {![link_design $level]} { finish [list "$level does not link"] }
  if {[catch {read_spef $row_spef} message]} { lappend problems "parasitics of $level not read: $message" }
  foreach stop $stops {
    set instance [get_cells -quiet $stop]
    set leaves 0
    if {$instance ne ""} {
      set children [$instance child_iterator]
      while {[$children has_next]} {
        $children next
        incr leaves
      }
      $children finish
    }
    if {$leaves == 0} {
      lappend problems "$stop holds no cells of $stop_module"
      continue
    }
    if {[catch {read_spef -path $stop $stop_spef} message]} {
      lappend problems "parasitics of $stop not read: $message"
    }
  }
}

# Every loaded driver must be annotated. A driver with no load, such as a clock
# tree's dummy load, has no net to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set unannotated 0
foreach line $annotation {
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL"} continue
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  if {[$edges has_next]} { incr unannotated }
  $edges finish
}
if {![llength [lsearch -all -regexp $annotation {^Found \d+ unannotated drivers}]]} {
  lappend problems "parasitic annotation report not understood"
} elseif {$unannotated} {
  lappend problems "$unannotated loaded drivers unannotated or partially annotated"
}

# Functional constraints, clocks propagated
set ::clock_tree_built 1
source $sdc
set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]
set fall_time [sta::time_sta_ui [$clock time fall]]

# One stop's clock cells slowed down (CLOCK_SLOW_STOP="stop3 1.3"), which
# stands for a late branch of the trunk
if {$slow_stop ne ""} {
  lassign $slow_stop stop factor
  set cells [get_cells $stop/*]
  set_timing_derate -early -clock -cell_delay $factor $cells
  set_timing_derate -late -clock -cell_delay $factor $cells
  puts "clock paths through the [llength $cells] cells of $stop derated by $factor"
}

puts "clock $clock_name, [llength [all_registers -cells]] registers ([expr {[clock seconds] - $started}] s)"

# Early and late arrival of the active edge at each register's clock pin. The
# lockup latches open on the falling edge.
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name [$pin instance]]) $pin
}
foreach instance [all_registers -fall_clock $clock -cells] {
  set falling([get_full_name $instance]) 1
}
set unclocked {}
proc arrival {register} {
  global clock_pin falling fall_time arrivals unclocked
  if {[info exists arrivals($register)]} { return $arrivals($register) }
  set pin $clock_pin($register)
  set edge [expr {[info exists falling($register)] ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    lappend unclocked $register
    set arrivals($register) {}
    return {}
  }
  if {$edge eq "fall"} {
    set early [expr {$early - $fall_time}]
    set late [expr {$late - $fall_time}]
  }
  set arrivals($register) [list $early $late]
  return $arrivals($register)
}

# Earliest, latest and mean arrival over a set of registers, and the mean of
# the early and of the late arrivals
proc spread {registers} {
  set low Inf
  set high -Inf
  set early_sum 0.0
  set late_sum 0.0
  set count 0
  foreach register $registers {
    set times [arrival $register]
    if {![llength $times]} continue
    lassign $times early late
    incr count
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
  }
  if {!$count} { return [list 0 0 0 0 0] }
  return [list $low $high [expr {($early_sum + $late_sum) / 2 / $count}] [expr {$early_sum / $count}] \
            [expr {$late_sum / $count}]]
}

# Deepest clock pin that the trees of all the registers share
proc common_point {registers} {
  global clock_pin
  set shared {}
  set first 1
  foreach register $registers {
    set path [sta::vertex_worst_arrival_path [lindex [$clock_pin($register) vertices] 0] max]
    set pins [lreverse [lmap pin [$path pins] { get_full_name $pin }]]
    if {$first} {
      set shared $pins
      set first 0
      continue
    }
    set length 0
    foreach a $shared b $pins {
      if {$a ne $b} break
      incr length
    }
    set shared [lrange $shared 0 [expr {$length - 1}]]
  }
  return [lindex $shared end]
}

set all [lmap instance [all_registers -cells] { get_full_name $instance }]
lassign [spread $all] low high mean
puts [format "all registers: earliest %.1f, latest %.1f, mean %.1f ps" $low $high $mean]

proc level_of {name} {
  global stops
  foreach stop $stops {
    if {[string first $stop/ $name] == 0} { return $stop }
  }
  return row
}

proc registers_of {objects} {
  global clock_pin
  set names {}
  foreach object $objects {
    set name [get_full_name $object]
    if {[info exists clock_pin($name)]} { lappend names $name }
  }
  return [lsort -unique $names]
}

# Port groups of this level, by the registers that capture from their inputs
# and launch to their outputs
set groups {
  north {north_*}
  south {south_*}
  east {east_*}
  west {west_*}
  local {local_*}
  scan {scan_in* scan_out*}
  flag {starve_flag}
  throttle {throttle}
  reset {rst_n}
}
puts ""
puts [format "%-34s %9s %10s %10s %10s %10s %12s" group registers "min (ps)" "max (ps)" "mean (ps)" "spread" "mean offset"]
proc show {label registers} {
  global mean
  if {![llength $registers]} return
  lassign [spread $registers] low high average
  puts [format "%-34s %9d %10.1f %10.1f %10.1f %10.1f %12.1f" $label [llength $registers] $low $high $average \
          [expr {$high - $low}] [expr {$average - $mean}]]
}
foreach {group patterns} $groups {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set capture($group) {}
  set launch($group) {}
  if {[llength $inputs]} {
    set capture($group) [registers_of [get_fanout -from $inputs -endpoints_only -flat -only_cells]]
  }
  if {[llength $outputs]} {
    set launch($group) [registers_of [get_fanin -to $outputs -startpoints_only -flat -only_cells]]
  }
  show "$level $group, capture" $capture($group)
  show "$level $group, launch" $launch($group)
}

# Launch to capture. The port budgets of each level count from the mean clock
# arrival, and sign-off holds every port register near its level's mean, so
# what is left to check is the difference between the mean arrivals of the two
# sides. Setup is hurt by a late launch and an early capture, hold by the
# opposite, and the tree that both sides share is credited as the timer does.
proc group_of {port} {
  foreach {prefix group} {north_ north south_ south east_ east west_ west local_ local scan_ scan
                          starve_flag flag throttle throttle rst_n reset} {
    if {[string first $prefix $port] == 0} { return $group }
  }
  return other
}

set keys {}
proc collect {key launching capturing} {
  global launch_set capture_set keys
  if {![llength $launching] || ![llength $capturing]} return
  if {$key ni $keys} { lappend keys $key }
  lappend launch_set($key) {*}$launching
  lappend capture_set($key) {*}$capturing
}

if {$level eq "mesh_stop"} {
  # Stop n's east side abuts stop n+1's west side, so east outputs land on the
  # west inputs of a copy of this stop
  collect "east -> west" $launch(east) $capture(west)
  collect "west -> east" $launch(west) $capture(east)
  collect "scan out -> scan in" $launch(scan) $capture(scan)
} else {
  # Every path that crosses a stop's edge. Abutted paths are taken from the
  # launching stop's outputs, so that each is counted once. The net at a stop's
  # pin also reaches cells on its own side, which are left out.
  foreach stop $stops {
    foreach pin [get_pins $stop/*] {
      set group [group_of [$pin port_name]]
      if {$group eq "other"} continue
      if {[get_property $pin direction] eq "output"} {
        set sources [registers_of [get_fanin -to $pin -startpoints_only -flat -only_cells]]
        set launching [lmap name $sources { expr {[level_of $name] eq $stop ? $name : [continue]} }]
        foreach name [registers_of [get_fanout -from $pin -endpoints_only -flat -only_cells]] {
          lappend reached([level_of $name]) $name
        }
        foreach other [array names reached] {
          if {$other ne $stop} {
            collect "$stop $group -> $other" $launching $reached($other)
          }
        }
        array unset reached
      } else {
        set loads [registers_of [get_fanout -from $pin -endpoints_only -flat -only_cells]]
        set capturing [lmap name $loads { expr {[level_of $name] eq $stop ? $name : [continue]} }]
        set sources [registers_of [get_fanin -to $pin -startpoints_only -flat -only_cells]]
        set launching [lmap name $sources { expr {[level_of $name] eq "row" ? $name : [continue]} }]
        collect "row -> $stop $group" $launching $capturing
      }
    }
  }
}

puts ""
puts [format "%-26s %7s %7s %9s %9s %9s %9s %7s  %s" "launch -> capture" launch capture "setup" "hold" \
        "setup ext" "hold ext" credit "shared tree to"]
set judged [expr {$corner eq "slow" ? "setup" : "hold"}]
foreach key $keys {
  set launching [lsort -unique $launch_set($key)]
  set capturing [lsort -unique $capture_set($key)]
  lassign [spread $launching] launch_low launch_high launch_mean launch_early launch_late
  lassign [spread $capturing] capture_low capture_high capture_mean capture_early capture_late
  set common ""
  set credit 0.0
  if {$level eq "mesh_row"} {
    set common [common_point [concat $launching $capturing]]
    if {$common ne ""} {
      set pin [sta::find_pin $common]
      if {$pin eq "NULL"} { set pin [get_ports $common] }
      set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    }
  }
  set setup [expr {$launch_late - $capture_early - $credit}]
  set hold [expr {$capture_late - $launch_early - $credit}]
  set setup_extreme [expr {$launch_high - $capture_low - $credit}]
  set hold_extreme [expr {$capture_high - $launch_low - $credit}]
  set note ""
  if {[string match "*scan*" $key]} {
    # Chains leave each stop through a lockup latch, which holds the bit for
    # half a period, so the link figures do not apply to them
    set note "  not judged"
  } elseif {$judged eq "setup" && $setup > $setup_limit} {
    set note "  over $setup_limit ps"
    lappend problems [format "%s: setup clock difference %.1f ps, over %s ps" $key $setup $setup_limit]
  } elseif {$judged eq "hold" && $hold > $hold_limit} {
    set note "  over $hold_limit ps"
    lappend problems [format "%s: hold clock difference %.1f ps, over %s ps" $key $hold $hold_limit]
  }
  puts [format "%-26s %7d %7d %9.1f %9.1f %9.1f %9.1f %7.1f  %s%s" $key [llength $launching] [llength $capturing] \
          $setup $hold $setup_extreme $hold_extreme $credit [expr {$common eq "" ? "-" : $common}] $note]
}
if {![llength $keys]} {
  lappend problems "no register pairs found across the stop's edges"
}
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] registers get no $clock_name, first of them: [lrange $unclocked 0 4]"
}
puts ""
if {$judged eq "setup"} {
  puts "held to: mean late launch minus mean early capture at most $setup_limit ps (setup at SS, Plan of the mesh row, Budgets)"
} else {
  puts "held to: mean late capture minus mean early launch at most $hold_limit ps (hold at FF, Plan of the mesh row, Budgets)"
}
puts "run time [expr {[clock seconds] - $started}] s"

finish $problems
