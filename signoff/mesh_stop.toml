# Mesh stop partition: implementation side of the sign-off configuration
include = "signoff/mesh_stop.limits.toml"
design = "designs/mesh_stop.json"
patience = 4

[files]
synth = "build/mesh_stop/results/asap7/mesh_stop/base/1_2_yosys.v"
odb = "build/mesh_stop/results/asap7/mesh_stop/eco/6_final.odb"
gds = "build/mesh_stop/results/asap7/mesh_stop/eco/6_final.gds"

# The kit's M1 to M3 spacing floor of 18 nm at every edge, line ends and pad
# sides included, over the whole GDS (scripts/metal_spacing.drc says why the
# flow's deck alone does not measure it)
[decks]
own = ["scripts/metal_spacing.drc"]

[[mode]]
name = "func"
sdc = ["constraints/mesh_stop/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mesh_stop/shift.sdc"]

# Port budgets of the stop, derived from the row floorplan in the plan (Budgets)

# Ready and credit inputs come from a register across the abutment or the channel
[[timing.port]]
name = "east_out_credit"
input_ns = [-0.036, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "east_out_ready"
input_ns = [-0.036, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "west_out_credit"
input_ns = [-0.036, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "west_out_ready"
input_ns = [-0.036, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "north_out_credit"
input_ns = [-0.036, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "north_out_ready"
input_ns = [-0.036, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "south_out_credit"
input_ns = [-0.036, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "south_out_ready"
input_ns = [-0.036, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4


# Ready and credit outputs leave a register for the next stop
[[timing.port]]
name = "east_in_credit"
output_ns = [0.0, 0.74]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "east_in_ready"
output_ns = [0.0, 0.74]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "west_in_credit"
output_ns = [0.0, 0.74]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "west_in_ready"
output_ns = [0.0, 0.74]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4


# Abutted east and west links
[[timing.port]]
name = "east_*"
input_ns = [-0.036, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "west_*"
input_ns = [-0.036, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4


# North and south links to the row's boundary stages
[[timing.port]]
name = "north_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "south_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4


# Local port through the port buffer and the south channel
[[timing.port]]
name = "local_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4


# Flag and throttle over up to 730 um of north channel
[[timing.port]]
name = "starve_flag"
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "throttle"
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4


# Reset from a row register near the stop
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4


# Scan chains: the lockup latch passes its bit in the low phase
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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


# Clock and scan enable: drive only
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "scan_en changes only while the scan clock is stopped, a full scan period clear of its rising edges, so shift bounds its paths and drops its hold check; the scan shift bench asserts it and the integration notes require it of the chip's test controller"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the flow after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each scan chain ends in a lockup latch for the hold margin into the next stop"

[power]
mode = "func"
workload = "test=power_virus"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
