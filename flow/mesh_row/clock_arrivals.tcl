# Clock arrivals at the stop pins and the row's register taps, at each corner

# Insertion delay of the stop in one corner: the rising clock tree path of its
# clock pin in the corner's view, midway between the min and max paths. A view
# written before the stop's tree has none.
proc stop_insertion { corner } {
  if { [info exists ::stop_insertion($corner)] } {
    return $::stop_insertion($corner)
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set master [[$inst getMaster] getName]
      break
    }
  }
  set variable "[string toupper $corner]_LIB_FILES"
  if { ![info exists ::env($variable)] } {
    utl::error FLW 930 "No $variable for the $corner corner."
  }
  foreach file $::env($variable) {
    if { [file extension $file] ne ".lib" } { continue }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if { ![regexp [format {cell *\("?%s"?\)} $master] $text] } { continue }
    set paths {}
    foreach side {min max} {
      set pattern [format {timing_type *: *%s_clock_tree_path *;\s*cell_rise\([^)]*\) *\{\s*values\("([-0-9.e]+)"\)} $side]
      if { [regexp $pattern $text -> value] } {
        lappend paths $value
      }
    }
    if { [llength $paths] != 2 } {
      utl::error FLW 931 "$file has no min and max clock tree path for $master."
    }
    if { [lindex $paths 1] <= 0.0 } {
      utl::error FLW 932 "$file has no clock tree delay; it was written before the stop's tree."
    }
    set ::stop_insertion($corner) [expr { ([lindex $paths 0] + [lindex $paths 1]) / 2 }]
    return $::stop_insertion($corner)
  }
  utl::error FLW 933 "No view of $master among the $corner libraries."
}

# Arrival of the rising clock edge at a pin in one corner, midway between the
# early and the late arrival
proc clock_arrival { pin corner } {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 934 "No rising clock arrival at [get_full_name $pin] in $corner: [string trim $text]"
  }
  return [expr { ($early + $late) / 2 }]
}

# Register taps: each tap buffer, the stop it serves and the register clock
# pins below it. Taps numbered n serve the n-th stop from the west.
proc clock_taps { } {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] $pin
  }
  set stops {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend stops [list [[[$inst findITerm clk] getBBox] xMin] [$inst getName]]
    }
  }
  set stops [lmap entry [lsort -integer -index 0 $stops] { lindex $entry 1 }]

  set taps [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^clock_(registers|gates)_(\d+)(_end|_centre)?$} [$inst getName] -> kind index] } { continue }
    if { $index >= [llength $stops] } {
      utl::error FLW 935 "[$inst getName] has no stop."
    }
    set stop [lindex $stops $index]

    # Down to the registers
    set sinks {}
    set pending [list [[$inst getFirstOutput] getNet]]
    while { [llength $pending] } {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { continue }
        if { [dict exists $registers $iterm] } {
          lappend sinks [dict get $registers $iterm]
          continue
        }
        set output [[$iterm getInst] getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    if { ![llength $sinks] } {
      utl::error FLW 936 "[$inst getName] reaches no register."
    }
    dict set taps [$inst getName] [dict create stop $stop registers $sinks]
  }
  if { ![dict size $taps] } {
    utl::error FLW 937 "No register tap in the design; the trunk hook makes them."
  }
  return $taps
}

# Per corner and tap: the stop, its pin's arrival, the target (that arrival
# plus the stop's insertion delay) and the registers' mean, min and max
proc clock_balance { taps corners } {
  set result [dict create]
  foreach corner $corners {
    set insertion [stop_insertion $corner]
    dict for { tap entry } $taps {
      set stop [dict get $entry stop]
      set pin_arrival [clock_arrival [get_pins $stop/clk] $corner]
      set arrivals [lmap pin [dict get $entry registers] { clock_arrival $pin $corner }]
      dict set result $corner $tap [dict create stop $stop pin $pin_arrival insertion $insertion \
        target [expr { $pin_arrival + $insertion }] \
        mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] \
        min [tcl::mathfunc::min {*}$arrivals] max [tcl::mathfunc::max {*}$arrivals] \
        count [llength $arrivals]]
    }
  }
  return $result
}

# Report of the stop pins and the taps. Returns the largest distance of a
# tap's mean from its target.
proc report_clock_balance { balance } {
  set worst 0.0
  dict for { corner taps } $balance {
    set pins [dict create]
    dict for { tap entry } $taps {
      dict set pins [dict get $entry stop] [dict get $entry pin]
    }
    set first [lindex [dict values $taps] 0]
    puts "Clock at the $corner corner (ps, midway between early and late arrival)"
    puts [format "  stop insertion delay from its view %.1f" [dict get $first insertion]]
    foreach stop [lsort -dictionary [dict keys $pins]] {
      puts [format "  %-8s clk %8.1f" $stop [dict get $pins $stop]]
    }
    set values [dict values $pins]
    puts [format "  stop pins spread over %.1f" [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]]
    puts [format "  %-24s %-6s %5s %8s %8s %8s %8s %8s" tap stop flops target mean min max "off"]
    dict for { tap entry } $taps {
      set off [expr { [dict get $entry mean] - [dict get $entry target] }]
      set worst [expr { max($worst, abs($off)) }]
      puts [format "  %-24s %-6s %5d %8.1f %8.1f %8.1f %8.1f %+8.1f" $tap [dict get $entry stop] \
        [dict get $entry count] [dict get $entry target] [dict get $entry mean] [dict get $entry min] \
        [dict get $entry max] $off]
    }
  }
  return $worst
}

# Lengthen (count > 0) or shorten the chain of delay buffers between a tap
# buffer and the trunk by count buffers, at the trunk's end
proc ::clock_chain { tap count } {
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  lassign [$inst getLocation] x y
  for { set i 0 } { $i < abs($count) } { incr i } {
    set head [$inst findITerm A]
    while { [regexp "^clock_delay_${tap}_\\d+\$" [[[[$head getNet] getFirstOutput] getInst] getName]] } {
      set head [[[[$head getNet] getFirstOutput] getInst] findITerm A]
    }
    set trunk [$head getNet]
    $trunk setDoNotTouch 0
    if { $count > 0 } {
      set name clock_delay_${tap}_[incr ::clock_delays($tap)]
      while { [$block findInst $name] ne "NULL" } {
        set name clock_delay_${tap}_[incr ::clock_delays($tap)]
      }
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_cell] $name]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      $head disconnect
      $head connect $net
      [$delay findITerm A] connect $trunk
      [$delay findITerm Y] connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
    } elseif { [$head getInst] ne $inst } {
      set delay [$head getInst]
      set net [[$delay getFirstOutput] getNet]
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          $iterm disconnect
          $iterm connect $trunk
        }
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
    }
    $trunk setDoNotTouch 1
  }
}

proc ::clock_chain_length { tap } {
  set names [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
  return [llength [lsearch -all -regexp $names "^clock_delay_${tap}_\\d+\$"]]
}

# How far each tap's mean stands from its target in each corner (ps, late
# positive)
proc ::clock_offsets { taps } {
  set offsets [dict create]
  dict for { corner entries } [clock_balance $taps {slow fast}] {
    dict for { tap entry } $entries {
      dict set offsets $tap $corner [expr { [dict get $entry mean] - [dict get $entry target] }]
    }
  }
  return $offsets
}

proc ::median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# A tap's mean may stand this far from its target, a little under the delay
# of one delay buffer at the slow corner
set ::clock_balance_limit 15.0

# Alone, on a saved database, this file prints the report and fails on any
# tap off its target. From the repository root:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/mesh_row/config.mk WORK_HOME=... \
#     run RUN_SCRIPT=$PWD/flow/mesh_row/clock_arrivals.tcl CLOCK_REPORT_ODB=4_cts.odb
# (add SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' for its exit status)
if { [info exists ::env(CLOCK_REPORT_ODB)] && [[ord::get_db] getChip] eq "NULL" } {
  if { [catch {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(CLOCK_REPORT_ODB) [expr { [info exists ::env(CLOCK_REPORT_SDC)] ? $::env(CLOCK_REPORT_SDC) : "4_cts.sdc" }]
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set worst [report_clock_balance [clock_balance [clock_taps] $::env(CORNERS)]]
  } message] } {
    puts "FAIL: clock arrivals not measured ($message, see the error above)"
    exit 1
  }
  if { $worst > $::clock_balance_limit } {
    puts [format "FAIL: a register tap stands %.1f ps from its stop's registers, over %.1f ps" $worst $::clock_balance_limit]
    exit 1
  }
  puts [format "PASS: every register tap within %.1f ps of its stop's registers" $worst]
}
