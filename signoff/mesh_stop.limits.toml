# Mesh stop partition, placed eight times in the row
kind = "block"
kit = "asap7"

# Twice the estimate of 26,000 cells; synthesis may reach 1.5 times this
cells = 52000

# Static drop at power-virus power. The limit is 3% per rail at 1.25 times that
# power, which is 2.4% at the power itself, shared as 1.0% here and 1.4% in the row.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# One clock pin, driven by the row's multiplexer in both modes
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 160.704 x 40.500 um, about 4:1, with the cells after
# scan insertion and tap cells at 54% of it
[[goal]]
figure = "die_area_um2"
max = 6509
