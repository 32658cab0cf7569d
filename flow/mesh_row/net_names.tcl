# Nets that share their name with an instance get their own
#
# The clock trunk script names some nets after the buffer that drives them.
# Verilog keeps nets and instances in one name space per module, so the final
# netlist then declares such a name twice, and Yosys and Verilator refuse it
# (Yosys: "Cannot add cell ... because a signal with the same name was already
# created"). Before the final netlist is written, each such net is renamed to
# NAME_net. Names only change: no shape, pin or connection does.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] eq "NULL" } { continue }
  set new ${name}_net
  while { [$block findNet $new] ne "NULL" } {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "Net names: $renamed nets renamed that shared their name with an instance"
