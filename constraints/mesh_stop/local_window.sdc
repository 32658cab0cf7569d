# Local window after layout (times in ps), sourced after ports.sdc
#
# The row delivers its local inputs at about 382 ps from its reference
# register: 320 ps outside the row, about 20 ps for the port buffer and the
# south channel's wire, and about 41 ps of clock difference between the row's
# reference branch and this stop's clock pin, which share only the root. The
# inputs that end at a register or a clock gate therefore take 395 ps here
# (design review, rows 20 and 21). local_out_ready also reaches local_out_valid
# in the same cycle through the send mask, and that feedthrough keeps 350 ps
# each way, so the pin keeps the budget of ports.sdc.
#
# The header bits of the local flit (local_in_flit[143:134]: destination, kind
# and hops) take 395 ps too, but keep their hold padding ahead of the fanout:
# their branches into the banks' registers on gated clocks need it at FF, and
# the buffers also carry the signal from the pin to the port buffer (design
# review, rows 23 and 24). The local round closes them at this budget by
# sizing their paths into route compute.
#
# The flow's stages up to the routed ECO close the local inputs at 350 ps; the
# local round on the routed stop moves the other inputs' hold padding past the
# fanout and closes them at this budget, which every sign-off mode reads.
set local_window_inputs {}
set local_window_padded {}
foreach port [get_ports -filter "direction == input" local_*] {
  set name [get_full_name $port]
  if { $name eq "local_out_ready" } { continue }
  lappend local_window_inputs $port
  if { [regexp {^local_in_flit\[([0-9]+)\]$} $name -> bit] && $bit >= 134 } {
    lappend local_window_padded $name
  }
}
set_input_delay {*}$outside -max 395 $local_window_inputs
