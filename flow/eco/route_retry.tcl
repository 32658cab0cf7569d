# Detailed routing of an ECO, with a retry in a new session on DRT-1231
#
# The router can stop with DRT-1231, a pin without an access point, on a net
# that the changes did not touch. The net of each such pin then loses its
# wire too, the database is written to retry_db and the session fails. Run
# again, the ECO script finds that database and goes straight to detailed
# routing, since the router keeps its first view of the wires within a
# session.
proc eco_detailed_route { block retry_db drc_report args } {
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
