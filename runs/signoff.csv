name,figure,value
mesh_row,bench_credit_loop_shortfall,0
mesh_row,bench_cycles,21040
mesh_row,bench_pass_through_cycles,4
mesh_row,bench_power_from_ns,881.89
mesh_row,bench_power_to_ns,19081.9
mesh_row,bench_throttle_latency_cycles,4
mesh_row,cell_area_um2,3888.68
mesh_row,core_area_um2,74183
mesh_row,die_area_um2,74882.9
mesh_row,excepted_endpoints,10866
mesh_row,exceptions,11
mesh_row,hold_slack_ns,0.009022
mesh_row,max_delays_ns,10.909
mesh_row,period_ns,0.909
mesh_row,power_mw,81.4333
mesh_row,setup_slack_ns,0.009706
mesh_row,synth_cells,10992
mesh_row,timed_endpoints,47039
mesh_row,wire_length_um,124631
mesh_stop,bench_credit_loop_shortfall,0
mesh_stop,bench_cycles,21040
mesh_stop,bench_pass_through_cycles,4
mesh_stop,bench_power_from_ns,881.89
mesh_stop,bench_power_to_ns,19081.9
mesh_stop,bench_throttle_latency_cycles,4
mesh_stop,cell_area_um2,4298.37
mesh_stop,core_area_um2,6421.73
mesh_stop,die_area_um2,6508.51
mesh_stop,excepted_endpoints,11730
mesh_stop,exceptions,3
mesh_stop,hold_slack_ns,0.002836
mesh_stop,max_delays_ns,9
mesh_stop,period_ns,0.909
mesh_stop,power_mw,8.9875
mesh_stop,setup_slack_ns,0.00139
mesh_stop,synth_cells,18482
mesh_stop,timed_endpoints,30745
mesh_stop,wire_length_um,193353
