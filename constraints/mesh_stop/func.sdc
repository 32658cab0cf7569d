# Mesh stop, functional mode (times in ps, loads in fF)

# Mesh clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is off, and with it the test enable of every clock gate
set_case_analysis 0 [get_ports scan_en]

# Ports (the path counts from the repository root, where the flow and sign-off run)
source constraints/mesh_stop/ports.sdc
source constraints/mesh_stop/local_window.sdc

# Scan chains abut the next stop like the links. The lockup latch passes the
# last bit only in the low phase, so the output side takes the larger share
# and keeps 582 ps inside, the input side 242 ps.
set_input_delay {*}$outside -max 640 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
