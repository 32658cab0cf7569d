# Parasitics of one routed level at one corner, extracted as the flow's final report does

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)

proc fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if { [$block getName] ne $design } {
  fail "$::env(HANDOFF_ODB) holds [$block getName], not $design"
}

# The database carries the via resistances that the flow set, so nothing is
# sourced before the extraction
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $spef

# Written parasitics: the design's name and a net for every routed signal net
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    incr routed
  }
}
set handle [open $spef r]
set named 0
set nets 0
while { [gets $handle line] >= 0 } {
  if { [string match "*DESIGN \"$design\"" $line] } {
    set named 1
  } elseif { [string match {\*D_NET *} $line] } {
    incr nets
  }
}
close $handle
if { !$named } {
  fail "[file tail $spef] does not name $design"
}
if { $nets != $routed } {
  fail "[file tail $spef] has $nets nets for $routed routed signal nets of $design"
}
puts "Parasitics [file tail $spef]: $design at $corner, $nets nets, rules [file tail $::env(HANDOFF_RULES)]"
