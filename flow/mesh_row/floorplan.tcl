# Row floorplan: stops abutted in a line, rows in the channels, the hub's region
# and the pins, all found by query

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Stops, west to east by index
set stops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "mesh_stop" } {
    regexp {(\d+)$} [$inst getName] -> index
    lappend stops [list $index $inst]
  }
}
set stops [lmap entry [lsort -integer -index 0 $stops] { lindex $entry 1 }]
set stop_master [[lindex $stops 0] getMaster]
set stop_width [$stop_master getWidth]
set stop_height [$stop_master getHeight]

# The outline script, earlier in this session, sized the channels
set core [$block getCoreArea]
set west [expr { [$core xMin] + [ord::microns_to_dbu $::channel_size(west)] }]
set south [expr { [$core yMin] + [ord::microns_to_dbu $::channel_size(south)] }]

# Place the stops, R0, east edge against west edge, on the placement grid
set x $west
foreach inst $stops {
  if { ($x - [$core xMin]) % $site_width || ($south - [$core yMin]) % $row_height } {
    utl::error FLW 902 "[$inst getName] at ($x, $south) is off the placement grid."
  }
  $inst setOrient R0
  $inst setLocation $x $south
  $inst setPlacementStatus FIRM
  set x [expr { $x + $stop_width }]
}
set north_edge [expr { $south + $stop_height }]
set east_edge $x

# Every stop pin that the row wires to must lie on one of the row's tracks,
# which the outline gives by the stop's width and height above the die's edge
set off_grid {}
foreach inst $stops {
  lassign [$inst getLocation] x0 y0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } { continue }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } { continue }
        set grid [$block findTrackGrid $layer]
        if { [$layer getDirection] eq "VERTICAL" } {
          lassign [$grid getGridPatternX 0] origin count step
          set at [expr { $x0 + ([$box xMin] + [$box xMax]) / 2 }]
        } else {
          lassign [$grid getGridPatternY 0] origin count step
          set at [expr { $y0 + ([$box yMin] + [$box yMax]) / 2 }]
        }
        if { ($at - $origin) % $step } {
          lappend off_grid "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
if { [llength $off_grid] } {
  utl::error FLW 905 "[llength $off_grid] stop pins lie off the row's tracks, the first [lindex $off_grid 0]."
}

# Rows only in the channels. Short rows beside the stops stay; the tap
# script gives them their taps.
cut_rows -halo_width_x 0 -halo_width_y 0 -row_min_width 0

# The VSS rails along the stops' north and south edges get no via stacks,
# because the grid keeps its vias off the stops, and would feed a row of
# cells from the end channels alone. The two rows on those rails are removed.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] == $north_edge || [$box yMax] == $south } {
    odb::dbRow_destroy $row
  }
}

# Centre region: 40 um of the north channel at the row's centre for the hub,
# the clock multiplexer and the reset synchronizer, so that the flag, throttle
# and reset wires reach every stop in half the row. The stretch counter follows
# the synchronizer by itself, and its copies stay over their own stops.
# Its edges lie on sites, or the legalizer leaves its cells between them
set centre [expr { [$core xMin] + (([$die xMin] + [$die xMax]) / 2 - [$core xMin]) / $site_width * $site_width }]
set half [expr { [ord::microns_to_dbu 20] / $site_width * $site_width }]
set centre_region [odb::dbRegion_create $block centre]
odb::dbBox_create $centre_region [expr { $centre - $half }] [expr { $north_edge + $row_height }] \
  [expr { $centre + $half }] [$core yMax]
set centre_group [odb::dbGroup_create $centre_region centre]
set hub_cells 0
foreach inst [$block getInsts] {
  if { [regexp {^(hub|clock_select|reset_synchronizer)/} [$inst getName] -> unit] } {
    $centre_group addInst $inst
    if { $unit eq "hub" } { incr hub_cells }
  }
}
if { !$hub_cells } {
  utl::error FLW 903 "No cell of the throttle hub was found."
}

# Pins. Each row pin takes the layer and the x (or y) of the stop pin it
# serves, so the wire through the channel runs straight.
proc stop_pin { inst name } {
  set iterm [$inst findITerm $name]
  if { $iterm eq "NULL" } {
    utl::error FLW 904 "[$inst getName] has no pin $name."
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
        set bbox [$iterm getBBox]
        return [list [$layer getName] [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }] \
          [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]]
      }
    }
  }
}

# A pin reaches 0.192 um into the die from the edge point given, on the track
# nearest to it
proc place_row_pin { name layer x y vertical } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set depth 0.192
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr { $vertical ? [$grid getGridX] : [$grid getGridY] }]
  set along [expr { $vertical ? $x : $y }]
  set index [lsearch -sorted -integer -bisect $tracks $along]
  set nearest [lindex $tracks [expr { max($index, 0) }]]
  if { $index + 1 < [llength $tracks] && abs([lindex $tracks [expr { $index + 1 }]] - $along) < abs($nearest - $along) } {
    set nearest [lindex $tracks [expr { $index + 1 }]]
  }
  if { $vertical } { set x $nearest } else { set y $nearest }
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if { $vertical } {
    set size [list $width $depth]
    set y [expr { $y + ($y > [ord::dbu_to_microns [$die yMin]] ? -$depth : $depth) / 2 }]
  } else {
    set size [list $depth $width]
    set x [expr { $x + ($x > [ord::dbu_to_microns [$die xMin]] ? -$depth : $depth) / 2 }]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# Bus widths, to split each row bus into its eight stop ports
foreach bterm [$block getBTerms] {
  if { [regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index] } {
    incr width($base)
  }
}

set top [$die yMax]
set bottom [$die yMin]
set left [$die xMin]
set right [$die xMax]
set last [lindex $stops end]
set first [lindex $stops 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] ne "SIGNAL" } { continue }
  if { ![regexp {^(.+?)(\[(\d+)\])?$} $name -> base - index] } { continue }
  switch -glob -- $base {
    north_* - south_* - local_* {
      set per_stop [expr { $width($base) / [llength $stops] }]
      set stop [lindex $stops [expr { $index / $per_stop }]]
      set pin [expr { $per_stop == 1 ? $base : "$base\[[expr { $index % $per_stop }]\]" }]
      lassign [stop_pin $stop $pin] layer x y
      set edge [expr { [string match north_* $base] ? $top : $bottom }]
      place_row_pin $name $layer $x $edge 1
    }
    west_* - east_* {
      set stop [expr { [string match west_* $base] ? $first : $last }]
      lassign [stop_pin $stop $name] layer x y
      place_row_pin $name $layer [expr { [string match west_* $base] ? $left : $right }] $y 0
    }
    scan_in - scan_out {
      set stop [expr { $base eq "scan_in" ? $first : $last }]
      set edge [expr { $base eq "scan_in" ? $left : $right }]
      if { [$stop findITerm $name] ne "NULL" } {
        lassign [stop_pin $stop $name] layer x y
      } else {
        # The row's own chains enter and leave in the north channel
        set layer M4
        set tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
        set middle [lsearch -sorted -integer -bisect $tracks [expr { ($north_edge + $top) / 2 }]]
        set y [lindex $tracks [expr { $middle + ($index - 9) * 4 }]]
      }
      place_row_pin $name $layer $edge $y 0
    }
  }
}

# Clocks, reset and test enables at the middle of the north edge, on M5 tracks
# left free by the stops' north pins
set pitch [[$tech findLayer M5] getPitch]
set used {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] eq "NONE" } { continue }
    set box [$bpin getBBox]
    if { [$box yMax] == $top } {
      lappend used [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
}
set tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set x [lindex $tracks [lsearch -sorted -integer -bisect $tracks $centre]]
foreach name {mesh_clk scan_clk scan_mode scan_en rst_n} {
  set free 0
  while { !$free } {
    set free 1
    foreach other $used {
      if { abs($other - $x) < 4 * $pitch } {
        set free 0
        set x [expr { $x + $pitch }]
        break
      }
    }
  }
  place_row_pin $name M5 $x $top 1
  lappend used $x
}

puts "Stops placed from x [ord::dbu_to_microns $west] to [ord::dbu_to_microns $east_edge] um at y [ord::dbu_to_microns $south] um, centre region with [llength [$centre_group getInsts]] cells, $hub_cells of the hub"
