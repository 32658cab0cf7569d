# Mesh row top level: implementation side of the sign-off configuration
include = ["signoff/mesh_row.limits.toml", "flow/mesh_row/power_sources.toml"]
design = "designs/mesh_row.json"
patience = 6

[files]
synth = "build/mesh_row/results/asap7/mesh_row/base/1_2_yosys.v"
odb = "build/mesh_row/results/asap7/mesh_row/eco/6_final.odb"
gds = "build/mesh_row/results/asap7/mesh_row/eco/6_final.gds"

# The kit's M1 to M3 spacing floor of 18 nm at every edge, line ends and pad
# sides included, over the whole GDS (scripts/metal_spacing.drc says why the
# flow's deck alone does not measure it)
[decks]
own = ["scripts/metal_spacing.drc"]

[[macro]]
name = "mesh_stop"
lef = "build/mesh_stop_views/mesh_stop.lef"
gds = "build/mesh_stop/results/asap7/mesh_stop/eco/6_final.gds"
lib = { slow = "build/mesh_stop_views/mesh_stop_slow.lib", typical = "build/mesh_stop_views/mesh_stop_typical.lib", fast = "build/mesh_stop_views/mesh_stop_fast.lib" }

# Scan chains in functional mode: the stops' lockup latches leave 200 ps
# outside the row, and scan_in gets the row ends' budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan shift at 100 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The functional links keep their budgets in shift mode
[[timing.port]]
name = "north_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "south_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "local_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "east_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks, mode pins and the reset: drive only
[[timing.port]]
name = "mesh_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/mesh_row/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mesh_row/shift.sdc"]

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "scan_en changes only while the scan clock is stopped, a full scan period clear of its rising edges, so shift bounds its paths and drops its hold check; the scan shift bench asserts it and the integration notes require it of the chip's test controller"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the row's reset pin is asynchronous and passes through a two-flop synchronizer on both edges"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the row's own scan chains are stitched by the flow after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each scan chain ends in a lockup latch"

[power]
mode = "func"
workload = "test=power_virus"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Our own four-state reset check must see a control register that lost its reset
[[fault]]
patch = "tests/cases/faults/xcheck_lost_discard_reset.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"
