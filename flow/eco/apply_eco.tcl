# Timing ECO, second session: the swaps found by vt_swap_eco.tcl, and the
# removal of supply via stacks that break a spacing rule beside an edge pin,
# on the routed database. It writes 5_5_eco.odb and .sdc for the third
# session (route_eco.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_3_routed.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Threshold-voltage swaps
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt r]
set swaps 0
foreach line [split [read $file] "\n"] {
  if {$line eq ""} { continue }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 930 "ECO swap names no cell or master: $line"
  }
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr swaps
  }
}
close $file
puts "ECO: $swaps cells swapped"

# Supply via stacks that crowd an edge pin
# The grid lands a via stack on the first and last rail under every M5 strap,
# with an M3 patch over it. Where an M3 pin on the die edge ends beside such
# a patch, their corners come closer than the 20 nm that the DRC deck asks
# for (M3.S.6), a rule the router's LEF does not carry. The rail keeps its
# other stacks, so the stack beside the pin is removed.
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set reach [ord::microns_to_dbu 0.02]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m3} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc crowds {x0 y0 x1 y1 pins reach} {
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set dx [expr {max($px0 - $x1, $x0 - $px1)}]
    set dy [expr {max($py0 - $y1, $y0 - $py1)}]
    if {$dx > 0 && $dy > 0 && hypot($dx, $dy) < $reach} {
      return 1
    }
  }
  return 0
}
set stacks {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m3 \
          && [crowds [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $pins $reach]} {
        lappend stacks [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set removed 0
foreach stack $stacks {
  lassign $stack swire x0 y0 x1 y1
  foreach sbox [$swire getWires] {
    set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    set on_stack [expr {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1}]
    if {$on_stack && ([$sbox isVia] || [$sbox getTechLayer] eq $m3)} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "ECO: [llength $stacks] supply via stacks beside an M3 edge pin, $removed shapes removed"


orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
