# Detailed routing of an ECO, with a retry in a new session on DRT-1231
#
# A routed net can have two of its segments meet on one of its pins, exactly
# on a gcell line, where a worker of the first route ended. In a later session
# a worker whose box ends on that line takes the pin in from the joint but
# finds none of its access points inside the box, and the router stops with
# DRT-1231. Such nets lose their wires before routing, so that the router
# routes them again (run stop-eco-route).
#
# The router can still stop on DRT-1231 on a net routed again. The net of
# each such pin then loses its wire too, the database is written to retry_db
# and the session fails. Run again, the ECO script finds that database and
# goes straight to detailed routing, since the router keeps its first view of
# the wires within a session.
proc strip_wires_split_on_pins { block } {
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] { set line_x($x) 1 }
  foreach y [$grid getGridY] { set line_y($y) 1 }

  set decoder [odb::dbWireDecoder]
  set stripped 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set wire [$net getWire]
    if { $wire eq "NULL" } { continue }

    # Wire points on a gcell line
    set points {}
    set x ""
    set y ""
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint] x y
        set layers [list [$decoder getLayer]]
      } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
        set via [$decoder getTechVia]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } elseif { $opcode == $odb::dbWireDecoder_VIA } {
        set via [$decoder getVia]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        continue
      }
      if { [info exists line_x($x)] || [info exists line_y($y)] } {
        foreach layer $layers {
          lappend points [list $x $y $layer]
        }
      }
    }
    if { $points eq {} } { continue }

    # Any of them on a pin of the net
    set pin ""
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        foreach point $points {
          lassign $point x y point_layer
          if { $point_layer eq $layer
               && $x >= [$rect xMin] && $x <= [$rect xMax]
               && $y >= [$rect yMin] && $y <= [$rect yMax] } {
            set pin [$iterm getName]
            break
          }
        }
        if { $pin ne "" } { break }
      }
      if { $pin ne "" } { break }
    }
    if { $pin eq "" } { continue }

    odb::dbWire_destroy $wire
    incr stripped
    puts "ECO: [$net getName] loses its wire, since it is split on pin $pin at a gcell line"
  }
  puts "ECO: $stripped nets split on a pin lose their wires"
  return $stripped
}

proc eco_detailed_route { block retry_db drc_report args } {
  strip_wires_split_on_pins $block

  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -verbose 1 {*}$args
  } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    file delete $retry_db
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if { ![string match "*DRT-1231*" $message] || $pins eq {} } {
    error $message
  }
  foreach { -> pin } $pins {
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 932 "ECO routing stopped on pin $pin, which has no net."
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    puts "ECO: [$net getName] loses its wire, since pin $pin had no access point"
  }
  write_db $retry_db
  utl::error FLW 933 "ECO routing stopped on DRT-1231; [file tail $retry_db] written for another session."
}
