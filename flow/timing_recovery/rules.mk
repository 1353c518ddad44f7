TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_CONFIG := $(TOP_ROOT)/flow/timing_recovery/config.mk
TOP_WORK := $(TOP_ROOT)/build/timing_recovery
TOP_RESULTS := $(TOP_WORK)/results/asap7/timing_recovery/base
TOP_THREADS ?= 5

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_RUN = $(TOP_ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(TOP_ROOT)/$(2)

.PHONY: top-synth top-floorplan top-place top-gpl-check top-floorplan-check top-pin-order top-clean

top-synth:
	$(TOP_ORFS) synth
	$(call TOP_RUN,top_synth_area,flow/timing_recovery/report_synth.tcl)

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(call TOP_RUN,top_place_timing,flow/timing_recovery/report_place.tcl)
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(call TOP_RUN,check_floorplan_top,scripts/check_floorplan_top.tcl)

top-gpl-check: top-floorplan
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call TOP_RUN,top_gpl_check,flow/timing_recovery/gpl_check.tcl)

top-floorplan-check:
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(call TOP_RUN,check_floorplan_top,scripts/check_floorplan_top.tcl)

top-pin-order:
	PIN_ORDER_FILE=$(TOP_ROOT)/doc/pin_order.rst $(call TOP_RUN,top_pin_order,flow/timing_recovery/pin_order.tcl)

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
