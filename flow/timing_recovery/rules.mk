TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/timing_recovery
TOP_WORK := $(TOP_ROOT)/build/timing_recovery
TOP_RESULTS := $(TOP_WORK)/results/asap7/timing_recovery/base
TOP_THREADS ?= 5

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_RUN = $(TOP_ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(2)

# ORFS tracks the RTL, the SDC and the views, but not our settings and hooks. A stage whose result is
# older than any of them is removed, so that make builds it again.
# $(1) results to remove, $(2) result of the stage, $(3) settings and hooks
define top_refresh
	@if [ -e $(2) ] && [ -n "$$(find $(3) -newer $(2))" ]; then \
	  echo "$(notdir $(2)) is older than $$(find $(3) -newer $(2) | head -1)"; rm -f $(1); fi
endef

# PARTITION VIEWS
TOP_SLICE_RESULTS := $(TOP_ROOT)/build/recovery_slice/results/asap7/recovery_slice/base
TOP_SLICE_ODB ?= $(lastword $(wildcard $(TOP_SLICE_RESULTS)/3_place.odb $(TOP_SLICE_RESULTS)/6_final.odb))

.PHONY: top-partition-views top-synth top-floorplan top-place top-gpl-check top-floorplan-check top-pin-order top-clean

top-partition-views:
	@test -n "$(TOP_SLICE_ODB)" || { echo "no placed recovery_slice database in $(TOP_SLICE_RESULTS)"; exit 1; }
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(TOP_WORK)/partition SLICE_ODB=$(TOP_SLICE_ODB) \
	  SLICE_SDC=$(TOP_ROOT)/constraints/recovery_slice.func.sdc \
	  $(call TOP_RUN,partition_view_$$corner,$(TOP_FLOW)/partition_views.tcl); done

top-synth:
	$(call top_refresh,$(TOP_RESULTS)/1_*,$(TOP_RESULTS)/1_synth.odb,$(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl)
	$(TOP_ORFS) synth
	$(call TOP_RUN,top_synth_area,$(TOP_FLOW)/report_synth.tcl)

top-floorplan: top-synth
	$(call top_refresh,$(TOP_RESULTS)/2_*,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_FLOW)/config.mk $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl)
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(call top_refresh,$(TOP_RESULTS)/3_*,$(TOP_RESULTS)/3_place.odb,$(TOP_FLOW)/config.mk)
	$(TOP_ORFS) place
	$(call TOP_RUN,top_place_timing,$(TOP_FLOW)/report_place.tcl)
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(call TOP_RUN,check_floorplan_top,$(TOP_ROOT)/scripts/check_floorplan_top.tcl)

# Global placement runs afresh, so that the check always judges the current floorplan.
top-gpl-check: top-floorplan
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call TOP_RUN,top_gpl_check,$(TOP_FLOW)/gpl_check.tcl)
	CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb $(call TOP_RUN,check_floorplan_top,$(TOP_ROOT)/scripts/check_floorplan_top.tcl)

top-floorplan-check:
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(call TOP_RUN,check_floorplan_top,$(TOP_ROOT)/scripts/check_floorplan_top.tcl)

top-pin-order: top-floorplan
	PIN_ORDER_FILE=$(TOP_ROOT)/doc/pin_order.rst $(call TOP_RUN,top_pin_order,$(TOP_FLOW)/pin_order.tcl)

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
