# Mesh stop outline, sized from the synthesized netlist

source $::env(SCAN_SCRIPT_DIR)/scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stop_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell area, and what the scan swap will add to it
set cells 0
set flops 0
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [stop_area $master]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set twin [scan_twin $master]
  if {$twin ne ""} {
    incr flops
    set scan_growth [expr {$scan_growth + [stop_area $twin] - $area}]
  }
}

set site ""
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [stop_area $tap]

# The platform's tapcell step puts an endcap at both ends of every row and,
# in every other row, a tap every 25 um
proc stop_tap_count {width rows} {
  return [expr {int($rows * (2 + floor($width / 25.0) / 2))}]
}

# The width is a whole number of 1.728 um columns, the least common multiple of
# the site and the M3, M5 and M7 pitches. Abutted stops then keep their pins on
# the row's vertical tracks, which a width of whole sites alone does not.
set column 1.728

# Height from the area at the target utilization and aspect ratio, in an even
# number of rows so that both edges carry a VSS rail. The taps depend on the
# outline, so the area is settled in a few rounds.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set area [expr {$cell_area + $scan_growth}]
for {set round 0} {$round < 4} {incr round} {
  set height [expr {sqrt($area * $aspect / $utilization)}]
  set rows [expr {2 * max(1, round($height / $row_height / 2))}]
  set height [expr {$rows * $row_height}]
  set width [expr {$area / $utilization / $height}]
  set width [expr {round($width / $column) * $column}]
  set taps [stop_tap_count $width $rows]
  set area [expr {$cell_area + $scan_growth + $taps * $tap_area}]
}

# The core fills the die in x, so that stops abut. It stops one row short of
# the top and bottom edges, because pdngen cannot reach a rail that lies on the
# die edge with a via, and that row stays free for the pins.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width [expr {$height + 2 * $row_height}]]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_height $width [expr {$height + $row_height}]]
unset ::env(CORE_UTILIZATION)
unset ::env(CORE_ASPECT_RATIO)

puts [format "Stop outline: %d cells, %d flops, cell area %.1f um2, scan growth %.1f um2, about %d taps (%.1f um2)" \
  $cells $flops $cell_area $scan_growth $taps [expr {$taps * $tap_area}]]
puts [format "Stop outline: die %.3f by %.3f um, core %d rows, utilization %.2f%%" \
  $width [expr {$height + 2 * $row_height}] $rows [expr {100.0 * $area / $width / $height}]]
