PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HOOKS := $(PROJECT_ROOT)/flow/timing_recovery

export PLATFORM = asap7
export DESIGN_NAME = timing_recovery
export DESIGN_NICKNAME = timing_recovery

# PARTITION VIEWS
# make top-partition-views writes them from the partition's latest placed or routed database.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/timing_recovery/partition
export SLICE_LEF ?= $(SLICE_VIEWS)/recovery_slice.lef
export SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/recovery_slice_slow.lib
export SLICE_FAST_LIB ?= $(SLICE_VIEWS)/recovery_slice_fast.lib

# Synthesis takes the partition's ports from its RTL, so its Liberty views enter only the corners below.
export ADDITIONAL_LEFS += $(SLICE_LEF)

# SYNTHESIS
# slang checks every module that it reads, the partition's too, so the register file model comes along.
# The partition stays a black box and the model never reaches the top's netlist.
ifndef VERILOG_FILES
  VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))') \
    models/fakeregfile_128x64.sv)
endif
export VERILOG_FILES
# The flow reads the functional constraints with the test pins free (flow.sdc).
export TOP_FUNC_SDC = $(PROJECT_ROOT)/constraints/timing_recovery.func.sdc
export TOP_FLOW_SDC = $(HOOKS)/flow.sdc
export SDC_FILE = $(TOP_FLOW_SDC)
# The flow reads the period from SDC_FILE, which only sources the file that holds it.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = recovery_slice
export SYNTH_CANONICALIZE_TCL = $(HOOKS)/synth_canonicalize.tcl
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The coefficient table (256 entries of 10 x TAPS bits) is a constant lookup
# that maps to logic, above the flow's guard against unmapped memories.
export SYNTH_MEMORY_MAX_BITS = 16384

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

# FLOORPLAN
# The spine carries every horizontal route of the top's own logic under the M8 straps, and 14 um of it
# overflowed M2, M4 and M6 at global routing (runs/timing_recovery_congestion.rst).
export WEST_REGION = 30
export CHANNEL = 10
export SPINE = 20
export EDGE_MARGIN = 3
SLICE_SIZE := $(shell awk '/^ *SIZE /{print $$2, $$4; exit}' $(SLICE_LEF) 2>/dev/null)
ifeq ($(SLICE_SIZE),)
  $(warning $(SLICE_LEF) has no partition outline, so the top has no floorplan: run make top-partition-views)
endif
SLICE_WIDTH := $(word 1,$(SLICE_SIZE))
SLICE_HEIGHT := $(word 2,$(SLICE_SIZE))
DIE_WIDTH := $(shell python3 -c 'print(round($(WEST_REGION) + 4 * $(SLICE_WIDTH) + 3 * $(CHANNEL) + $(EDGE_MARGIN), 3))' 2>/dev/null)
DIE_HEIGHT := $(shell python3 -c 'print(round(2 * $(EDGE_MARGIN) + 2 * $(SLICE_HEIGHT) + $(SPINE), 3))' 2>/dev/null)
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

# place_macro keeps a macro inside the core and snaps it onto the track grid, so the core reaches a
# little past the partitions into the margins (2.7 um is ten rows and 50 sites). The row halo clears
# the rows left there, and the margins carry only pin access.
CORE_INSET = 2.7
CORE_TOP := $(shell python3 -c 'print(round($(DIE_WIDTH) - $(CORE_INSET), 3), round($(DIE_HEIGHT) - $(CORE_INSET), 3))' 2>/dev/null)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) $(CORE_TOP)
export FOOTPRINT_TCL = $(HOOKS)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(HOOKS)/pdn.tcl

# SCAN
# Flops become scan flops after the floorplan and are stitched after global placement
# (flow/common/scan.tcl).
export SCAN_TCL = $(PROJECT_ROOT)/flow/common/scan.tcl
export TOP_HOOKS = $(HOOKS)
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/connect_supplies.tcl
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
# Repair works on the worst 5% of the failing endpoints, since with all of them
# setup repair after global routing ran for over an hour
# (runs/timing_recovery_fifth_place.rst).
export TNS_END_PERCENT = 5
# Setup repair would take out the repeater stations (repeaters.tcl) wherever a path has slack. Marked
# dont_touch instead, they stopped repair_design at placement (RSZ-3006 on a net that they load).
export SKIP_BUFFER_REMOVAL = 1

# CLOCK TREE
# Repair waits for the tree, so that it sees the port budgets at the mean clock arrival (cts_post.tcl).
# With M5's wire resistance and buffers at most 60 um apart, the tree on the placed top of the fifth run
# had 81 ps of skew at SS, against 140 with the platform's estimate (runs/timing_recovery_sixth.rst).
# clock_trunk.tcl places buffered trunks for clk and axi_clk, the tree builder grows only the leaves
# below their taps, and every tap is then delayed to the partitions. A BUFx16f stage every 89 um of M5
# took 53 ps at SS on the eighth run's placed top, and BUFx24 every 118 or 177 um took the same 0.6 ps
# per um, so the pitch stays at 100 um. On that database the trunk took the skew from 98.9 to 63.8 ps
# at SS and axi_clk to within 7.1 ps of the west clk registers at both corners. On the tenth run's
# new outline, after global routing, its stages took 70 to 100 ps and hold repair filled the combine
# paths from the partitions with buffers (setup -205 ps against -64 ps with the stock tree), so the
# stock tree is the default again (runs/timing_recovery_clock_trunk.rst). CLOCK_TRUNK = 1 gives the
# trunk.
export PRE_CTS_TCL = $(HOOKS)/cts_pre.tcl
export CLOCK_TRUNK ?= 0
export CLOCK_TRUNK_PITCH = 100
export CTS_BUF_DISTANCE = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/cts_post.tcl

# GLOBAL ROUTE
# Repair's buffers over the partitions are legalized with a longer reach (grt_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/grt_pre.tcl

# FINAL REPORT
# The partitions' cells stay empty here, and make top-final merges the partition's own GDS
# (scripts/merge_gds.py).
export GDS_ALLOW_EMPTY = recovery_slice
export PRE_FINAL_REPORT_TCL = $(HOOKS)/final_report_pre.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
