# Mesh stop, scan shift mode (times in ps, loads in fF)

# Scan clock, on the same pin as the mesh clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The functional ports keep their budgets, which the scan clock meets easily,
# so that no endpoint goes unconstrained in this mode
source constraints/mesh_stop/ports.sdc
source constraints/mesh_stop/local_window.sdc

# Scan chains, from the previous stop's lockup latch and to the next stop
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable
# scan_en is left free, because OpenSTA passes no clock edge through an ICG
# whose test enable is held at 1. The scan clock then reaches every register
# behind the gates, and each scan flop is timed on both of its inputs.
# scan_en changes only while the scan clock is stopped, a full period clear of
# its edges, so its wires are only bounded (one period, less the row's
# 1,000 ps) and its hold check is dropped.
set_input_delay -clock clk 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency -from [get_ports scan_en] 9000
set_false_path -hold -from [get_ports scan_en]
