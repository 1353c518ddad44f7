PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HOOKS := $(PROJECT_ROOT)/flow/timing_recovery

export PLATFORM = asap7
export DESIGN_NAME = timing_recovery
export DESIGN_NICKNAME = timing_recovery

# PARTITION VIEWS
SLICE_RESULTS ?= $(PROJECT_ROOT)/build/recovery_slice/results/asap7/recovery_slice/base
export SLICE_LEF ?= $(SLICE_RESULTS)/recovery_slice.lef
export SLICE_SLOW_LIB ?= $(SLICE_RESULTS)/recovery_slice_slow.lib
export SLICE_FAST_LIB ?= $(SLICE_RESULTS)/recovery_slice_fast.lib
SLICE_LIBS := $(wildcard $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB))

export ADDITIONAL_LEFS += $(SLICE_LEF)
export ADDITIONAL_LIBS += $(filter $(SLICE_SLOW_LIB),$(SLICE_LIBS))

# SYNTHESIS
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_ROOT)/constraints/timing_recovery.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = recovery_slice
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(filter $(SLICE_SLOW_LIB),$(SLICE_LIBS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter $(SLICE_FAST_LIB),$(SLICE_LIBS))

# FLOORPLAN
export WEST_REGION = 30
export CHANNEL = 10
export SPINE = 14
export EDGE_MARGIN = 3
SLICE_SIZE := $(shell awk '/^ *SIZE /{print $$2, $$4; exit}' $(SLICE_LEF) 2>/dev/null)
SLICE_WIDTH := $(word 1,$(SLICE_SIZE))
SLICE_HEIGHT := $(word 2,$(SLICE_SIZE))
DIE_WIDTH := $(shell python3 -c 'print(round($(WEST_REGION) + 4 * $(SLICE_WIDTH) + 3 * $(CHANNEL) + $(EDGE_MARGIN), 3))' 2>/dev/null)
DIE_HEIGHT := $(shell python3 -c 'print(round(2 * $(EDGE_MARGIN) + 2 * $(SLICE_HEIGHT) + $(SPINE), 3))' 2>/dev/null)
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export FOOTPRINT_TCL = $(HOOKS)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(HOOKS)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
