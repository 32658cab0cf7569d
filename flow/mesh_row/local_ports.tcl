# Local port buffers of the inputs that the stop closes at 350 ps, on the
# routed row after the clock slew stage
#
# The stop takes 395 ps on its local inputs, while the row delivers them at
# about 382 ps from its reference register. local_out_ready alone keeps
# 350 ps in the stop, for its feedthrough to local_out_valid (design review,
# row 21), and its paths into the banks' credit and route registers read up
# to 6.6 ps short in flat timing at SS (run row-11). The row's own part of
# each such path is its port buffer, right under the stop's pin, which drives
# the stop's wire to its first cell: the BUFx2 in LVT or RVT took 28 ps there
# and the SLVT one about 20 ps. The kit's threshold variants share one layout,
# so each such buffer moves to SLVT with no new routing. A BUFx4 in SLVT was
# slower on these pins in flat timing, by its larger input load on the
# port's driver.

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# Each stop's local_out_ready, whose one load must be its port buffer
set stops 8
set names {}
for { set stop 0 } { $stop < $stops } { incr stop } {
  lappend names "local_out_ready\[$stop\]"
}
set swapped 0
set kept 0
foreach name $names {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 961 "No port $name in the row."
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    utl::error FLW 962 "Port $name has [llength $loads] loads, not one port buffer."
  }
  set inst [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF[^_]*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt] } {
    utl::error FLW 963 "Port $name drives [$inst getName] ($master), no buffer of the kit."
  }
  if { $vt eq "SL" } {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if { $twin eq "NULL" } {
    utl::error FLW 964 "No SLVT twin of $master."
  }
  $inst swapMaster $twin
  puts "Local ports: $name [$inst getName] $master -> ${stem}SL"
  incr swapped
}
puts "Local ports: $swapped port buffers moved to SLVT, $kept already there, of [llength $names]"
write_db $::env(RESULTS_DIR)/5_route.odb
