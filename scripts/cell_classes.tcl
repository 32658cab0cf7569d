# Cells of a routed level by class, and the paths that take its hold buffers
# (openroad -exit; ODB names the database, LEVEL optionally the level)

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL database: ODB is not set or names no file"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : [$block getName]}]
set dbu [$block getDbUnitsPerMicron]

proc bare {name} {
  return [string map {\\ {}} $name]
}

# Last level of a hierarchical name; an escaped slash belongs to the name
proc leaf {inst} {
  return [bare [lindex [split [regsub -all {\\/} [$inst getName] "\x01"] /] end]]
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    if {[$mterm getIoType] eq $direction} { lappend terms $iterm }
  }
  return $terms
}

# Buffers and inverters: one signal input and one output
proc is_buffer {inst} {
  return [expr {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
    && [llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc has_clock_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_of {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

# Clock network
# Every net from a register's, gate's or block's clock pin back through
# buffers, inverters and clock gates. A gate of any other kind (the clock
# multiplexer) ends the walk.
set clock_nets [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" || [$mterm getIoType] ne "INPUT"} { continue }
    set net [net_of $iterm]
    while {$net ne "" && ![dict exists $clock_nets [$net getId]]} {
      dict set clock_nets [$net getId] 1
      set source [driver $net]
      if {$source eq ""} { break }
      set cell [$source getInst]
      if {[is_buffer $cell]} {
        set net [net_of [lindex [signal_terms $cell INPUT] 0]]
      } elseif {[is_clock_gate $cell]} {
        set net [net_of [$cell findITerm CLK]]
      } else {
        break
      }
    }
  }
}

proc on_clock {net} {
  return [expr {$net ne "" && [dict exists $::clock_nets [$net getId]]}]
}

# Whether a port lies behind or ahead of a net through buffers alone. Hold
# repair puts its buffers between a port and its port buffer too.
proc port_behind {net} {
  while {$net ne ""} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set source [driver $net]
    if {$source eq "" || ![is_buffer [$source getInst]]} { return 0 }
    set net [net_of [lindex [signal_terms [$source getInst] INPUT] 0]]
  }
  return 0
}

proc port_ahead {net} {
  if {$net eq ""} { return 0 }
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [port_ahead [net_of [lindex [signal_terms $inst OUTPUT] 0]]]} { return 1 }
  }
  return 0
}

# Classes
# The first rule that matches decides. A name that a rule expects and a cell
# that contradicts it (a clock buffer off the clock nets, a port buffer on
# no port) stay unclassified.
proc classify {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set name [leaf $inst]
  if {[$master isBlock]} { return blocks }
  if {[string match DECAP* $cell]} { return decap }
  if {[string match FILL* $cell] || $type eq "CORE_SPACER"} { return fill }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} { return taps }
  if {[regexp {^TIE(HI|LO)} $cell]} { return ties }
  if {[is_clock_gate $inst]} { return "clock tree" }
  if {[has_clock_pin $master]} { return flops }
  set buffer [is_buffer $inst]
  if {$buffer} {
    set input [net_of [lindex [signal_terms $inst INPUT] 0]]
    set output [net_of [lindex [signal_terms $inst OUTPUT] 0]]
  }
  # The stop's local round names its hold buffers local_hold_<n><suffix>, and
  # the row's ECO its hold cells eco_hold_<n>
  if {[regexp {^hold\d+$} $name] || [regexp {^(local|eco)_hold_\d+$} $name]} {
    return [expr {$buffer ? "hold buffers" : "unclassified"}]
  }
  if {$buffer && ([on_clock $output] || ([on_clock $input] && ($output eq "" || [llength [loads $output]] == 0)))} {
    return "clock tree"
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|clock_|cts)} $name]} { return unclassified }
  if {[regexp {^(input|output)\d+$} $name] || [regexp {^scan_chain\d+_(in|out)_buffer$} $name]} {
    return [expr {$buffer && ([port_behind $input] || [port_ahead $output]) ? "port buffers" : "unclassified"}]
  }
  if {[regexp {^(place|rebuffer|split|wire|max_cap|max_length|load_slew|fanout|gain)\d+$} $name]} {
    return [expr {$buffer ? "repair buffers" : "unclassified"}]
  }
  if {[regexp {(^clone|_clone)} $name]} { return "repair buffers" }
  if {[regexp {^_\d+_$} $name]} { return logic }
  return unclassified
}

foreach class {logic flops "clock tree" "hold buffers" "repair buffers" "port buffers" ties taps blocks fill decap
    unclassified} {
  set count($class) 0
  set area($class) 0.0
}
set members [dict create]
set strays {}
foreach inst [$block getInsts] {
  set class [classify $inst]
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict lappend members $class $inst
  if {$class eq "unclassified"} {
    lappend strays "[bare [$inst getName]] ([$master getName])"
  }
}

# Sign-off counts placed cells without fill, decap, taps or blocks, so
# that count is checked against the LEF classes of the masters
set instances [llength [$block getInsts]]
set by_type 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
      && ![string match ENDCAP* [$master getType]]} {
    incr by_type
  }
}

puts "Cell classes of $level ($::env(ODB))"
puts ""
puts [format "%-16s %8s %12s" class cells "area (um2)"]
proc line {label cells area {note ""}} {
  puts [string trimright [format "%-16s %8d %12.3f  %s" $label $cells $area $note]]
}
set counted 0
set counted_area 0.0
foreach class {logic flops "clock tree" "hold buffers" "repair buffers" "port buffers" ties} {
  line $class $count($class) $area($class)
  incr counted $count($class)
  set counted_area [expr {$counted_area + $area($class)}]
}
line counted $counted $counted_area "as sign-off counts placed cells"
set total $counted
set total_area $counted_area
foreach class {taps blocks fill decap unclassified} {
  if {$class in {blocks unclassified} && $count($class) == 0} { continue }
  line $class $count($class) $area($class)
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
line total $total $total_area "every instance"
puts ""

set failed 0
if {$count(unclassified) > 0} {
  puts "FAIL unclassified: $count(unclassified) cells, among them [join [lrange $strays 0 9] {, }]"
  set failed 1
}
if {$total != $instances} {
  puts "FAIL total: $total cells in the classes against $instances instances in the database"
  set failed 1
}
if {$count(unclassified) == 0 && $counted != $by_type} {
  puts "FAIL counted: $counted cells in the counted classes against $by_type placed cells by their LEF class"
  set failed 1
}
if {$failed} {
  exit 1
}

# Hold buffer paths
# From the cell that drives each chain we walk back through buffers and logic
# to where its path starts, and forward from the chain to where the path
# ends, and group the chains by both.
set hold [dict create]
foreach inst [expr {[dict exists $members "hold buffers"] ? [dict get $members "hold buffers"] : {}}] {
  dict set hold [$inst getId] $inst
}

proc is_hold {inst} {
  return [dict exists $::hold [$inst getId]]
}

proc pattern {text} {
  regsub -all {\[\d+\]} [bare $text] {[N]} text
  regsub -all {\$_.*$} $text {} text
  regsub -all {(\[N\])+$} $text {} text
  return $text
}

proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return block }
  if {[is_clock_gate $inst]} { return gate }
  if {[has_clock_pin $master]} {
    return [expr {[regexp {^(DLL|DHL)} [$master getName]] ? "latch" : "flop"}]
  }
  if {[is_buffer $inst]} { return buffer }
  return logic
}

# Each place a path starts or ends is named twice: finely, by register or
# bus, and coarsely, by the top module and interface
proc module {inst} {
  set name [bare [$inst getName]]
  set top [lindex [split $name /] 0]
  if {$top eq $name} { set top [lindex [split $name .] 0] }
  return [regsub -all {\d+} [pattern $top] N]
}

proc interface {bus} {
  return [expr {[regexp {^([a-z]+_(in|out))_} $bus -> prefix] ? "${prefix}_*" : $bus}]
}

proc logic_place {inst} {
  set module [file dirname [string map {. /} [bare [$inst getName]]]]
  if {$module eq "."} { return {logic logic} }
  return [list "logic in [pattern $module]" "logic in [module $inst]"]
}

proc port_place {bterm} {
  set bus [pattern [$bterm getName]]
  return [list "port $bus" "port [interface $bus]"]
}

proc pin_place {inst pin} {
  set bus [pattern $pin]
  set master [[$inst getMaster] getName]
  return [list "$master pin $bus" "$master pin [interface $bus]"]
}

# Logic is walked at most this many gates deep
set gate_depth 4

proc starts {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found [port_place $bterm] }
  }
  set source [driver $net]
  if {$source eq ""} { return $found }
  set inst [$source getInst]
  switch [kind $inst] {
    block { lappend found [pin_place $inst [[$source getMTerm] getName]] }
    flop - latch - gate {
      lappend found [list "[kind $inst] [pattern [$inst getName]]" "[kind $inst] in [module $inst]"]
    }
    buffer { set found [concat $found [starts [net_of [lindex [signal_terms $inst INPUT] 0]] $depth]] }
    logic {
      if {$depth == 0} {
        lappend found [logic_place $inst]
      } else {
        foreach term [signal_terms $inst INPUT] {
          set input [net_of $term]
          if {$input ne ""} { set found [concat $found [starts $input [expr {$depth - 1}]]] }
        }
      }
    }
  }
  return $found
}

proc ends {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [port_place $bterm] }
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind $inst] {
      block { lappend found [pin_place $inst $pin] }
      flop - latch - gate {
        lappend found [list "[kind $inst] [pattern [$inst getName]] $pin" "[kind $inst] $pin in [module $inst]"]
      }
      buffer - logic {
        set output [net_of [lindex [signal_terms $inst OUTPUT] 0]]
        if {$output eq ""} { continue }
        if {[kind $inst] eq "logic" && $depth == 0} {
          lappend found [logic_place $inst]
        } else {
          set found [concat $found [ends $output [expr {[kind $inst] eq "logic" ? $depth - 1 : $depth}]]]
        }
      }
    }
  }
  return $found
}

proc summary {places index} {
  set items [lsort -unique [lmap place $places {lindex $place $index}]]
  if {[llength $items] == 0} { return nothing }
  if {[llength $items] > 3} {
    return "[join [lrange $items 0 2] { + }] + [expr {[llength $items] - 3}] more"
  }
  return [join $items { + }]
}

# Chains, each from its first hold buffer. A port buffer or repair buffer
# between two hold buffers does not end a chain.
set chains [dict create]
dict for {id inst} $hold {
  set first $inst
  set cell $inst
  while 1 {
    set net [net_of [lindex [signal_terms $cell INPUT] 0]]
    set source [expr {$net eq "" ? "" : [driver $net]}]
    if {$source eq "" || ![is_buffer [$source getInst]]} { break }
    set cell [$source getInst]
    if {[is_hold $cell]} { set first $cell }
  }
  dict lappend chains [$first getId] $inst
}

# Groups, coarse (0) and fine (1)
set groups {{} {}}
dict for {id buffers} $chains {
  set first [dict get $hold $id]
  set from [starts [net_of [lindex [signal_terms $first INPUT] 0]] $gate_depth]
  set output [net_of [lindex [signal_terms $first OUTPUT] 0]]
  set to [expr {$output eq "" ? {} : [ends $output $gate_depth]}]
  foreach grain {0 1} index {1 0} {
    set key "[summary $from $index] -> [summary $to $index]"
    set table [lindex $groups $grain]
    lassign [expr {[dict exists $table $key] ? [dict get $table $key] : {0 0}}] count_buffers count_chains
    dict set table $key [list [expr {$count_buffers + [llength $buffers]}] [expr {$count_chains + 1}]]
    lset groups $grain $table
  }
}

puts "Hold buffers of $level: [dict size $hold] in [dict size $chains] chains"
foreach grain {0 1} title {"Path classes" "Paths by register and bus"} shown {12 20} {
  set rows {}
  dict for {key figures} [lindex $groups $grain] { lappend rows [concat $figures [list $key]] }
  set rows [lsort -integer -decreasing -index 0 $rows]
  puts ""
  puts "$title ([llength $rows] groups)"
  puts [format "%7s %7s  %s" buffers chains "start -> end"]
  foreach row [lrange $rows 0 [expr {$shown - 1}]] {
    lassign $row count_buffers count_chains key
    puts [format "%7d %7d  %s" $count_buffers $count_chains $key]
  }
  if {[llength $rows] > $shown} {
    set rest_buffers 0
    set rest_chains 0
    foreach row [lrange $rows $shown end] {
      incr rest_buffers [lindex $row 0]
      incr rest_chains [lindex $row 1]
    }
    puts [format "%7d %7d  %s" $rest_buffers $rest_chains "[expr {[llength $rows] - $shown}] other groups"]
  }
}
