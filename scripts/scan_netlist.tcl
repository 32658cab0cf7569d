# Logical netlist of a placed or routed database, for the scan shift simulation

read_db $::env(SCAN_ODB)

# Taps, fill and decaps have no signal pins and no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "Netlist $::env(SCAN_NETLIST) written without [llength $physical] physical-only masters"
