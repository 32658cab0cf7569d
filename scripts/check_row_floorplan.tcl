# Floorplan targets of the row: channels, stop placement and SLVT share
# (openroad -exit; ROW_ODB names the database)

set channel_limit 10.0
set slvt_limit 32.0
set stop_count 8

set misses 0
proc verdict {ok item figure} {
  global misses
  if {$ok} {
    puts "PASS $item: $figure"
  } else {
    puts "FAIL $item: $figure"
    incr misses
  }
}

if {![info exists ::env(ROW_ODB)] || ![file exists $::env(ROW_ODB)]} {
  puts "FAIL database: ROW_ODB is not set or names no file"
  exit 1
}
read_db $::env(ROW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Stops, west to east
set stops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend stops [list $index $inst]
  }
}
set stops [lmap entry [lsort -integer -index 0 $stops] {lindex $entry 1}]
verdict [expr {[llength $stops] == $stop_count}] "stops/count" "[llength $stops] stop instances"
if {[llength $stops] == 0} {
  puts "FAIL row floorplan: no stop instance"
  exit 1
}

# Abutment: same row, R0, each east edge on the next west edge
set gaps 0
set previous ""
foreach inst $stops {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
    incr gaps
  }
  if {$previous ne ""} {
    set last [$previous getBBox]
    if {[$last xMax] != [$box xMin] || [$last yMin] != [$box yMin]} {
      incr gaps
    }
  }
  set previous $inst
}
verdict [expr {$gaps == 0}] "stops/abutment" "$gaps stops off their abutted, unflipped, fixed place"

# Channels between the stops and the die edge
set first [[lindex $stops 0] getBBox]
set last [[lindex $stops end] getBBox]
set channels [dict create \
  north [um [expr {[$die yMax] - [$first yMax]}]] \
  south [um [expr {[$first yMin] - [$die yMin]}]] \
  west [um [expr {[$first xMin] - [$die xMin]}]] \
  east [um [expr {[$die xMax] - [$last xMax]}]]]
dict for {side width} $channels {
  verdict [expr {$width > 0 && $width <= $channel_limit}] "channels/$side" \
    [format "%.3f um, limit %.1f" $width $channel_limit]
}

# Row wiring inside the stops. The stops' abstract obstructs M1 to M6, and the
# row reaches their M4 and M5 pins from outside, so no row wire or via pad on
# M6 may lie inside a stop. A V6 via there shorted stop 7's supply straps in
# run row-7.
set outlines [lmap inst $stops {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc inside_stop {x0 y0 x1 y1} {
  foreach outline $::outlines {
    lassign $outline sx0 sy0 sx1 sy1
    if {$x1 > $sx0 && $x0 < $sx1 && $y1 > $sy0 && $y0 < $sy1} {
      return 1
    }
  }
  return 0
}
set m6 [[ord::get_db_tech] findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
array set via_pads {}
set intrusions {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  $decoder begin [$net getWire]
  set layer ""
  set point {}
  set hit 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} { break }
    switch -- $opcode {
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
        set point {}
      }
      4 - 5 {
        set next [lrange [$decoder getPoint] 0 1]
        if {$layer eq "M6" && [llength $point]} {
          lassign $point ax ay
          lassign $next bx by
          if {[inside_stop [expr {min($ax, $bx) - $half_width}] [expr {min($ay, $by) - $half_width}] \
                 [expr {max($ax, $bx) + $half_width}] [expr {max($ay, $by) + $half_width}]]} {
            set hit 1
          }
        }
        set point $next
      }
      6 - 7 {
        set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        set name [$via getName]
        if {![info exists via_pads($name)]} {
          set via_pads($name) {}
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m6} {
              lappend via_pads($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
        if {[llength $point]} {
          lassign $point px py
          foreach pad $via_pads($name) {
            lassign $pad x0 y0 x1 y1
            if {[inside_stop [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]]} {
              set hit 1
            }
          }
        }
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  if {$hit} {
    lappend intrusions [$net getName]
  }
}
verdict [expr {[llength $intrusions] == 0}] "stops/m6_intrusions" \
  "[llength $intrusions] row nets with M6 wire or via pads inside a stop[expr {[llength $intrusions] ? ", the first [lrange $intrusions 0 4]" : ""}]"

# SLVT share of the row's own logic cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$cells > 0 && $share <= $slvt_limit}] "cells/slvt" \
  [format "%d of %d logic cells, %.1f%%, limit %.0f%%" $slvt $cells $share $slvt_limit]

puts [format "Die %.3f by %.3f um" [um [$die dx]] [um [$die dy]]]
if {$misses} {
  puts "ROW FLOORPLAN FAIL: $misses targets missed"
  exit 1
}
puts "ROW FLOORPLAN PASS"
