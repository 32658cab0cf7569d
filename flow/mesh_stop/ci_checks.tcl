# CI checks of one mode's constraints (STOP_CI_SDC) and of the supplies on the
# globally placed stop, through the flow's "make run"

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set sdc $::env(STOP_CI_SDC)
set mode [file rootname [file tail $sdc]]
set misses 0

# Names that match nothing. OpenSTA only warns about them, so the warnings of
# the read are captured and counted.
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set text [utl::redirectStringEnd]
puts $text
if {$failed} {
  puts "FAIL $mode/sdc: $message"
  exit 1
}
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $text]
set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $text]
puts "$mode/sdc: $warnings warnings, $unmatched names that match nothing"
if {$unmatched || $warnings} {
  puts "FAIL $mode/sdc: every warning of the read counts as a miss"
  incr misses
}

# Unconstrained endpoints and the other setup faults, in every mode. In shift
# scan_en is left free, so the scan clock reaches every register through the
# clock gates and the flit registers behind them are held to this check too.
utl::redirectStringBegin
check_setup -verbose
set text [utl::redirectStringEnd]
puts $text
set faults [regexp -all -line {^\[?(Warning|WARNING|Error|ERROR)} $text]
puts "$mode/constrained: $faults check_setup findings"
if {$faults} {
  puts "FAIL $mode/constrained: check_setup is not clean"
  incr misses
}

# Supplies, in the flow's mode only: every supply pin on its net, and each
# net's grid connected from its pins to every fixed cell. Cells are not yet on
# their rows after global placement, so only the taps are held to the rails.
if {$mode eq "flow"} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  puts "supply/pins: $loose cell supply pins on no net"
  if {$loose} {
    puts "FAIL supply/pins"
    incr misses
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "FAIL supply/$net: $message"
      incr misses
    } else {
      puts "supply/$net: connected"
    }
  }
}

if {$misses} {
  puts "ci_checks $mode: $misses misses"
  exit 1
}
puts "ci_checks $mode: clean"
