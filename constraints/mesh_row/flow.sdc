# Mesh row, place and route (times in ps, loads in fF)

# Mesh clock
create_clock -name mesh_clk -period 909 [get_ports mesh_clk]
set_clock_uncertainty -setup 27 [get_clocks mesh_clk]
set_clock_uncertainty -hold 8 [get_clocks mesh_clk]

# The clock multiplexer passes the mesh clock while scan_mode is low, and
# scan_clk reaches no register
set_case_analysis 0 [get_ports scan_mode]

# The scan clock is held low outside scan test
set_case_analysis 0 [get_ports scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival mesh_clk]

# North and south links
set mesh_inputs [get_ports -filter "direction == input" {north_* south_*}]
set mesh_outputs [get_ports -filter "direction == output" {north_* south_*}]
set_input_delay {*}$outside -max 500 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 500 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# Local ports
set local_inputs [get_ports -filter "direction == input" local_*]
set local_outputs [get_ports -filter "direction == output" local_*]
set_input_delay {*}$outside -max 320 $local_inputs
set_input_delay {*}$outside -min 0 $local_inputs
set_output_delay {*}$outside -max 320 $local_outputs
set_output_delay {*}$outside -min 0 $local_outputs

# Row ends
set end_inputs [get_ports -filter "direction == input" {west_* east_*}]
set end_outputs [get_ports -filter "direction == output" {west_* east_*}]
set_input_delay {*}$outside -max 410 $end_inputs
set_input_delay {*}$outside -min 0 $end_inputs
set_output_delay {*}$outside -max 410 $end_outputs
set_output_delay {*}$outside -min 0 $end_outputs

# Scan chains. Each stop's chains end in a lockup latch that passes the last
# bit only in the low phase, and the stop keeps 582 ps of the cycle for it, so
# scan_out leaves 200 ps outside the row; scan_in gets the row ends' 410 ps.
set_input_delay {*}$outside -max 410 [get_ports scan_in*]

# The stops' views carry no on-chip variation inside the stop, and flat timing
# of run row-7 read the scan inputs 8.5 ps short of hold at FF where the views
# had them met. The flow repairs them against 20 ps more than sign-off's 0.
set_input_delay {*}$outside -min -20 [get_ports scan_in*]

set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable
# scan_en stays free here, so that shift paths get hold repair along with the
# functional ones. It only switches while the scan clock runs, so its paths get
# the eleven mesh cycles of one 10 ns scan period for setup, and keep their
# hold check at the launching edge.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]

# Reset pin
# rst_n is asynchronous, so its input delay only gives the path a start. The
# wire to the synchronizer's first flop is bounded to one mesh period, and the
# hold check, which means nothing for an asynchronous input, is dropped.
set_input_delay -clock mesh_clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
set_false_path -hold -from [get_ports rst_n]
