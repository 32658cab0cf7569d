# Copy of a netlist with one scan fault, for the negative run of the scan shift simulation

lassign $argv kind netlist report chain other position output
if {[llength $argv] != 7 || $kind ni {cross tie}} {
  puts stderr "usage: tclsh scan_fault.tcl cross|tie NETLIST REPORT CHAIN OTHER POSITION OUTPUT"
  exit 2
}

proc plain_name {name} {
  return [string map {\\ ""} [string trim $name]]
}

# Flop names from the order lines of the stitch report
set file [open $report r]
set orders [dict create]
foreach line [split [read $file] "\n"] {
  if {[regexp {^order (\d+) (.*)$} $line -> index names]} {
    dict set orders $index [split $names " "]
  }
}
close $file
set targets [dict create]
foreach index [list $chain $other] {
  if {![dict exists $orders $index] || [llength [dict get $orders $index]] <= $position} {
    puts stderr "scan_fault: $report has no flop $position in chain $index"
    exit 1
  }
  dict set targets [plain_name [lindex [dict get $orders $index] $position]] $index
}

set file [open $netlist r]
set statements [split [read $file] ";"]
close $file

# SI connection of each target flop
set found [dict create]
for {set number 0} {$number < [llength $statements]} {incr number} {
  set statement [lindex $statements $number]
  if {![regexp {^\s*\w+\s+(\\\S+|[^\s(]+)\s*\(} $statement -> instance]} {
    continue
  }
  set name [plain_name $instance]
  if {[dict exists $targets $name] && [regexp {\.SI\(([^()]*)\)} $statement -> net]} {
    dict set found [dict get $targets $name] [list $number $name $net]
  }
}
foreach index [list $chain $other] {
  if {![dict exists $found $index]} {
    puts stderr "scan_fault: flop $position of chain $index is not in $netlist"
    exit 1
  }
}

proc set_scan_input {number net} {
  global statements
  set statement [lindex $statements $number]
  regsub {\.SI\([^()]*\)} $statement ".SI($net)" statement
  lset statements $number $statement
}

# A crossed pair sends each chain on through the other one, with both
# lengths kept. A tied SI cuts the chain at that flop.
lassign [dict get $found $chain] first first_name first_net
lassign [dict get $found $other] second second_name second_net
if {$kind eq "cross"} {
  set_scan_input $first $second_net
  set_scan_input $second $first_net
  puts "scan_fault: SI of $first_name (chain $chain) and $second_name (chain $other), flop $position, swapped"
} else {
  set_scan_input $first "1'b0"
  puts "scan_fault: SI of $first_name (chain $chain, flop $position) tied to 0"
}

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
