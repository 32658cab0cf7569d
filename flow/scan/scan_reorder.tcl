# Scan chain reordering after the clock tree
#
# The chains are stitched by location before the tree exists, so nearly every
# link joins two flops on different clock leaves. At FF the skew between them
# exceeds the scan flop's clock-to-output less its SI hold, and hold repair
# puts a buffer on almost every link. Reordering each chain leaf by leaf keeps
# its flops and length and leaves skew on one link per leaf.

# The flop whose SI a net reaches, through buffers, or the chain's end latch
proc scan_next {net lockup depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {$master eq $lockup && [[$iterm getMTerm] getName] eq "D"} {
      return [list latch $inst]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set found [scan_next [$output getNet] $lockup [expr {$depth - 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return {}
}

# scan_reorder -chains N -first F -input scan_in -output scan_out -lockup MASTER -report FILE
proc scan_reorder {args} {
  array set option {-first 0 -input scan_in -output scan_out -lockup DLLx1_ASAP7_75t_R -report ""}
  array set option $args
  set block [ord::get_db_block]
  set lockup [[ord::get_db] findMaster $option(-lockup)]
  if {$lockup eq "NULL"} {
    error "scan_reorder: $option(-lockup) is not loaded"
  }

  set limit [llength [$block getInsts]]
  set report {}
  set shared_before 0
  set shared_after 0
  set links 0
  for {set k 0} {$k < $option(-chains)} {incr k} {
    set index [expr {$option(-first) + $k}]
    set input [$block findBTerm "$option(-input)\[$index\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan_reorder: no port $option(-input)\[$index\] or it has no net"
    }

    # Walk the chain from its input
    set net [$input getNet]
    set found [scan_next $net $lockup 4]
    set flops {}
    set start ""
    while {[lindex $found 0] eq "flop"} {
      set flop [lindex $found 1]
      if {$start eq ""} {
        set start [[$flop findITerm SI] getNet]
      }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL" || [llength $flops] > $limit} {
        error "scan_reorder: chain $index breaks at [$flop getName]"
      }
      set found [scan_next $net $lockup 4]
    }
    if {[lindex $found 0] ne "latch" || [llength $flops] == 0} {
      error "scan_reorder: chain $index does not end in a $option(-lockup)"
    }
    set latch [lindex $found 1]

    # Leaves in their order along the chain, then flops along each leaf
    set leaves {}
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      set box [$flop getBBox]
      lappend members($leaf) [list [$box xMin] [$box yMin] $flop]
      if {![info exists sum($leaf)]} {
        set sum($leaf) 0
        lappend leaves $leaf
      }
      set sum($leaf) [expr {$sum($leaf) + [$box xMin]}]
    }
    set order {}
    foreach leaf $leaves {
      lappend order [list [expr {double($sum($leaf)) / [llength $members($leaf)]}] $leaf]
    }
    set reordered {}
    foreach entry [lsort -real -index 0 $order] {
      set leaf [lindex $entry 1]
      foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members($leaf)]] {
        lappend reordered [lindex $member 2]
      }
    }
    array unset members
    array unset sum

    # Links that stay on one leaf, before and after
    for {set i 1} {$i < [llength $flops]} {incr i} {
      incr links
      foreach list {flops reordered} counter {shared_before shared_after} {
        set this [[[lindex [set $list] $i] findITerm CLK] getNet]
        set last [[[lindex [set $list] [expr {$i - 1}]] findITerm CLK] getNet]
        if {$this eq $last} {
          incr $counter
        }
      }
    }

    # Restitch in the new order
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    [$latch findITerm D] disconnect
    set previous $start
    set names {}
    foreach flop $reordered {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      lappend names [$flop getName]
    }
    [$latch findITerm D] connect $previous
    lappend report [list $index [$input getName] "$option(-output)\[$index\]" [llength $names] $names]
  }

  puts "Scan reorder: $shared_before of $links links on one clock leaf before, $shared_after after"

  if {$option(-report) ne ""} {
    set file [open $option(-report) w]
    puts $file "chain input output flops inversions polarity"
    foreach entry $report {
      lassign $entry index input output length names
      set polarity [expr {$length % 2 ? "inverted" : "same"}]
      puts $file "$index $input $output $length $length $polarity"
    }
    puts $file ""
    foreach entry $report {
      lassign $entry index input output length names
      puts $file "order $index [join $names { }]"
    }
    close $file
  }
  return $report
}
