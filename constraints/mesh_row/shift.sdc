# Mesh row, scan shift mode (times in ps, loads in fF)

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The clock multiplexer passes the scan clock while scan_mode is high, and
# mesh_clk reaches no register
set_case_analysis 1 [get_ports scan_mode]

# The mesh clock is stopped during scan test
set_case_analysis 0 [get_ports mesh_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains, from and to the chip's test logic
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable
# scan_en is left free, because OpenSTA passes no clock edge through an ICG
# whose test enable is held at 1. The scan clock then reaches every register
# behind the gates, and each scan flop is timed on both of its inputs.
# scan_en changes only while the scan clock is stopped, a full period clear of
# its edges, so its wires to the row's flops and gates and to the stops' pins
# are only bounded (one period) and its hold check is dropped.
set_input_delay -clock scan_clk 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency -from [get_ports scan_en] 10000
set_false_path -hold -from [get_ports scan_en]

# Link ports keep their functional budgets against the scan clock, so that
# every input keeps a hold check in this mode too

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

# Reset pin
# rst_n is asynchronous, so its input delay only gives the path a start. The
# wire to the synchronizer's first flop is bounded to one mesh period, and the
# hold check, which means nothing for an asynchronous input, is dropped.
set_input_delay -clock scan_clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
set_false_path -hold -from [get_ports rst_n]
