# Clock slew at TT on the routed row, after the routing ECO
#
# Sign-off holds every register clock pin to 60 ps of slew at TT, a corner
# that the flow does not load. In run row-11 one leaf net of the register
# tree (clkbuf_1_1__f_clock_registers_2) ran about 100 um, from its buffer in
# the south channel to flops in the north channel, and reached 61.0 ps at
# reset_stretch/stop_rst_n[1]. The kit's LVT and SLVT cells share one layout,
# so the driver of such a net moves to SLVT with no new routing.
#
# CLOCK_SLEW_STEP = find: a session of its own loads the TT libraries and the
# stop's TT view, extracts the routed row and writes the drivers of every
# clock net with a pin over CLOCK_SLEW_LIMIT_PS (below sign-off's 60 ps, for
# the difference between this extraction and sign-off's) to
# 5_7_clock_swaps.txt, after trying the swaps: a pin that stays over
# sign-off's CLOCK_SLEW_SIGNOFF_PS fails the stage. In run row-11 the swap took
# that pin from 61.0 to 59.8 ps, which is all that a driver can give on a
# wire that long. Extraction drops the router's patches from the
# database in memory, so nothing is written from this session.
#
# CLOCK_SLEW_STEP = apply: reads the routed row as it is, makes the swaps and
# writes it back.

set routed $::env(RESULTS_DIR)/5_route.odb
set swaps $::env(RESULTS_DIR)/5_7_clock_swaps.txt

if { $::env(CLOCK_SLEW_STEP) eq "find" } {
  set libraries {}
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*] {
    if { [string match *FAKE* $library] || [string match *SRAM* $library] } { continue }
    lappend libraries $library
  }
  if { [llength $libraries] < 15 } {
    utl::error FLW 951 "Only [llength $libraries] TT libraries found."
  }
  foreach library [lsort $libraries] {
    read_liberty $library
  }
  read_liberty $::env(CLOCK_SLEW_STOP_LIB)
  read_db $routed
  read_sdc $::env(CLOCK_SLEW_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_7_clock_slew.spef
  write_spef $spef
  read_spef $spef

  set limit $::env(CLOCK_SLEW_LIMIT_PS)
  set drivers {}
  set over 0
  set worst 0.0
  # Register clock pins, as sign-off counts them: the clock gates' own clock
  # pins are clock gating checks, whose slew sign-off does not hold to this
  set registers 0
  foreach pin [get_pins -hierarchical */CLK] {
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } { continue }
    incr registers
    set slew [get_property $pin slew_max]
    if { $slew eq "" } { continue }
    set worst [expr { max($worst, $slew) }]
    if { $slew <= $limit } { continue }
    incr over
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if { $driver eq "" } {
      utl::error FLW 952 "Clock pin [get_full_name $pin] over the limit has no driver."
    }
    lappend drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    puts [format "Clock slew: %s %.1f ps, driven by %s" [get_full_name $pin] $slew [get_full_name $driver]]
  }
  set drivers [lsort -unique $drivers]
  puts [format "Clock slew: worst %.1f ps at TT over %d register clock pins; %d over %s ps, %d drivers" \
    $worst $registers $over $limit [llength $drivers]]
  if { $registers == 0 } {
    utl::error FLW 955 "No register clock pin found."
  }
  # The swaps tried in this session, which writes nothing: each pin that was
  # over must come under the limit, or the stage fails
  foreach name $drivers {
    set cell [get_cells [string map {\\ {}} $name]]
    regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $cell ref_name] -> stem
    replace_cell $cell ${stem}SL
  }
  set still 0
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } { continue }
    set slew [get_property $pin slew_max]
    set worst [expr { max($worst, $slew) }]
    if { $slew > $::env(CLOCK_SLEW_SIGNOFF_PS) } { incr still }
  }
  puts [format "Clock slew: with the swaps, worst %.1f ps at TT, %d pins over sign-off's %s ps" $worst $still \
    $::env(CLOCK_SLEW_SIGNOFF_PS)]
  if { $still } {
    utl::error FLW 956 "$still register clock pins stay over $::env(CLOCK_SLEW_SIGNOFF_PS) ps with their drivers at SLVT."
  }
  set file [open $swaps w]
  puts $file [join $drivers "\n"]
  close $file
} else {
  read_db $routed
  set block [ord::get_db_block]
  set file [open $swaps r]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set swapped 0
  foreach name $names {
    if { $name eq "" } { continue }
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 953 "Clock driver $name is not in the routed row."
    }
    set master [[$inst getMaster] getName]
    if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] } { continue }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if { $twin eq "NULL" } {
      utl::error FLW 954 "No SLVT twin of $master."
    }
    $inst swapMaster $twin
    puts "Clock slew: $name $master -> ${stem}SL"
    incr swapped
  }
  puts "Clock slew: $swapped drivers moved to SLVT"
  write_db $routed
}
