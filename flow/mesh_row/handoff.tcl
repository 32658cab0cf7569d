# Timing model of a routed block at one corner, and its abstract

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

proc fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# One corner a session. With several corners loaded, the fast model takes the
# slow corner's delays, which would hide hold misses at the chip.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if { [$block getName] ne $design } {
  fail "$::env(HANDOFF_ODB) holds [$block getName], not $design"
}

# Mode constraints without the port drive. write_timing_model counts the clock
# port's driving cell into every arc, and the chip sets its own drive, so the
# model is written without it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drives
}
set skipped_drives 0
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
puts "Constraints [file tail $::env(HANDOFF_SDC)], $skipped_drives set_driving_cell skipped"

# Extracted parasitics of the block's own nets, read after the SDC's loads
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
  fail "no driver counts in the parasitic annotation report"
}
if { $partial > 0 } {
  fail "$partial nets only partly annotated from [file tail $::env(HANDOFF_SPEF)]"
}

# The tree's dummy loads drive nothing, so only drivers of loaded nets count
set listed 0
set loaded {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if { [string match "Found * partially *" $name] } {
    break
  }
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  incr listed
  set driver [get_pins -quiet $name]
  if { $driver eq "" } {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if { $net in {"" NULL} } {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set out_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if { [llength $loads] + [llength $out_ports] > 0 } {
    lappend loaded $name
  }
}
if { $listed != $unannotated } {
  fail "the parasitic annotation report lists $listed of $unannotated unannotated drivers"
}
if { [llength $loaded] > 0 } {
  fail "[llength $loaded] loaded nets without parasitics from [file tail $::env(HANDOFF_SPEF)],\
    such as [lrange $loaded 0 4]"
}
puts "Parasitics [file tail $::env(HANDOFF_SPEF)]: every loaded net annotated,\
  $unannotated drivers of unloaded nets left out"

# Timing model
file mkdir $out
set model $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Model contents: every port, and the arcs per pin. The supply ports are
# listed too, as pins without arcs.
set ports [llength [$block getBTerms]]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signal_ports
  }
}
set pin ""
set pins {}
foreach line [split [read_text $model] "\n"] {
  if { [regexp {^\s*bus\(} $line] } {
    set pin ""
  } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    dict set pins $pin {}
  } elseif { $pin ne "" && [regexp {timing_type : (\w+);} $line -> type] } {
    dict lappend pins $pin $type
  } elseif { $pin ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value] } {
    set last_type [lindex [dict get $pins $pin] end]
    if { [string match *_clock_tree_path $last_type] } {
      lappend insertion($last_type) $value
    }
  }
}
if { [dict size $pins] != $ports } {
  fail "$model has [dict size $pins] pins for $ports ports of $design"
}
set setup 0
set hold 0
set launch 0
set through 0
dict for {name types} $pins {
  incr setup [expr { "setup_rising" in $types }]
  incr hold [expr { "hold_rising" in $types }]
  incr launch [expr { "rising_edge" in $types }]
  incr through [expr { "combinational" in $types }]
}
if { $setup == 0 || $hold == 0 || $launch == 0 } {
  fail "$model lacks setup, hold or clock-to-output arcs"
}
if { ![info exists insertion(max_clock_tree_path)] || ![info exists insertion(min_clock_tree_path)] } {
  fail "$model has no clock insertion delay"
}
puts [format "Model %s: %d pins, setup %d, hold %d, clock to output %d, combinational %d" \
  [file tail $model] [dict size $pins] $setup $hold $launch $through]
puts [format "Model %s: clock insertion %s ps (min rise, fall) to %s ps (max rise, fall)" \
  [file tail $model] [join $insertion(min_clock_tree_path) ", "] [join $insertion(max_clock_tree_path) ", "]]

if { ![info exists ::env(HANDOFF_LEF)] || $::env(HANDOFF_LEF) eq "" } {
  exit
}

# Abstract, with the supply straps on the top layer as the only supply pins.
# pdngen also makes pin shapes where the rails and lower straps meet the die
# edge. They are taken out in this session only, and the obstructions of the
# abstract cover them.
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)
set removed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  set straps {}
  set others 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getName] eq $supply_layer } {
        lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr others
      }
    }
  }
  if { $others == 0 } {
    continue
  }
  incr removed $others
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach strap $straps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$strap
    $bpin setPlacementStatus FIRM
  }
}
puts "Abstract: $removed supply pin shapes off $supply_layer left out"

set abstract $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $abstract

# Abstract contents: the macro, every signal pin, and supply pins on the top
# layer alone
set macro ""
set size ""
set pin ""
set signal_pins 0
set supply {}
foreach line [split [read_text $abstract] "\n"] {
  if { [regexp {^MACRO (\S+)} $line -> name] } {
    set macro $name
  } elseif { [regexp {^\s*SIZE (\S+) BY (\S+)} $line -> x y] } {
    set size "$x by $y um"
  } elseif { [regexp {^  PIN (\S+)} $line -> pin] } {
    set use ""
  } elseif { $pin ne "" && [regexp {^\s*USE (\w+)} $line -> use] } {
    if { $use in {POWER GROUND} } {
      dict set supply $pin {}
    } else {
      incr signal_pins
    }
  } elseif { $pin ne "" && $use in {POWER GROUND} && [regexp {^\s*LAYER (\S+)} $line -> layer] } {
    dict lappend supply $pin $layer
  } elseif { [regexp {^  END } $line] } {
    set pin ""
  }
}
if { $macro ne $design || $size eq "" } {
  fail "$abstract describes '$macro' of size '$size', not $design"
}
if { $signal_pins != $signal_ports } {
  fail "$abstract has $signal_pins signal pins for $signal_ports signal ports of $design"
}
foreach net {VDD VSS} {
  if { ![dict exists $supply $net] || [llength [dict get $supply $net]] == 0 } {
    fail "$abstract has no $net pin shapes"
  }
  set layers [lsort -unique [dict get $supply $net]]
  if { $layers ne [list $supply_layer] } {
    fail "$abstract has $net pin shapes on $layers, not on $supply_layer alone"
  }
}
puts [format "Abstract %s: %s, %d signal pins, VDD %d and VSS %d shapes on %s" \
  [file tail $abstract] $size $signal_pins [llength [dict get $supply VDD]] \
  [llength [dict get $supply VSS]] $supply_layer]
