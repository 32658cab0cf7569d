# Row outline: eight stops in a line and a channel on each side, each channel
# sized from the cells it must hold

set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } { break }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# Stop outline from its abstract
set stop_master [[ord::get_db] findMaster mesh_stop]
set stop_width [ord::dbu_to_microns [$stop_master getWidth]]
set stop_height [ord::dbu_to_microns [$stop_master getHeight]]
set stops [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] mesh_stop]]

# Cell area by channel. The north channel holds the north stages, the hub, the
# clock multiplexer and the reset logic; the south one the south stages; each
# end its row-end stage.
array set area {north 0.0 south 0.0 west 0.0 east 0.0}
array set flops {north 0 south 0 west 0 east 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } { continue }
  set name [$inst getName]
  if { [string match {boundary*south_stage/*} $name] } {
    set channel south
  } elseif { [string match west_stage/* $name] } {
    set channel west
  } elseif { [string match east_stage/* $name] } {
    set channel east
  } else {
    set channel north
  }
  set area($channel) [expr { $area($channel) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [regexp {^(DFF|SDF)} [$master getName]] } {
    incr flops($channel)
  }
}

# Every switching port gets one buffer next to its pin, on its own side
array set ports {north 0 south 0 west 0 east 0}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } { continue }
  set name [$bterm getName]
  switch -glob -- $name {
    south_* - local_* { incr ports(south) }
    west_* - scan_in* { incr ports(west) }
    east_* - scan_out* { incr ports(east) }
    default { incr ports(north) }
  }
}

# Each flop grows into a scan flop (SDFHx1 over DFFHQNx1), each port adds a
# BUFx2. On top of that we allow 20% for the clock tree, repair and taps,
# and place at 60% of the rows.
set scan_growth [expr { 0.27 * $row_height }]
set buffer_area [expr { 5 * $site_width * $row_height }]
set growth 1.20
set utilization 0.60

# North and south channels. The stop's edge pins on M4 and M6 stay on the
# row's tracks only if the stop sits a whole number of those pitches above the
# die's edge, and on a row as well, which gives a step of 8.64 um (32 rows).
# Each channel is a whole number of steps. Its wiring, not its cells, sets the
# size: at 2.2 um, enough for the cells at 60%, the stages were spread along
# the row away from their pins and global routing overflowed. One step leaves
# the cells about 15% of the rows, so each stage sits between its two pins.
proc gcd { a b } {
  while { $b } { lassign [list $b [expr { $a % $b }]] a b }
  return $a
}
set margin $row_height
set step [ord::microns_to_dbu $row_height]
foreach layer_name {M4 M6} {
  set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
  set step [expr { $step / [gcd $step $pitch] * $pitch }]
}
set step [ord::dbu_to_microns $step]

set row_length [expr { $stops * $stop_width }]
foreach channel {north south} {
  set need($channel) [expr { ($area($channel) + $flops($channel) * $scan_growth + $ports($channel) * $buffer_area) * $growth }]
  set rows [expr { int(ceil($need($channel) / ($row_length * $utilization) / $row_height)) }]

  # One more row, the one on the stops' edge rail, which takes no cells, and
  # the margin row at the die's edge
  set steps [expr { max(1, int(ceil(($rows + 2) * $row_height / $step))) }]
  set size($channel) [expr { $steps * $step - $margin }]
}

# The end channels run the full height. Their width is kept on a multiple of
# 1.728 um, which is whole sites and whole tracks on M3 to M7, so each stop's
# pins stay on the row's tracks when the stop is a multiple of it too.
set full_height [expr { $stop_height + $size(north) + $size(south) }]
set column 1.728
foreach channel {west east} {
  set need($channel) [expr { ($area($channel) + $flops($channel) * $scan_growth + $ports($channel) * $buffer_area) * $growth }]
  set size($channel) [expr { $column * ceil($need($channel) / ($full_height * $utilization) / $column) }]
}

foreach channel {north south west east} {
  set edge_size [expr { $size($channel) + ($channel in {north south} ? $margin : 0) }]
  if { $edge_size > 10.0 } {
    utl::error FLW 901 "The $channel channel needs [format %.2f $edge_size] um, over the 10 um allowed."
  }
}

# The floorplan script, in the same session, places the stops from these
array set ::channel_size [array get size]

# The core stops a row short of the north and south edges, so that the outer
# rails and their vias lie inside the die
set die_width [expr { $stops * $stop_width + $size(west) + $size(east) }]
set die_height [expr { $full_height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 $margin $die_width [expr { $die_height - $margin }]]

set report [open $::env(REPORTS_DIR)/channels.txt w]
puts $report "stop [format %.3f $stop_width] x [format %.3f $stop_height] um, $stops in a line"
puts $report [format "%-6s %9s %6s %6s %10s %8s" channel "cells um2" flops ports "need um2" "size um"]
foreach channel {north south west east} {
  puts $report [format "%-6s %9.1f %6d %6d %10.1f %8.3f" $channel $area($channel) $flops($channel) $ports($channel) $need($channel) $size($channel)]
}
puts $report "die [format %.3f $die_width] x [format %.3f $die_height] um"
close $report
puts "Row outline: [format %.3f $die_width] x [format %.3f $die_height] um, channels north [format %.3f $size(north)], south [format %.3f $size(south)], west [format %.3f $size(west)], east [format %.3f $size(east)] um"
