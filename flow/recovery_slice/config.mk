SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SLICE_FLOW)/synth.mk

# CORNERS
# Every OpenROAD stage loads both, so that repair sees SS setup and FF hold.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# 53% of the core for the routed partition's cells and banks (the specification's floorplan).
export DIE_AREA  = 0 0 173.664 69.120
export CORE_AREA = 1.080 1.080 172.584 68.040

export FOOTPRINT_TCL  = $(SLICE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(SLICE_FLOW)/pin_place.tcl
export PDN_TCL        = $(SLICE_FLOW)/pdn.tcl

# SCAN
# Flops become scan flops after the floorplan and are stitched after global
# placement (flow/common/scan.tcl).
export SCAN_TCL           = $(SLICE_FLOW)/../common/scan.tcl
export SLICE_HOOKS        = $(SLICE_FLOW)
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl

export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.16

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# PLACEMENT
export PLACE_DENSITY = 0.60

# Buffers from timing-driven placement and repair come without supply
# connections, and ORFS connects them only at the final report.
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place_post.tcl
export POST_RESIZE_TCL       = $(SLICE_FLOW)/connect_supply.tcl

# CLOCK TREE
# Repair waits for the tree, so that it sees the port budgets at the mean
# clock arrival (cts_post.tcl). The hold margin covers the few ps by which
# hold inside the partition reads worse in flat timing than alone.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 20
export SKIP_REPORT_METRICS    = 1
# Repair works on the worst 20% of the failing endpoints: with all of them,
# repair after global routing took 42 minutes (1,600 setup passes, then 140
# hold passes), and the scripted ECO on the routed database takes the rest.
export TNS_END_PERCENT        = 20
