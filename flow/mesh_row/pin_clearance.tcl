# Row pins clear of the power grid's via stacks
#
# The floorplan puts each north and south row pin on the track of the stop pin
# that it serves, 0.192 um deep at the die's edge. The outer rails of the
# channels lie 0.27 um inside that edge, and under every M7 strap the grid
# drops a via stack onto them, with pads on M3 to M6. A pin over such a stack
# has 0.06 um to its pad, too little for the via and jog that its wire needs
# to pass it, and detailed routing cannot mend it (run row-4: 220 of its last
# 287 markers, M3 spacing at the pads). Each pin over or beside such a pad
# is moved here, once the grid is built, to the nearest free track of its
# layer, and its wire takes its jog lower in the channel, where the rails
# stand 0.27 um apart. The pin check at the end fails on any pin still too
# close; with ROW_PIN_CHECK_ONLY set it only checks, as on an older database.

# The flow sources hooks inside a procedure: the shapes and the reach are
# shared with the procedures below as globals
global keep_out reach
set block [ord::get_db_block]
set die [$block getDieArea]
set reach [ord::microns_to_dbu 1.0]

# Supply shapes within reach of the die's edges, by layer. A via counts on
# its top and bottom layers with its whole outline.
array set keep_out {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox yMin] > [$die yMin] + $reach && [$sbox yMax] < [$die yMax] - $reach
           && [$sbox xMin] > [$die xMin] + $reach && [$sbox xMax] < [$die xMax] - $reach } {
        continue
      }
      set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } { set via [$sbox getBlockVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      # Filed by 1 um bins of x, so that a pin looks only at its own
      foreach layer $layers {
        for { set bin [expr { [$sbox xMin] / $reach }] } { $bin <= [$sbox xMax] / $reach } { incr bin } {
          lappend keep_out($layer,$bin) $rect
        }
      }
    }
  }
}

# Distance between two rectangles along x and along y (0 where they overlap)
proc gaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr { max(0, max($bx0 - $ax1, $ax0 - $bx1)) }] [expr { max(0, max($by0 - $ay1, $ay0 - $by1)) }]]
}

# A pin is too close where a supply shape on its layer lies within reach of
# it and less than one pitch of the layer from its column. Its wire must pass
# such a pad straight, since the gap between pin and rail, 0.06 um, leaves no
# room for a via and a jog.
proc too_close { layer rect } {
  global keep_out reach
  set clearance [[[ord::get_db_tech] findLayer $layer] getPitch]
  lassign $rect x0 y0 x1 y1
  for { set bin [expr { ($x0 - $clearance) / $reach }] } { $bin <= ($x1 + $clearance) / $reach } { incr bin } {
    if { ![info exists keep_out($layer,$bin)] } { continue }
    foreach shape $keep_out($layer,$bin) {
      lassign [gaps $rect $shape] dx dy
      if { $dx < $clearance && $dy < $reach } { return 1 }
    }
  }
  return 0
}

proc pin_rect { bpin } {
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# Pins on the north and south edges, by edge and layer, with the tracks they
# take
set pins {}
array set taken {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {SIGNAL CLOCK} } { continue }
  foreach bpin [$bterm getBPins] {
    lassign [pin_rect $bpin] layer rect
    lassign $rect x0 y0 x1 y1
    if { $y1 == [$die yMax] } {
      set edge north
    } elseif { $y0 == [$die yMin] } {
      set edge south
    } else {
      continue
    }
    lappend pins [list $bterm $bpin $edge $layer $rect]
    set taken($edge,$layer,[expr { ($x0 + $x1) / 2 }]) 1
  }
}

set moved 0
set longest 0
if { ![info exists ::env(ROW_PIN_CHECK_ONLY)] } {
  foreach entry $pins {
    lassign $entry bterm bpin edge layer rect
    if { ![too_close $layer $rect] } { continue }
    lassign $rect x0 y0 x1 y1
    set half [expr { ($x1 - $x0) / 2 }]
    set at [expr { $x0 + $half }]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    set index [lsearch -sorted -integer -bisect $tracks $at]
    # Nearest free track, alternating west and east
    set found ""
    for { set step 1 } { $step < 64 && $found eq "" } { incr step } {
      foreach side {-1 1} {
        set try [expr { $index + $side * $step }]
        if { $try < 0 || $try >= [llength $tracks] } { continue }
        set x [lindex $tracks $try]
        if { [info exists taken($edge,$layer,$x)] } { continue }
        set candidate [list [expr { $x - $half }] $y0 [expr { $x + $half }] $y1]
        if { [too_close $layer $candidate] } { continue }
        set found $x
        break
      }
    }
    if { $found eq "" } {
      utl::error FLW 907 "No free $layer track near [$bterm getName] clears the grid's via stacks."
    }
    set box [lindex [$bpin getBoxes] 0]
    set tech_layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $tech_layer [expr { $found - $half }] $y0 [expr { $found + $half }] $y1
    unset taken($edge,$layer,$at)
    set taken($edge,$layer,$found) 1
    set longest [expr { max($longest, abs($found - $at)) }]
    incr moved
  }
}

# Check: no north or south pin over or beside a supply shape on its layer
set close {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {SIGNAL CLOCK} } { continue }
  foreach bpin [$bterm getBPins] {
    lassign [pin_rect $bpin] layer rect
    if { [too_close $layer $rect] } {
      lappend close [$bterm getName]
    }
  }
}
if { [llength $close] } {
  utl::error FLW 908 "[llength $close] row pins lie over or beside a supply shape on their layer, the first [lindex $close 0]."
}
puts "Row pins: $moved of [llength $pins] north and south pins moved off the grid's via stacks, by up to [format %.3f [ord::dbu_to_microns $longest]] um; none over or beside a supply shape"
