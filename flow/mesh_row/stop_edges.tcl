# No V6 cut over a stop or within 0.2 um of its edge
#
# The stop's abstract obstructs M6 but not V6, so the router dropped V6 vias
# from M7 tracks over stop 7's east edge, and their M6 pads shorted the stop's
# supply straps, which run to its edges (run row-7). The margin keeps each pad
# and its spacing outside the stop, and M7 over the stops stays open. The
# obstruction is made after pdngen, so that it cannot keep the grid's own V6
# cuts off the stops' M6 pins.

set block [ord::get_db_block]
set via_layer [[ord::get_db_tech] findLayer V6]
set margin [ord::microns_to_dbu 0.2]
set guarded 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $via_layer [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]
  incr guarded
}
puts "Stop edges: V6 obstructed over $guarded stops and 0.2 um around them"
