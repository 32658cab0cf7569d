# Mesh row, ORFS settings

ROW_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROW_ROOT := $(abspath $(ROW_FLOW_DIR)/../..)

export DESIGN_NAME = mesh_row
export DESIGN_NICKNAME = mesh_row
export PLATFORM = asap7

export ROW_FLOW_DIR

# Sources: the stop's list, then the row's own. The file that holds the stop's
# top module is left out, since the stop is a hardened macro whose Liberty view
# defines its ports for synthesis. Its other modules are read and never used.
MESH_ROW_FILE_LISTS ?= $(ROW_ROOT)/rtl/mesh_stop.f $(ROW_ROOT)/rtl/mesh_row.f
MESH_ROW_SOURCES := $(addprefix $(ROW_ROOT)/,$(shell cat $(MESH_ROW_FILE_LISTS) | grep -v '^ *$$'))
MESH_ROW_STOP_SOURCE := $(shell grep -lE '^\s*module\s+mesh_stop\b' $(MESH_ROW_SOURCES))
export VERILOG_FILES = $(filter-out $(MESH_ROW_STOP_SOURCE),$(MESH_ROW_SOURCES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROW_ROOT)/constraints/mesh_row/flow.sdc

# The stop's abstract and timing views
STOP_VIEWS ?= $(ROW_ROOT)/build/mesh_stop_views
export ADDITIONAL_LEFS = $(STOP_VIEWS)/mesh_stop.lef
export ADDITIONAL_LIBS = $(STOP_VIEWS)/mesh_stop_slow.lib

# Corners: synthesis at the slow one, repair at both. The fast corner reads
# the stop's hold view, whose clock-to-output arcs take each output's shortest
# path, so that hold into the row's registers is repaired against the earliest
# arrival from a stop.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STOP_VIEWS)/mesh_stop_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STOP_VIEWS)/mesh_stop_fast_hold.lib

# Threshold voltages. LVT comes first and gives the flops and clock buffers.
# Port buffers are RVT by name, and SLVT is left to the few gates of the hub,
# the reset and repair, which keeps it far below a third of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# The platform assigns this list with '=', so it is overridden here. DFFHQx4 is
# barred because it has no scan twin, which leaves the flops as DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis. Every module keeps its hierarchy, so that the floorplan finds
# each channel's cells by instance name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# No adder map: its half adders are xp cells, slow and barred from repair,
# and the reset stretch compare went through a chain of them
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(ROW_FLOW_DIR)/synth_report.tcl

# Floorplan: the outline is sized from the netlist in the PRE hook, then the
# stops, rows, region and pins are placed by query
export PRE_FLOORPLAN_TCL = $(ROW_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(ROW_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(ROW_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(ROW_FLOW_DIR)/pdn.tcl

# Scan: the row's own flops are swapped after the floorplan and stitched into
# four chains after global placement, with the stop's scripts
export SCAN_SCRIPT_DIR = $(ROW_ROOT)/flow/scan
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_FLOORPLAN_TCL = $(ROW_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(ROW_FLOW_DIR)/scan_stitch.tcl

# The stops are placed and fixed by the floorplan script, so the macro placer
# only finds them fixed. It still checks that each fits the core with its halo.
export MACRO_PLACE_HALO = 0 0

# Routing layers: row signals up to M7, M8 and M9 carry power only. Clock
# nets take M4 to M7. In run row-5 they could use M2 and M3, and the trunk ran
# up to 40 um on M2 at 2.4 times M5's resistance, so the stops' clock pins
# came 36 ps later at FF than the tree's estimate on M5 had them, the row's
# registers stood early against the stops, and 726 local-port paths missed
# hold at sign-off.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement. buffer_ports gives every switching port one buffer, the local
# port buffers included.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(ROW_FLOW_DIR)/place_checks.tcl

# The placement improvement step after legalization moves the centre region's
# cells off the sites (DPL-0314), so it is left out
export ENABLE_DPO = 0
export HOLD_SLACK_MARGIN = 10

# Slew is repaired to 15% under the limit, as in the stop. With no margin the
# scan enable's branch into the reset stretcher came out at 0.34 ns on the
# extracted row (run row-6), over the 0.32 ns limit.
export SLEW_MARGIN = 15

# Clock tree: our own trunk and register taps, trees below them only, and
# repair after the taps are balanced to the stops
export PRE_CTS_TCL = $(ROW_FLOW_DIR)/clock_trunk.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROW_FLOW_DIR)/cts.tcl
export ROW_FLOW_SDC = $(ROW_ROOT)/constraints/mesh_row/flow.sdc

# Final report
export PRE_FINAL_REPORT_TCL = $(ROW_FLOW_DIR)/layer_rc.tcl

# GDS: the stop's own, merged into the row's
export ADDITIONAL_GDS = $(STOP_VIEWS)/mesh_stop.gds
