# Mesh stop partition, ORFS settings

STOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
STOP_ROOT := $(abspath $(STOP_FLOW_DIR)/../..)

export DESIGN_NAME = mesh_stop
export DESIGN_NICKNAME = mesh_stop
export PLATFORM = asap7

# Hook scripts find their own helpers through these
export STOP_FLOW_DIR
export SCAN_SCRIPT_DIR = $(STOP_ROOT)/flow/scan

# Sources, one path a line from the repository root, package first
MESH_STOP_FILE_LIST ?= $(STOP_ROOT)/rtl/mesh_stop.f
export VERILOG_FILES = $(addprefix $(STOP_ROOT)/,$(shell grep -v '^ *$$' $(MESH_STOP_FILE_LIST)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(STOP_ROOT)/constraints/mesh_stop/flow.sdc

# Corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Threshold voltages. LVT comes first, so it gives the flops and the clock
# buffers, and RVT carries the clock gates. The synthesis target bars SLVT
# (STOP_SYNTH_DONT_USE in rules.mk), because ABC takes SLVT as often as not
# where the areas tie. Timing repair may still move cells on failing paths to
# SLVT, which keeps it well under a third of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# The platform assigns this list with '=', so it is overridden here. DFFHQx4 is
# barred because it has no scan twin, which leaves the flops as DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* $(STOP_SYNTH_DONT_USE)

# Synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan: the die is sized from the netlist in the PRE hook, pins are placed
# by query and the flops are swapped for scan flops afterwards
export PRE_FLOORPLAN_TCL = $(STOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(STOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(STOP_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(STOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(STOP_FLOW_DIR)/supply_pins.tcl
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.25

# Routing layers: signals stay on M6 and below
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(STOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# Clock tree. Repair inside the tree step is skipped, because the port delays
# must first count from the tree, which the POST hook sets up before it
# repairs setup and hold.
export PRE_CTS_TCL = $(STOP_FLOW_DIR)/cts_setup.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(STOP_FLOW_DIR)/cts.tcl
export STOP_FLOW_SDC = $(STOP_ROOT)/constraints/mesh_stop/flow.sdc

# Repair. The hold margin covers the few ps that flat timing in the row adds.
# Slews are repaired to 15% under the limit, because the routed wires of the
# crossbar's select nets come out longer than the estimates (0.344 ns against
# 0.32 ns on one 77-load net in run stop-4).
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 15
