HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast

# INPUTS
HANDOFF_SLICE_RESULTS ?= $(SLICE_ECO)
HANDOFF_SLICE_VIEWS ?= $(TOP_VIEWS)
HANDOFF_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
HANDOFF_TOP_GDS ?= $(TOP_WORK)/results/final.gds

# The logs of the top's sessions go under the hand-off, away from the flow's own folders.
HANDOFF_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/timing_recovery/config.mk WORK_HOME=$(HANDOFF_OUT)/work \
  NUM_CORES=$(HANDOFF_THREADS)

# $(1) design
handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
  $(1).func.sdc $(1).shift.sdc

# $(1) design
define handoff_manifest
	cd $(HANDOFF_OUT)/$(1) && for file in $(call handoff_files,$(1)); do \
	  test -s $$file || { echo "handoff: $(1)/$$file is missing or empty"; exit 1; }; \
	done && sha256sum $(call handoff_files,$(1)) > manifest.sha256
endef

.PHONY: handoff

# The partition's views read its final database, and the top's flow reads those views, so the three
# run one after the other even under make -j.
.NOTPARALLEL: handoff

handoff: slice-final top-partition-views top-final
	rm -rf $(HANDOFF_OUT)/recovery_slice $(HANDOFF_OUT)/timing_recovery
	mkdir -p $(HANDOFF_OUT)/recovery_slice $(HANDOFF_OUT)/timing_recovery

# RECOVERY_SLICE
	cp $(HANDOFF_SLICE_RESULTS)/6_final.gds $(HANDOFF_OUT)/recovery_slice/recovery_slice.gds
	cp $(HANDOFF_SLICE_RESULTS)/6_final.v $(HANDOFF_OUT)/recovery_slice/recovery_slice.v
	cp $(HANDOFF_SLICE_RESULTS)/6_final.spef $(HANDOFF_OUT)/recovery_slice/recovery_slice.spef
	cp $(HANDOFF_SLICE_VIEWS)/recovery_slice.lef $(HANDOFF_OUT)/recovery_slice/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/recovery_slice_$(corner).lib) \
	  $(HANDOFF_OUT)/recovery_slice/
	cp $(HANDOFF_ROOT)/constraints/recovery_slice.func.sdc $(HANDOFF_ROOT)/constraints/recovery_slice.shift.sdc \
	  $(HANDOFF_OUT)/recovery_slice/
	$(call handoff_manifest,recovery_slice)

# TIMING_RECOVERY
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_OUT)/timing_recovery/timing_recovery.gds
	cp $(HANDOFF_ROOT)/constraints/timing_recovery.func.sdc $(HANDOFF_ROOT)/constraints/timing_recovery.shift.sdc \
	  $(HANDOFF_OUT)/timing_recovery/
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_OUT)/timing_recovery HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/timing_recovery.func.sdc \
	  HANDOFF_SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	  $(HANDOFF_ORFS) run RUN_SCRIPT=$(HANDOFF_ROOT)/flow/common/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    || exit 1; \
	done
	$(call handoff_manifest,timing_recovery)
	cat $(HANDOFF_OUT)/*/manifest.sha256
