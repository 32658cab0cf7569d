# Clock tree leaves at their registers
#
# The tree builder puts each buffer of a tree at a branch point of its
# H-tree, and the legalizer moves a point that falls over a stop to the
# nearest free site, which can be in the other channel from the registers
# that the buffer drives. In the row rebuilt on run stop-9's stop, the leaf
# buffer clkbuf_1_1__f_clock_registers_2 stood in the south channel at
# (391.4, 8.1) um and drove nine register clock pins in the north channel, at
# x 335 to 410 um and y 49 to 50 um; on the routed row the farthest of them,
# reset_stretch/stop_rst_n[1], read 73.7 ps of slew at TT against sign-off's
# 60 ps, and 72.5 ps with its driver at SLVT.
#
# center_clock_leaves moves every tree buffer that drives register clock
# pins, and whose farthest pin lies more than `reach` um away, to the centre
# of its pins' bounding box, where that shortens the farthest reach by at
# least a fifth. The buffer's input wire grows by as much, but that wire
# ends at one buffer's input, which no clock pin limit counts and the next
# buffer restores. Held cells (the trunk, the taps and their delay chains)
# are left where they are. The caller legalizes afterwards.

proc ::clock_leaf_reach { x y points } {
  set reach 0
  foreach point $points {
    lassign $point px py
    set reach [expr { max($reach, abs($px - $x) + abs($py - $y)) }]
  }
  return $reach
}

proc ::center_clock_leaves { { reach 30.0 } } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $reach]
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] 1
  }
  set moved 0
  set seen 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } { continue }
    if { [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } { continue }
    set output [$inst getFirstOutput]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } { continue }
    set points {}
    set clocked 0
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      if { [dict exists $registers $iterm] } { incr clocked }
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
    if { !$clocked } { continue }
    incr seen
    set box [$inst getBBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    set height [expr { [$box yMax] - [$box yMin] }]
    set before [clock_leaf_reach [expr { [$box xMin] + $width / 2 }] [expr { [$box yMin] + $height / 2 }] $points]
    if { $before <= $limit } { continue }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set x [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }]
    set y [expr { ([lindex $ys 0] + [lindex $ys end]) / 2 }]
    set after [clock_leaf_reach $x $y $points]
    if { $after > 0.8 * $before } { continue }
    $inst setLocation [expr { $x - $width / 2 }] [expr { $y - $height / 2 }]
    $inst setPlacementStatus PLACED
    puts [format "  %-40s reach %6.1f -> %6.1f um, to (%.1f, %.1f), %d loads" [$inst getName] \
      [ord::dbu_to_microns $before] [ord::dbu_to_microns $after] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] [llength $points]]
    incr moved
  }
  puts "Clock leaves: $moved of $seen tree buffers that drive registers moved to their loads' centre"
  return $moved
}
