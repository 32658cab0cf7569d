# Scan chains traced through a netlist in OpenSTA and held to the stitch reports

set level $::env(SCAN_LEVEL)
set stop_chains 8
set row_chains 12
set stops 8
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Names in the report are database names, in the netlist they may carry
# escapes
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Report: the header, one line per chain, a blank line, one order line per chain
proc read_report {path first count} {
  if {![file readable $path]} {
    error "no stitch report $path"
  }
  set file [open $path r]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  if {[lindex $lines 0] ne "chain input output flops inversions polarity"} {
    error "$path: unexpected header '[lindex $lines 0]'"
  }
  set chains [dict create]
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^order (\d+) (.*)$} $line -> index names]} {
      if {![dict exists $chains $index]} {
        error "$path: order line for chain $index, which has no chain line"
      }
      set order {}
      foreach name [split $names " "] {
        lappend order [plain_name $name]
      }
      dict set chains $index order $order
    } elseif {[regexp {^(\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+) (inverted|same)$} $line \
                 -> index input output length inversions polarity]} {
      if {$input != $index || $output != $index} {
        error "$path: chain $index runs from scan_in\[$input\] to scan_out\[$output\]"
      }
      if {($inversions % 2 == 1) != ($polarity eq "inverted")} {
        error "$path: chain $index has $inversions inversions but polarity $polarity"
      }
      dict set chains $index [dict create length $length parity [expr {$inversions % 2}] order {}]
    } else {
      error "$path: cannot read line '$line'"
    }
  }
  for {set index $first} {$index < $first + $count} {incr index} {
    if {![dict exists $chains $index]} {
      error "$path: no chain $index"
    }
    set length [dict get $chains $index length]
    set names [llength [dict get $chains $index order]]
    if {$names != $length} {
      error "$path: chain $index has $length flops but its order line names $names"
    }
  }
  if {[dict size $chains] != $count} {
    error "$path: [dict size $chains] chains, expected $count"
  }
  return $chains
}

proc parity_name {parity} {
  return [expr {$parity ? "inverted" : "same"}]
}

# Expected chains of the level, from the reports alone
set stop_report [read_report $::env(SCAN_STOP_REPORT) 0 $stop_chains]
if {$level eq "mesh_stop"} {
  set chains $stop_chains
  set expected $stop_report
} elseif {$level eq "mesh_row"} {
  # Row chain k runs through chain k of stop0 to stop7 in turn
  set chains $row_chains
  set expected [read_report $::env(SCAN_ROW_REPORT) $stop_chains [expr {$row_chains - $stop_chains}]]
  for {set index 0} {$index < $stop_chains} {incr index} {
    set order {}
    for {set stop 0} {$stop < $stops} {incr stop} {
      foreach name [dict get $stop_report $index order] {
        lappend order stop$stop/$name
      }
    }
    set length [dict get $stop_report $index length]
    set parity [dict get $stop_report $index parity]
    dict set expected $index [dict create length [expr {$stops * $length}] \
      parity [expr {($stops * $parity) % 2}] order $order]
  }
} else {
  error "unknown level $level"
}

# Lengths and parities for the testbench, one "chain length parity" line each
set file [open $::env(SCAN_EXPECT) w]
for {set index 0} {$index < $chains} {incr index} {
  puts $file "$index [dict get $expected $index length] [dict get $expected $index parity]"
}
close $file

# Cells
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
}

# Linking frees the netlist, so each level reads its files again
proc link_level {top} {
  foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top
}

proc output_net {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "[get_full_name $cell] has [llength $pins] outputs"
  }
  set pin [lindex $pins 0]
  return [list [get_nets -quiet -of_objects $pin] [get_property $pin lib_pin_name]]
}

# Scan inputs reached from a net through buffers and inverters, each as
# {kind name parity}: flop SI pins, lockup latch D pins, stop scan_in pins
# and scan_out ports. Other loads are functional.
proc scan_loads {net parity visited} {
  set loads {}
  foreach port [get_ports -quiet -of_objects $net] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "output" && [regexp {^scan_out\[\d+\]$} $name]} {
      lappend loads [list port $name $parity]
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin is_hierarchical]} {
      if {[regexp {^(.*)/scan_in\[(\d+)\]$} $name -> instance index]} {
        lappend loads [list stop $instance/$index $parity]
      }
      continue
    }
    set port [get_property $pin lib_pin_name]
    set master [get_lib_cells -of_objects $cell]
    if {[$master is_buffer] || [$master is_inverter]} {
      lassign [output_net $cell] next
      if {$next eq "" || [dict exists $visited [get_full_name $next]]} {
        continue
      }
      dict set visited [get_full_name $next] 1
      set next_parity [expr {$parity ^ [$master is_inverter]}]
      lappend loads {*}[scan_loads $next $next_parity $visited]
    } elseif {$port eq "SI"} {
      lappend loads [list flop [get_full_name $cell] $parity]
    } elseif {$port eq "D" && [regexp {^D[HL]Lx} [get_property $cell ref_name]]} {
      lappend loads [list latch [get_full_name $cell] $parity]
    }
  }
  return $loads
}

# One chain from its scan_in net, with stops as boxes described by their own
# traced chains. Returns {output length parity order latches}.
proc trace_chain {input_net limit stop_map} {
  set net $input_net
  set parity 0
  set order {}
  set latches 0
  while {1} {
    if {$net eq ""} {
      error "the chain ends on an open pin after [llength $order] flops"
    }
    set loads [scan_loads $net 0 [dict create [get_full_name $net] 1]]
    if {[llength $loads] == 0} {
      error "the chain ends on net [get_full_name $net] after [llength $order] flops"
    }
    if {[llength $loads] > 1} {
      set names {}
      foreach load $loads {
        lappend names [lindex $load 1]
      }
      error "net [get_full_name $net] feeds [llength $loads] scan inputs ([join $names {, }]) after [llength $order] flops"
    }
    lassign [lindex $loads 0] kind name path_parity
    set parity [expr {$parity ^ $path_parity}]
    switch $kind {
      port {
        return [list $name [llength $order] $parity $order $latches]
      }
      flop {
        lappend order [plain_name $name]
        lassign [output_net [get_cells $name]] net pin
        if {$pin eq "QN"} {
          set parity [expr {!$parity}]
        }
      }
      latch {
        incr latches
        lassign [output_net [get_cells $name]] net
      }
      stop {
        regexp {^(.*)/(\d+)$} $name -> instance index
        if {![dict exists $stop_map $index]} {
          error "$instance has no traced chain from scan_in\[$index\]"
        }
        lassign [dict get $stop_map $index] output length stop_parity stop_order stop_latches
        if {![regexp {\[(\d+)\]$} $output -> output_index]} {
          error "$instance chain $index ends at $output"
        }
        foreach flop $stop_order {
          lappend order [plain_name $instance]/$flop
        }
        set parity [expr {$parity ^ $stop_parity}]
        incr latches $stop_latches
        set net [get_nets -quiet -of_objects [get_pins "$instance/scan_out\[$output_index\]"]]
      }
    }
    if {[llength $order] > $limit} {
      error "more than $limit flops, the chain loops"
    }
  }
}

proc count_cells {pattern} {
  set count 0
  foreach cell [get_cells -quiet *] {
    if {[regexp $pattern [get_property $cell ref_name]]} {
      incr count
    }
  }
  return $count
}

proc scan_flops {} {
  return [count_cells {^SDF}]
}

# The input port that drives a net through buffers and inverters, with the
# inversions on the way. Anything else that drives it is named instead.
proc driving_port {net} {
  global driver_cache
  if {$net eq ""} {
    return [list "no net" 0]
  }
  set name [get_full_name $net]
  if {[info exists driver_cache($name)]} {
    return $driver_cache($name)
  }
  set result [list "no driver of $name" 0]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set result [list [get_full_name $port] 0]
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin is_hierarchical]} {
      set result [list "[get_full_name $pin]" 0]
      continue
    }
    set master [get_lib_cells -of_objects $cell]
    if {[$master is_buffer] || [$master is_inverter]} {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      lassign [driving_port [get_nets -quiet -of_objects $input]] port inversions
      set result [list $port [expr {$inversions + [$master is_inverter]}]]
    } else {
      set result [list "[get_full_name $cell] ([get_property $cell ref_name])" 0]
    }
  }
  set driver_cache($name) $result
  return $result
}

# Every scan flop and clock gate takes SE, and every stop its scan_en, from
# the scan_en port without inversion
proc check_scan_enable {top} {
  set checked 0
  set wrong 0
  foreach cell [get_cells -quiet *] {
    set reference [get_property $cell ref_name]
    if {[regexp {^(SDF|ICG)} $reference]} {
      set pin_name SE
    } elseif {$reference eq "mesh_stop"} {
      set pin_name scan_en
    } else {
      continue
    }
    set enable ""
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[regexp "/$pin_name\$" [get_full_name $pin]]} {
        set enable $pin
      }
    }
    incr checked
    if {$enable eq ""} {
      lassign [list "no $pin_name pin" 0] port inversions
    } else {
      lassign [driving_port [get_nets -quiet -of_objects $enable]] port inversions
    }
    if {$port ne "scan_en" || $inversions % 2} {
      incr wrong
      if {$wrong <= 5} {
        fail "$top [plain_name [get_full_name $cell]] takes $pin_name from $port with $inversions inversions"
      }
    }
  }
  if {$wrong > 5} {
    fail "$top: [expr {$wrong - 5}] more cells without scan_en"
  }
  puts "trace $top scan enable: $checked flops, clock gates and stops, [expr {$checked - $wrong}] on scan_en"
}

# Trace every chain of the linked top and compare with the expected chains
proc check_chains {top chains expected stop_map} {
  set limit [expr {[scan_flops] + 100000}]
  set map [dict create]
  set flops 0
  for {set index 0} {$index < $chains} {incr index} {
    set net [get_nets -quiet "scan_in\[$index\]"]
    if {[catch {trace_chain $net $limit $stop_map} traced]} {
      fail "$top chain $index: $traced"
      continue
    }
    lassign $traced output length parity order latches
    dict set map $index $traced
    set want [dict get $expected $index]
    set result pass
    if {$output ne "scan_out\[$index\]"} {
      fail "$top chain $index ends at $output"
      set result FAIL
    }
    if {$length != [dict get $want length] || $parity != [dict get $want parity]} {
      fail "$top chain $index has $length flops, [parity_name $parity], the report has\
        [dict get $want length], [parity_name [dict get $want parity]]"
      set result FAIL
    }
    set want_order [dict get $want order]
    for {set position 0} {$position < [llength $order]} {incr position} {
      if {[lindex $order $position] ne [lindex $want_order $position]} {
        fail "$top chain $index flop $position is [lindex $order $position],\
          the report has '[lindex $want_order $position]'"
        set result FAIL
        break
      }
    }
    if {$latches == 0} {
      fail "$top chain $index has no lockup latch"
      set result FAIL
    }
    incr flops $length
    puts "trace $top chain $index: scan_in\[$index\] to $output, $length flops, [parity_name $parity],\
      $latches lockup latches: $result"
  }
  return [list $map $flops]
}

# The stop alone first, since the row's chains 0 to 7 pass through it
link_level mesh_stop
lassign [check_chains mesh_stop $stop_chains $stop_report {}] stop_map stop_flops
check_scan_enable mesh_stop
set stop_total [scan_flops]
if {$stop_flops != $stop_total} {
  fail "mesh_stop: [expr {$stop_total - $stop_flops}] of $stop_total scan flops are on no whole chain"
}

if {$level eq "mesh_row"} {
  link_level mesh_row
  set instances [count_cells {^mesh_stop$}]
  if {$instances != $stops} {
    fail "mesh_row holds $instances stops, expected $stops"
  }
  lassign [check_chains mesh_row $chains $expected $stop_map] row_map row_flops
  check_scan_enable mesh_row
  set row_total [expr {[scan_flops] + $stops * $stop_total}]
  if {$row_flops != $row_total} {
    fail "mesh_row: [expr {$row_total - $row_flops}] of $row_total scan flops are on no whole chain"
  }
}

if {$failures} {
  puts "SCAN TRACE FAIL"
  exit 1
}
puts "SCAN TRACE PASS"
