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
