export DESIGN_NAME     = recovery_slice
export DESIGN_NICKNAME = recovery_slice
export PLATFORM        = asap7

SLICE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# The project Makefile passes SLICE_RTL, the partition's part of design.json.
ifeq ($(strip $(SLICE_RTL)),)
  $(error SLICE_RTL is empty: run the partition through the project Makefile)
endif
export VERILOG_FILES      = $(SLICE_RTL)
# The flow reads the functional constraints with the test pins free (flow.sdc).
export SLICE_FUNC_SDC     = $(SLICE_HOME)/constraints/recovery_slice.func.sdc
export SLICE_FLOW_SDC     = $(SLICE_HOME)/flow/recovery_slice/flow.sdc
export SDC_FILE           = $(SLICE_FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(SLICE_HOME)/flow/recovery_slice/synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000

# With the stock adder map (FAx1, HAxp5) the multipliers are too slow for
# 1 GHz at SS. Adders are left to the ABC mapping, and the generic pass runs
# without an ABC step of its own.
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =

# Map at SS. LVT comes first, so flops and clock buffers are LVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM BANKS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
