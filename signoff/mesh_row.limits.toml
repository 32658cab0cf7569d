# Mesh row: eight stops and the row's own logic
kind = "block"
kit = "asap7"

# Twice the estimate of 13,000 cells of the row's own logic; synthesis may reach 1.5 times this
cells = 26000

# Static drop at power-virus power. The limit is 3% per rail at 1.25 times that
# power, which is 2.4% at the power itself, shared as 1.4% here and 1.0% in a stop.
[limits]
ir_drop_pct = 1.4

# Signals up to M7; M8 and M9 carry only power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "mesh_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# External delays of the functional links, input and output
[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "south_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "local_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Uncontended latency through one stop, row ports to row ports
[[goal]]
figure = "bench_pass_through_cycles"
max = 5

# From a stop's head flit reaching the threshold to the last other stop holding back
[[goal]]
figure = "bench_throttle_latency_cycles"
max = 6

# Each link passes min(entries, round trip) flits per credit round trip
[[goal]]
figure = "bench_credit_loop_shortfall"
max = 0

# Outline at RTL freeze: eight stops of 160.704 x 40.500 um in a line, with
# channels of at most 10 um on every side, (8 x 160.704 + 20) x (40.5 + 20) um
[[goal]]
figure = "die_area_um2"
max = 78991
