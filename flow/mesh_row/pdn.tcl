# Row power grid: M9 under the bumps, M8 along the row, M7 down onto the stops'
# M6 pins, and rails in the channels
#
# Sizing. The row's share of the drop is 1.4% at power-virus power, 9.8 mV a
# rail at 0.7 V, with 0.4 ohm a square on M8 and M9. Each rail's bumps stand
# 100 um apart on one line, so M8 carries the current along x. Over a span a
# fed from one side its drop is j a^2 R / 2W, with j the current per um of row
# and W the rail's total M8 width, so M8 takes its widest legal straps, 2 um
# at 1 um spacing, about 19 um of each rail over the 57.8 um height. M9 is
# three 1.6 um straps over the 10 um under each bump, and spreads the bump's
# current over the half height. Between two bumps of a rail (a = 50 um) that
# closes up to j = 0.22 mA/um, 2.7 W/mm2. The spans of 71 and 75 um at the row's
# ends that one bump feeds alone (VDD at the east end, VSS at the west end)
# close only up to about 1.45 W/mm2.
# M7 pairs every 5.12 um land on every M6 pin strap of the stops and feed the
# channel rails through via stacks, which leaves M3 to M6 in the channels to
# signals.

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Row grid, with the M9 straps as the row's supply pins
define_pdn_grid -name row -voltage_domains CORE -pins M9

# Channel rails
add_pdn_stripe -grid row -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid row -layer M2 -width 0.018 -followpins

# M7 over stops and channels
add_pdn_stripe -grid row -layer M7 -width 0.544 -spacing 2.016 -pitch 5.12 -offset 1.0 \
  -starts_with POWER -snap_to_grid

# End channels. Their cells sit up to 4.5 um along the thin M1 and M2 rails
# from the nearest VDD strap, and the channel's one bump feeds them alone, so
# the row's worst VDD drop lay at the east end (1.65%, run row-9). One more VDD
# strap in each end channel, clear of the stops' V6 margin, gives the rails a
# second feed. Regridding row-9's routed row with these two straps and
# sign-off's power read 0.99% on VDD.
add_pdn_stripe -grid row -layer M7 -width 0.544 -pitch 2000 -offset 4.4 -nets VDD -number_of_straps 1
add_pdn_stripe -grid row -layer M7 -width 0.544 -pitch 2000 -offset 1295.2 -nets VDD -number_of_straps 1

# M8 along the row
add_pdn_stripe -grid row -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5 \
  -starts_with POWER -snap_to_grid

# M9 under the bump row at x = 25 + 50 i um, VDD on even i. The deck allows
# M9 no wider than 2 um, and straps of 1 um or more need 1 um between them,
# so each bump's 10 um holds three straps of 1.6 um, 2.6 um apart. pdngen
# drops a strap that stands closer without a warning (run row-6 asked for
# five, 0.5 um apart, and got these three).
foreach centre {20.8 25.0 29.2} {
  add_pdn_stripe -grid row -layer M9 -width 1.6 -spacing 48.4 -pitch 100.0 -offset $centre \
    -starts_with POWER
}

add_pdn_connect -grid row -layers {M1 M2}
# The rails' via stacks: at the default pitch their V6 cuts stand under the
# deck's 45 nm spacing, as over the stops. Two columns of cuts are plenty for
# the channel cells' current. With the seven that fill an M7 strap, each pad
# on M3 and M5 closed 14 vertical tracks, and signal wires ending beside the
# pads left 12 spacing markers (run row-7).
add_pdn_connect -grid row -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid row -layers {M7 M8}
# The default M8 to M9 via array breaks the deck's cut spacing
add_pdn_connect -grid row -layers {M8 M9} -cut_pitch 0.114

# Stops: M7 lands on their M6 pin straps. The default M6 to M7 via array
# stands its cuts 34 nm apart, under the deck's 45 nm.
define_pdn_grid -name stops -macro -cells mesh_stop -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid stops -layers {M6 M7} -cut_pitch 0.078
