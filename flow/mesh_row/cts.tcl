# Row clock after the tree: taps balanced to the stops, then repair

source $::env(ROW_FLOW_DIR)/clock_arrivals.tcl
source $::env(ROW_FLOW_DIR)/clock_leaves.tcl

proc ::report_row_timing {} {
  report_clock_skew -setup -include_internal_latency
  report_clock_skew -hold -include_internal_latency
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Tree buffers beside the registers they drive, before anything is measured
center_clock_leaves
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set taps [clock_taps]
report_clock_balance [clock_balance $taps {slow fast}]

# Delay ahead of each register tap
# Each tap buffer gets a chain of delay buffers from the trunk, sized at the
# slow corner from the measured arrivals. The first round adds one buffer to
# every tap that is early, which gives the delay of a buffer in place. The
# next rounds add or take off buffers until every tap is within half a buffer.
# The buffers are LVT, like the stop's tree, so that the two scale alike
# between corners. The tap buffers start at the same middle drive, so that
# the trim below can move a tap either way.
set ::clock_delay_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
dict for { tap entry } $taps {
  [$block findInst $tap] swapMaster [[ord::get_db] findMaster $::clock_delay_cell]
}
estimate_parasitics -placement
set offsets [clock_offsets $taps]
set steps {slow {} fast {}}
for { set round 1 } { $round <= 6 } { incr round } {
  set changes [dict create]
  dict for { tap offset } $offsets {
    set early [expr { -[dict get $offset slow] }]
    if { $round == 1 } {
      set count [expr { $early > $::clock_balance_limit }]
    } elseif { [llength [dict get $steps slow]] } {
      set count [expr { round($early / [median [dict get $steps slow]]) }]
    } else {
      set count 0
    }
    set count [expr { max($count, -[clock_chain_length $tap]) }]
    if { $count } {
      clock_chain $tap $count
      dict set changes $tap $count
    }
  }
  if { ![dict size $changes] } { break }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set before $offsets
  set offsets [clock_offsets $taps]
  dict for { tap count } $changes {
    foreach corner {slow fast} {
      set change [expr { ([dict get $offsets $tap $corner] - [dict get $before $tap $corner]) / $count }]
      if { $change > 0 } {
        dict lappend steps $corner $change
      }
    }
  }
}
set step_slow [expr { [llength [dict get $steps slow]] ? [median [dict get $steps slow]] : 0.0 }]
set step_fast [expr { [llength [dict get $steps fast]] ? [median [dict get $steps fast]] : 0.0 }]

# Trim each tap by the drive of its buffer, among the buffers of the same
# threshold voltage no wider than the tree's, and by one delay buffer more or
# less, to the choice that stands nearest its target in the worse corner. The
# drive moves a tap by some 10 ps either way at the slow corner, and by other
# amounts at the fast one, since a weak buffer's delay is mostly wire. A
# chain changed here changes the trunk net that other taps share, so the
# parasitics are estimated again at once. A second pass on the drive alone
# mends what legalizing moved.
proc ::trim_clock_tap { tap entry sizes } {
  set inst [[ord::get_db_block] findInst $tap]
  set trials {}
  foreach master $sizes {
    $inst swapMaster $master
    set offset [dict get [clock_offsets [dict create $tap $entry]] $tap]
    lappend trials [list $master [dict get $offset slow] [dict get $offset fast]]
  }
  return $trials
}

set tree_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
regsub {^[^_]+_} [$tree_master getName] {} suffix
set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [string match BUFx*_$suffix [$master getName]] && [$master getWidth] <= [$tree_master getWidth] } {
      lappend sizes $master
    }
  }
}
foreach pass {1 2} {
  dict for { tap entry } $taps {
    set best_off inf
    foreach trial [trim_clock_tap $tap $entry $sizes] {
      lassign $trial master slow fast
      foreach count [expr { $pass == 1 ? {0 1 -1} : 0 }] {
        if { ($count < 0 && ![clock_chain_length $tap]) || ($count && !$step_slow) } { continue }
        set off [expr { max(abs($slow + $count * $step_slow), abs($fast + $count * $step_fast)) }]
        if { $off < $best_off } {
          set best [list $master $count]
          set best_off $off
        }
      }
    }
    lassign $best master count
    [$block findInst $tap] swapMaster $master
    if { $count } {
      clock_chain $tap $count
      estimate_parasitics -placement
    }
    if { $pass == 2 } {
      puts [format "  %-24s %2d delay buffers, %-20s %5.1f ps from its target" $tap \
        [clock_chain_length $tap] [$master getName] $best_off]
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Lockup latches of the row's own chains
# A lockup latch passes its bit while the clock is low, so the edge that
# counts at it is the falling one, which the tap's delay chain and tree delay
# more than the rising edge that the taps are balanced on. In run row-5 the
# chain 8 latch, on the tree of stop 7's register tap, took its falling edge
# 85 ps after the mean of the port registers at the slow corner (45.5 ps
# allowed). Each latch gets a tap buffer of its own from the trunk node of the
# tap it sat on, and a delay chain sized so that its falling edge lands on the
# tap's target, in the worse of the two corners.
proc ::clock_fall_arrival { pin corner } {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\(\S+ v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 941 "No falling clock arrival at [get_full_name $pin] in $corner: [string trim $text]"
  }
  set edge [sta::time_sta_ui [[lindex [sta::all_clocks] 0] time fall]]
  return [expr { ($early + $late) / 2 - $edge }]
}

proc ::lockup_offsets { lockups } {
  set offsets [dict create]
  dict for { tap entry } $lockups {
    foreach corner {slow fast} {
      set target [expr { [clock_arrival [get_pins [dict get $entry stop]/clk] $corner] + [stop_insertion $corner] }]
      set arrival [clock_fall_arrival [get_pins [dict get $entry latch]/CLK] $corner]
      dict set offsets $tap $corner [expr { $arrival - $target }]
    }
  }
  return $offsets
}

set lockups [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^scan_chain(\d+)_lockup$} [$inst getName] -> chain] } { continue }
  # Up the tree to the register tap, then up its delay chain to the trunk
  set tap [[[$inst findITerm CLK] getNet] getFirstOutput]
  while { $tap ne "NULL" && ![dict exists $taps [[$tap getInst] getName]] } {
    set tap [[[[$tap getInst] findITerm A] getNet] getFirstOutput]
  }
  if { $tap eq "NULL" } {
    utl::error FLW 942 "[$inst getName] is on no register tap."
  }
  set tap [$tap getInst]
  set head [$tap findITerm A]
  while { [regexp "^clock_delay_[$tap getName]_\\d+\$" [[[[$head getNet] getFirstOutput] getInst] getName]] } {
    set head [[[[$head getNet] getFirstOutput] getInst] findITerm A]
  }
  # Behind the first delay buffer of that tap's chain, where there is one, so
  # that the trunk's leaf net, and with it the stop pin, takes no new load
  # (on the trunk itself the two latches by stop 7 made its pin 5.5 ps late)
  if { [$head getInst] ne $tap } {
    set source [[[$head getInst] getFirstOutput] getNet]
  } else {
    set source [$head getNet]
  }
  set name clock_lockup_$chain
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_cell] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set held [$source isDoNotTouch]
  $source setDoNotTouch 0
  [$buffer findITerm A] connect $source
  $source setDoNotTouch $held
  [$buffer findITerm Y] connect $net
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $net
  # Beside the latch. Beside the tap, its output ran to the latch alone: in
  # the row rebuilt on run stop-9's stop, clock_lockup_9 at (1209.2, 50.2) um
  # drove the chain 9 latch in the east end channel, 85 um east, which read
  # 63.3 ps of slew at TT on the routed row (sign-off's limit 60 ps, the find
  # step's 55). Put halfway, over a stop, the legalizer took it back to the
  # north channel by its tap, still 65 um from the latch. Here the long wire
  # ends at the buffer's input, which no clock pin limit counts, and the
  # delay chain below is placed with the buffer.
  lassign [$inst getLocation] latch_x latch_y
  $buffer setLocation $latch_x $latch_y
  $buffer setPlacementStatus PLACED
  dict set lockups $name [dict create latch [$inst getName] stop [dict get $taps [$tap getName] stop]]
  # The tap's report leaves the latch out from here on
  set pins {}
  foreach pin [dict get $taps [$tap getName] registers] {
    if { [get_full_name $pin] ne "[$inst getName]/CLK" } { lappend pins $pin }
  }
  dict set taps [$tap getName] registers $pins
}
if { [dict size $lockups] } {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set offsets [lockup_offsets $lockups]
  set steps {slow {} fast {}}
  for { set round 1 } { $round <= 4 } { incr round } {
    # The first round adds a buffer to each early latch, which measures the
    # step in both corners; later rounds take the count that leaves the
    # latch nearest its target in the worse corner
    set changes [dict create]
    dict for { tap offset } $offsets {
      if { ![llength [dict get $steps slow]] || ![llength [dict get $steps fast]] } {
        set count [expr { $round == 1 && -[dict get $offset slow] > $::clock_balance_limit }]
      } else {
        set step_slow [median [dict get $steps slow]]
        set step_fast [median [dict get $steps fast]]
        set count 0
        set best inf
        for { set trial -[clock_chain_length $tap] } { $trial <= 8 } { incr trial } {
          set off [expr { max(abs([dict get $offset slow] + $trial * $step_slow),
                              abs([dict get $offset fast] + $trial * $step_fast)) }]
          if { $off < $best - 0.5 } {
            set best $off
            set count $trial
          }
        }
      }
      if { $count } {
        clock_chain $tap $count
        dict set changes $tap $count
      }
    }
    if { ![dict size $changes] } { break }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set before $offsets
    set offsets [lockup_offsets $lockups]
    dict for { tap count } $changes {
      foreach corner {slow fast} {
        set change [expr { ([dict get $offsets $tap $corner] - [dict get $before $tap $corner]) / $count }]
        if { $change > 0 } { dict lappend steps $corner $change }
      }
    }
  }
  dict for { tap offset } $offsets {
    puts [format "  %-24s %2d delay buffers, falling edge %+6.1f ps (slow) and %+6.1f ps (fast) from its target" \
      $tap [clock_chain_length $tap] [dict get $offset slow] [dict get $offset fast]]
  }
}

# Delay buffers stay where they are from here on
foreach inst [$block getInsts] {
  if { [string match clock_delay_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
set worst [report_clock_balance [clock_balance $taps {slow fast}]]
if { $worst > $::clock_balance_limit } {
  utl::warn FLW 940 [format "A register tap stands %.1f ps from its stop's registers." $worst]
}

# Row chains leaf by leaf, as in the stop
source $::env(SCAN_SCRIPT_DIR)/scan_reorder.tcl
scan_reorder -chains 4 -first 8 -input scan_in -output scan_out -lockup DLLx1_ASAP7_75t_R \
  -report $::env(REPORTS_DIR)/scan_chains.rpt

# Port delays from the tree
# The constraints are read again now that the registers see the tree, so
# that each port delay counts from the mean arrival.
set ::clock_tree_built 1
source $::env(ROW_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_row_timing

# Repeaters on long wires
# The starvation flags and throttles run up to 650 um between the stops and
# the hub. The router took the longest of them onto M2 for 130 um behind one
# BUFx3, which came to 0.3225 ns of slew at SS once extracted (run row-7),
# while the estimate had held it 15% under the 0.32 ns limit. A repeater at
# least every 80 um keeps such a wire clear of the limit on any layer.
repair_design -max_wire_length 80 -slew_margin $::env(SLEW_MARGIN)

# Setup and hold
# Every flit input of the row counts its minimum delay of 0 ps from the mean
# arrival, and the timer shares no clock path with the reference register, so
# at the fast corner the derates on some 350 ps of tree leave the inputs 20 to
# 70 ps short, and the scan shift paths add about a thousand more endpoints.
# In BUFx2 alone that took three times the buffers used here, more than the
# channels hold, so the kit's hold buffers (HB*xp67, barred with the other
# weak cells) are freed for this repair. They also outrun the default cap of
# 20% of the cells in new buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper -max_buffer_percent 50
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# Legalize
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_row_timing
report_clock_balance [clock_balance $taps {slow fast}]
