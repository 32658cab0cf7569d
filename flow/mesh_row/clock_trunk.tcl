# Row clock trunk: an H-tree along the north channel, and the register taps

set block [ord::get_db_block]

# The lockup latches were held at their size through placement. The taps
# below reconnect their clock pins, which dont_touch forbids.
foreach inst [$block getInsts] {
  if { [string match scan_chain*_lockup [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
if { $buffer_master eq "NULL" } {
  utl::error FLW 920 "No clock buffer [lindex $::env(CTS_BUF_LIST) 0] in the libraries."
}

# Clock wire estimate
# The platform's clock wire is 51 ohm/um, far above the M4 to M7 wires that
# the trunk and the trees are routed on (MIN_CLK_ROUTING_LAYER).
set_wire_rc -clock -layer M5

# Stop clock pins, west to east
set stop_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm clk]
    if { $iterm eq "NULL" } {
      utl::error FLW 921 "[$inst getName] has no clk pin."
    }
    set box [$iterm getBBox]
    lappend stop_pins [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $iterm]
  }
}
set stop_pins [lsort -integer -index 0 $stop_pins]
set leaves [lmap entry $stop_pins { lindex $entry 0 }]
set stop_pins [lmap entry $stop_pins { lindex $entry 1 }]
set stop_count [llength $stop_pins]
if { $stop_count < 2 || ($stop_count & ($stop_count - 1)) } {
  utl::error FLW 922 "An H-tree needs a power of two stops, found $stop_count."
}
set west_edge [[[[lindex $stop_pins 0] getInst] getBBox] xMin]
set east_edge [[[[lindex $stop_pins end] getInst] getBBox] xMax]

# Clock multiplexer, the driver of the stops' clock net
set clock_net [[lindex $stop_pins 0] getNet]
foreach iterm $stop_pins {
  if { [$iterm getNet] ne $clock_net } {
    utl::error FLW 923 "[[$iterm getInst] getName]/clk is not on [$clock_net getName]."
  }
}
set mux_output [$clock_net getFirstOutput]
if { $mux_output eq "NULL" || ![string match clock_select/* [[$mux_output getInst] getName]] } {
  utl::error FLW 924 "[$clock_net getName] is not driven by the clock multiplexer."
}
set mux [$mux_output getInst]

# North channel rows, south to north
set north_edge 0
foreach iterm $stop_pins {
  set north_edge [expr { max($north_edge, [[[$iterm getInst] getBBox] yMax]) }]
}
set channel_rows {}
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] >= $north_edge } {
    lappend channel_rows [list [[$row getBBox] yMin] $row]
  }
}
set ::clock_channel_rows [lmap entry [lsort -integer -index 0 $channel_rows] { lindex $entry 1 }]
if { ![llength $::clock_channel_rows] } {
  utl::error FLW 925 "No placement row north of the stops."
}

# Sites taken by fixed cells, by row
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::clock_taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Fix a cell on the free site nearest to x, in the channel row given
# (counted from the stops' edge) or else the nearest row with room
proc place_clock_cell { inst x wanted_row } {
  set width [[$inst getMaster] getWidth]
  set order {}
  set index 0
  foreach row $::clock_channel_rows {
    lappend order [list [expr { abs($index - $wanted_row) }] $row]
    incr index
  }
  foreach entry [lsort -integer -index 0 $order] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    set start [expr { [$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site }]
    for { set step 0 } { $step < 400 } { incr step } {
      foreach sign {1 -1} {
        set left [expr { $start + $sign * $step * $site }]
        set right [expr { $left + $width }]
        if { $left < [$box xMin] || $right > [$box xMax] } { continue }
        set free 1
        if { [info exists ::clock_taken($y)] } {
          foreach span $::clock_taken($y) {
            if { $left < [lindex $span 1] && $right > [lindex $span 0] } {
              set free 0
              break
            }
          }
        }
        if { $free } {
          $inst setOrient [$row getOrient]
          $inst setLocation $left $y
          $inst setPlacementStatus FIRM
          lappend ::clock_taken($y) [list $left $right]
          return
        }
      }
    }
  }
  utl::error FLW 926 "No free site for [$inst getName] near x [ord::dbu_to_microns $x] um."
}

# A clock buffer and the net it drives, both named after it
proc clock_buffer { name input x row { trunk 1 } } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::clock_buffer_master $name]
  place_clock_cell $inst $x $row
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if { $trunk } {
    lappend ::clock_trunk_cells $inst
    lappend ::clock_trunk_nets $net
  }
  return $net
}
set ::clock_buffer_master $buffer_master
set ::clock_trunk_cells {}
set ::clock_trunk_nets [list $clock_net]

# Channel rows by use: register taps next to the stop pins, the root's
# branches above them and the lower levels at the top
set tap_row 0
set root_row 3
set branch_row 4

# Tap points: the stop pins, then the midpoints of each pair up to the root.
# Every branch of one level must be equally long, or the tree is no H-tree.
set levels [list $leaves]
while { [llength [lindex $levels end]] > 1 } {
  set points {}
  set lengths {}
  foreach { west east } [lindex $levels end] {
    lappend points [expr { ($west + $east) / 2 }]
    lappend lengths [expr { ($east - $west) / 2 }]
  }
  if { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > [ord::microns_to_dbu 0.1] } {
    utl::error FLW 927 "Branches of one level differ in length: [lmap length $lengths { ord::dbu_to_microns $length }] um."
  }
  lappend levels $points
}
set root_x [lindex $levels end 0]

# Root, with the multiplexer moved beside it
set root_net [clock_buffer clock_root $clock_net $root_x $root_row]
place_clock_cell $mux $root_x $root_row

# Branches, level by level from the root. Each is cut into equal segments of
# at most 100 um with a repeater at each cut, so every stop pin sees the same
# chain of stages and wire.
set segment_limit [ord::microns_to_dbu 100]
set level_names {clock_root clock_half clock_quarter clock_eighth}
set nodes [list [list $root_x $root_net $clock_net]]
set repeaters 0
for { set depth 1 } { $depth < [llength $levels] } { incr depth } {
  set children [lindex $levels end-$depth]
  set row [expr { $depth == 1 ? $root_row : $branch_row }]
  set next {}
  foreach node $nodes { west east } $children {
    lassign $node parent_x parent_net parent_input
    foreach child_x [list $west $east] {
      set segments [expr { max(1, int(ceil(double(abs($child_x - $parent_x)) / $segment_limit))) }]
      set net $parent_net
      for { set i 1 } { $i < $segments } { incr i } {
        set x [expr { $parent_x + ($child_x - $parent_x) * $i / $segments }]
        set net [clock_buffer clock_repeater_[incr repeaters] $net $x $row]
      }
      if { $depth < [llength $levels] - 1 } {
        set input $net
        set net [clock_buffer [lindex $level_names $depth]_[llength $next] $net $child_x $branch_row]
        lappend next [list $child_x $net $input]
      } else {
        lappend next [list $child_x $net $parent_x $parent_input]
      }
    }
  }
  set nodes $next
}

# Stop pins onto the leaves, each through a buffer of its own beside the pin.
# Hung straight on the leaf nets, whose branches each reach two stops some
# 80 um apart, the stops' clock pins saw 63 to 93 ps of slew at SS on the
# extracted row of run row-7, where the stop's views are written with a sharp
# clock edge at the pin.
set index 0
foreach iterm $stop_pins node $nodes {
  set pin_net [clock_buffer clock_leaf_$index [lindex $node 1] [lindex $node 0] $tap_row]
  $iterm disconnect
  $iterm connect $pin_net
  incr index
}

# Register taps. Every register left on the multiplexer's net joins the tap
# of the stop it sits over. The row-end stages in the end channels, some 80 um
# beyond the end stops' pins, get taps of their own beside those of the end
# stops, and so do the hub, the multiplexer and the reset synchronizer in the
# centre region. On stop 3's tap the hub's flag registers were 7 of 24 flops,
# and the flag paths into them read 103 to 119 ps of clock difference at SS,
# against 41 to 84 ps for the stops' own north and south paths (clock report
# of run row-7). Each tap is balanced to the stop's insertion delay after the
# tree.
#
# Clock gates get taps of their own, one level up the trunk at the stops'
# four-tap point, and drive their gates without a tree above them. A gated
# register sits behind the tap, the gate and a tree of three levels, which at
# a leaf would clock it 10 to 30 ps after the stop's registers at the slow
# corner, too late for any delay to mend.
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] 1
}

set taps [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] || [$inst getName] eq "clock_root" } { continue }
  if { [dict exists $registers $iterm] } {
    set kind registers
  } elseif { [$inst getFirstOutput] ne "NULL" } {
    set kind gates
  } else {
    utl::error FLW 929 "[$inst getName]/[[$iterm getMTerm] getName] takes the clock as data."
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set leaf 0
  for { set i 1 } { $i < $stop_count } { incr i } {
    if { abs([lindex $leaves $i] - $x) < abs([lindex $leaves $leaf] - $x) } { set leaf $i }
  }
  set end [expr { $x < $west_edge || $x > $east_edge ? "_end" : "" }]
  if { [regexp {^(hub|clock_select|reset_synchronizer)/} [$inst getName]] } {
    set end _centre
  }
  dict lappend taps "$kind $leaf $end" $iterm
}

set tap_nets {}
foreach key [lsort [dict keys $taps]] {
  lassign $key kind leaf end
  if { $kind eq "registers" } {
    lassign [lindex $nodes $leaf] x input
    set row $tap_row
  } else {
    lassign [lindex $nodes $leaf] - - x input
    set row [expr { $tap_row + 1 }]
  }
  set net [clock_buffer clock_${kind}_$leaf$end $input $x $row 0]
  foreach iterm [dict get $taps $key] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
}

# Nets below the clock gates, which get trees only if they are named too
set gated_nets {}
set pending [lmap name $tap_nets { $block findNet $name }]
while { [llength $pending] } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [dict exists $registers $iterm] } { continue }
    set output [[$iterm getInst] getFirstOutput]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend gated_nets [[$output getNet] getName]
      lappend pending [$output getNet]
    }
  }
}

# Trunk held for repair and the tree builder, on double spacing. A double
# width is no legal wire on ASAP7: in run row-5 it left 60 router markers and
# 96 width and bend errors in the deck on M4 and M5. The register taps stay
# free, since the tree builder rebuilds their nets.
global_connect
create_ndr -name clock_trunk -spacing *2
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
foreach inst $::clock_trunk_cells {
  $inst setDoNotTouch 1
}

# Trees only below the register taps and the clock gates. Without the list
# the builder would buffer the trunk again. The flags that the flow would have
# used are repeated, because CTS_ARGS replaces them, all but the wire repair:
# it puts repeaters on the gates' taps, or stops on a held net.
set tree_nets [concat [lsearch -all -inline $tap_nets clock_registers_*] $gated_nets]
set arguments [list -clk_nets [join $tree_nets] -sink_clustering_enable]
foreach { variable flag } {
  CTS_BUF_LIST -buf_list
  CTS_BUF_DISTANCE -distance_between_buffers
  CTS_CLUSTER_SIZE -sink_clustering_size
  CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
  CTS_LIB_NAME -library
} {
  if { [env_var_exists_and_non_empty $variable] } {
    lappend arguments $flag $::env($variable)
  }
}
set ::env(CTS_ARGS) $arguments

# Trunk report
puts "Clock trunk: [llength $::clock_trunk_cells] [$buffer_master getName], root at x [ord::dbu_to_microns $root_x] um"
foreach inst [concat [list $mux] $::clock_trunk_cells [lmap name $tap_nets { $block findInst $name }]] {
  lassign [$inst getLocation] x y
  set output [$inst getFirstOutput]
  puts [format "  %-24s %-22s x %9.3f  y %6.3f  %4d loads on %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr { [llength [[$output getNet] getITerms]] - 1 }] \
    [[$output getNet] getName]]
}
puts "Clock trees below [expr { [llength $tree_nets] - [llength $gated_nets] }] register taps and [llength $gated_nets] clock gates"
