export DESIGN_NAME     = recovery_slice
export DESIGN_NICKNAME = recovery_slice
export PLATFORM        = asap7

SLICE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# The project Makefile passes SLICE_RTL, the partition's part of design.json.
ifeq ($(strip $(SLICE_RTL)),)
  $(error SLICE_RTL is empty: run the partition through the project Makefile)
endif
export VERILOG_FILES      = $(SLICE_RTL)
export SDC_FILE           = $(SLICE_HOME)/constraints/recovery_slice.func.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) and ABC inside synth are too slow for
# the multipliers at 1 GHz, so both are left out.
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =

# Map at SS. LVT comes first, so flops and clock buffers are LVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
