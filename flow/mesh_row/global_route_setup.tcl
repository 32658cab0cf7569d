# Row global route: the crossings over the stops stay straight
#
# About 27 nets cross the stops from the north channel to the south one, on
# M7, where the global router finds no capacity although the stop's abstract
# leaves M7 free. Each overflows by one on every tile of a stop's height. With
# extra iterations the router moves such nets round the row's ends (a south
# stage's clock tap came to 100 fF and 360 ps), and without -allow_congestion
# the incremental routes after repair keep moving nets near the overflow for
# over 20 minutes. Every call therefore runs without extra iterations and may
# end with congestion, and detailed routing takes the crossings on M7.
rename global_route flow_global_route
proc global_route { args } {
  set at [lsearch -exact $args -congestion_iterations]
  if { $at >= 0 } {
    set args [lreplace $args $at [expr { $at + 1 }]]
  }
  lappend args -congestion_iterations 0
  if { "-allow_congestion" ni $args } {
    lappend args -allow_congestion
  }
  flow_global_route {*}$args
}
