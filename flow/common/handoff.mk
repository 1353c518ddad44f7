HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS ?= 2

# INPUTS
# A SPEF input is one file for every corner, or a folder that holds SS.spef, TT.spef and FF.spef (as
# sign-off's parasitics folder does). The top's GDS is the flow's own, with the partition cells empty.
# Each level's final database is its last ECO variant's where the flow has one.
HANDOFF_TOP_FINAL := $(or $(TOP_SLEW),$(TOP_ECO2),$(TOP_REPAIR2),$(TOP_REPAIR),$(TOP_ECO),$(TOP_RESULTS))
HANDOFF_SLICE_ODB ?= $(SLICE_REROUTE)/6_final.odb
HANDOFF_SLICE_SPEF ?= $(SLICE_REROUTE)/6_final.spef
HANDOFF_SLICE_GDS ?= $(SLICE_REROUTE)/6_final.gds
HANDOFF_TOP_ODB ?= $(HANDOFF_TOP_FINAL)/6_final.odb
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP_FINAL)/6_final.spef
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_FINAL)/6_final.gds
HANDOFF_INPUTS := HANDOFF_SLICE_ODB HANDOFF_SLICE_SPEF HANDOFF_SLICE_GDS HANDOFF_TOP_ODB HANDOFF_TOP_SPEF \
  HANDOFF_TOP_GDS

# MACROS
# The partition's banks, and the top's partitions as the hand-off writes them.
HANDOFF_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_SLICE_LIB = $(HANDOFF_OUT)/recovery_slice/recovery_slice_{corner}.lib

# The flow's databases are brought up to date first, unless an input is pointed elsewhere.
HANDOFF_BUILD ?= $(if $(filter-out file,$(foreach input,$(HANDOFF_INPUTS),$(origin $(input)))),,\
  slice-final top-partition-views top-final)

# The sessions' logs go under the hand-off, away from the flow's own folders. The top's configuration
# takes the partition's outline from the LEF that the hand-off has just written.
HANDOFF_SLICE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
  SLICE_RTL="$(SLICE_RTL)" WORK_HOME=$(HANDOFF_OUT)/work NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  SLICE_VIEWS=$(HANDOFF_OUT)/recovery_slice WORK_HOME=$(HANDOFF_OUT)/work NUM_CORES=$(HANDOFF_THREADS)

# $(1) SPEF input
handoff_spef_inputs = $(if $(wildcard $(1)/.),$(addprefix $(1)/,SS.spef TT.spef FF.spef),$(1))

# $(1) level, $(2) SPEF input
handoff_files = $(1).gds $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).v $(1).func.sdc \
  $(1).shift.sdc $(1).budgets.json $(if $(wildcard $(2)/.),$(1)_slow.spef $(1)_typical.spef $(1)_fast.spef,$(1).spef)

# The functional port budgets as JSON (scripts/handoff_budgets.py), then Liberty for each corner in a
# session of its own (flow/common/handoff.tcl), then each mode's SDC with the port budgets resolved
# (scripts/handoff_sdc.tcl), then the parasitics. The budgets go first because they need no database
# and stop the hand-off on any SDC line that they can't read.
# $(1) sessions, $(2) level, $(3) database, $(4) SPEF input, $(5) macros' Liberty, {corner} for the corner
define handoff_level
	$(PYTHON) $(HANDOFF_ROOT)/scripts/handoff_budgets.py $(HANDOFF_ROOT)/constraints/$(2).func.sdc \
	  $(HANDOFF_OUT)/$(2)/$(2).budgets.json --level $(2)
	for corner in slow typical fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_OUT)/$(2) HANDOFF_ODB=$(3) HANDOFF_SPEF=$(4) \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(2).func.sdc HANDOFF_LIBS='$(5)' \
	  $(1) run RUN_SCRIPT=$(HANDOFF_ROOT)/flow/common/handoff.tcl RUN_LOG_NAME_STEM=$(2)_$$corner || exit 1; \
	done
	for mode in func shift; do \
	  HANDOFF_OUTPUT=$(HANDOFF_OUT)/$(2)/$(2).$$mode.sdc HANDOFF_ODB=$(3) HANDOFF_SPEF=$(4) \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(2).$$mode.sdc HANDOFF_LIBS='$(5)' \
	  $(1) run RUN_SCRIPT=$(HANDOFF_ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=$(2)_$$mode || exit 1; \
	done
	if [ -d $(4) ]; then \
	  for corner in slow:SS typical:TT fast:FF; do \
	    cp $(4)/$${corner#*:}.spef $(HANDOFF_OUT)/$(2)/$(2)_$${corner%:*}.spef; \
	  done; \
	else \
	  cp $(4) $(HANDOFF_OUT)/$(2)/$(2).spef; \
	fi
endef

.PHONY: handoff

# The partition's views read its final database, and the top's flow reads those views, so the three
# run one after the other even under make -j.
.NOTPARALLEL: handoff

handoff: $(HANDOFF_BUILD)
	@status=0; \
	$(foreach input,$(HANDOFF_INPUTS),\
	  $(if $($(input)),,echo "handoff: $(input) is empty"; status=1;) \
	  for file in $(call handoff_spef_inputs,$($(input))); do \
	    test -s $$file || { echo "handoff: $(input): $$file is missing or empty"; status=1; }; \
	  done;) \
	exit $$status
	rm -rf $(HANDOFF_OUT)/recovery_slice $(HANDOFF_OUT)/timing_recovery $(HANDOFF_OUT)/work \
	  $(HANDOFF_OUT)/manifest.json
	mkdir -p $(HANDOFF_OUT)/recovery_slice $(HANDOFF_OUT)/timing_recovery

# RECOVERY_SLICE
	$(call handoff_level,$(HANDOFF_SLICE_ORFS),recovery_slice,$(HANDOFF_SLICE_ODB),$(HANDOFF_SLICE_SPEF),$(HANDOFF_SRAM_LIB))
	cp $(HANDOFF_SLICE_GDS) $(HANDOFF_OUT)/recovery_slice/recovery_slice.gds

# TIMING_RECOVERY
	$(call handoff_level,$(HANDOFF_TOP_ORFS),timing_recovery,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SPEF),$(HANDOFF_SLICE_LIB))
	$(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/merge_gds.py $(HANDOFF_TOP_GDS) \
	  $(HANDOFF_OUT)/timing_recovery/timing_recovery.gds \
	  --block recovery_slice=$(HANDOFF_OUT)/recovery_slice/recovery_slice.gds

# MANIFEST
	$(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/handoff_manifest.py $(HANDOFF_OUT) --root $(HANDOFF_ROOT) \
	  --level recovery_slice $(call handoff_files,recovery_slice,$(HANDOFF_SLICE_SPEF)) \
	  --level timing_recovery $(call handoff_files,timing_recovery,$(HANDOFF_TOP_SPEF)) \
	  --input recovery_slice odb $(HANDOFF_SLICE_ODB) --input recovery_slice spef $(HANDOFF_SLICE_SPEF) \
	  --input recovery_slice gds $(HANDOFF_SLICE_GDS) --input timing_recovery odb $(HANDOFF_TOP_ODB) \
	  --input timing_recovery spef $(HANDOFF_TOP_SPEF) --input timing_recovery gds $(HANDOFF_TOP_GDS) \
	  $(foreach level,recovery_slice timing_recovery,$(foreach mode,func shift,\
	    --input $(level) $(mode)_sdc $(HANDOFF_ROOT)/constraints/$(level).$(mode).sdc))
