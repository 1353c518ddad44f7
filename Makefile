SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3

# RECOVERY_SLICE
SLICE_CORES  ?= 8
SLICE_WORK   ?= $(CURDIR)/build/recovery_slice
SLICE_FLOW   := $(CURDIR)/flow/recovery_slice
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/recovery_slice/base
SLICE_SDC    := $(CURDIR)/flow/recovery_slice/flow.sdc $(CURDIR)/constraints/recovery_slice.func.sdc
SCAN_TCL     := $(CURDIR)/flow/common/scan.tcl
SLICE_RTL    ?= $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json; \
  files = json.load(open("design.json"))["files"]; \
  own = {"recovery_pkg.sv", "clock_gate.sv", "delay_ram.sv", "recovery_slice.sv"}; \
  print(" ".join(f for f in files if f.split("/")[-1] in own or f.split("/")[-1].startswith("slice_")))'))

# The platform resets DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_SETTINGS := DESIGN_CONFIG=$(SLICE_FLOW)/config.mk WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(SLICE_CORES) SLICE_RTL="$(SLICE_RTL)" DONT_USE_CELLS="$(SLICE_DONT_USE)"
# ORFS's do-* targets carry no order between them, so the flow never runs in
# parallel even when make ci does.
SLICE_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) $(SLICE_SETTINGS)

# A stage runs again only when the hash of its inputs, which include the stamp
# of the stage before, differs from its own stamp.
# $(1) stage, $(2) input files, $(3) command, $(4) settings of the stage alone
define slice_stage
	@mkdir -p $(SLICE_STAMPS)
	@hash=$$( { echo '$(SLICE_SETTINGS)$(if $(4), $(4))'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(SLICE_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "recovery_slice $(1): inputs unchanged"; \
	else \
	  rm -f $(SLICE_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  { $(3); } || exit 1; \
	  echo "recovery_slice $(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(SLICE_STAMPS)/$(1); \
	fi
endef

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-gpl-check slice-place-check \
  slice-place-report

# The netlist does not depend on the SDC, since ABC takes its period from
# synth.mk, so an SDC change only redoes the database step of synthesis.
slice-synth:
	$(call slice_stage,yosys,$(SLICE_RTL) $(SLICE_FLOW)/synth.mk $(SLICE_FLOW)/synth_canonicalize.tcl,\
	  rm -f $(SLICE_RESULTS)/clock_period.txt && $(SLICE_ORFS) do-yosys-canonicalize do-yosys)
	$(call slice_stage,synth,$(SLICE_STAMPS)/yosys $(SLICE_SDC),\
	  cp $(SLICE_FLOW)/flow.sdc $(SLICE_RESULTS)/1_2_yosys.sdc && $(SLICE_ORFS) do-1_synth)

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,$(SLICE_STAMPS)/synth $(SLICE_FLOW)/config.mk \
	  $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pin_place.tcl $(SLICE_FLOW)/pdn.tcl \
	  $(SLICE_FLOW)/scan_swap.tcl $(SCAN_TCL),\
	  $(SLICE_ORFS) do-floorplan)

slice-gpl: slice-floorplan
	$(call slice_stage,gpl,$(SLICE_STAMPS)/floorplan $(SLICE_FLOW)/config.mk \
	  $(SLICE_FLOW)/connect_supply.tcl $(SLICE_FLOW)/global_place_post.tcl $(SCAN_TCL),\
	  $(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

slice-place: slice-gpl
	$(call slice_stage,place,$(SLICE_STAMPS)/gpl $(SLICE_FLOW)/config.mk \
	  $(SLICE_FLOW)/connect_supply.tcl,\
	  $(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

slice-cts: slice-place
	$(call slice_stage,cts,$(SLICE_STAMPS)/place $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/cts_post.tcl \
	  $(SLICE_SDC),\
	  $(SLICE_ORFS) do-cts)

slice-grt: slice-cts
	$(call slice_stage,grt,$(SLICE_STAMPS)/cts $(SLICE_FLOW)/config.mk,\
	  $(SLICE_ORFS) do-5_1_grt)

slice-route: slice-grt
	$(call slice_stage,route,$(SLICE_STAMPS)/grt $(SLICE_FLOW)/config.mk,\
	  $(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

slice-finish: slice-route
	$(call slice_stage,final,$(SLICE_STAMPS)/route $(SLICE_FLOW)/config.mk,\
	  $(SLICE_ORFS) do-finish do-gds)

# The last timing misses are repaired on the routed database (flow/common/eco.tcl)
# in the flow variant eco, which then gets its own final report and GDS.
SLICE_ECO := $(SLICE_WORK)/results/asap7/recovery_slice/eco
SLICE_ECO_SETTINGS := ECO_SETUP_MARGIN=5 ECO_CLOCK_FLAVOURS=1 ECO_HOLD_FLOOR=10 ECO_SLVT_SHARE=24
slice-eco: slice-finish
	$(call slice_stage,eco,$(SLICE_STAMPS)/final $(CURDIR)/flow/common/eco.tcl $(SLICE_SDC),\
	  mkdir -p $(SLICE_ECO) && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_ODB=$(SLICE_RESULTS)/6_final.odb ECO_SDC=$(SLICE_FLOW)/flow.sdc \
	    ECO_OUTPUT=$(SLICE_ECO)/6_1_fill.odb $(SLICE_ECO_SETTINGS) && \
	  cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO)/6_1_fill.sdc && \
	  cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO)/6_final.sdc && \
	  $(SLICE_ORFS) FLOW_VARIANT=eco do-6_report do-gds,$(SLICE_ECO_SETTINGS))

# A short or spacing error that the detailed router left gets new wires for its nets on the ECO's
# database (flow/common/route_eco.tcl), in the flow variant reroute. With nothing left to mend, the
# database passes through unchanged.
SLICE_REROUTE := $(SLICE_WORK)/results/asap7/recovery_slice/reroute
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/recovery_slice/base

slice-reroute: slice-eco
	$(call slice_stage,reroute,$(SLICE_STAMPS)/eco $(CURDIR)/flow/common/route_eco.tcl,\
	  mkdir -p $(SLICE_REROUTE) && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=reroute \
	    ROUTE_ECO_ODB=$(SLICE_ECO)/6_final.odb ROUTE_ECO_DRC=$(SLICE_REPORTS)/5_route_drc.rpt \
	    ROUTE_ECO_OUTPUT=$(SLICE_REROUTE)/6_1_fill.odb ROUTE_ECO_REPORT=$(SLICE_REPORTS)/reroute_drc.rpt && \
	  cp $(SLICE_ECO)/6_final.sdc $(SLICE_REROUTE)/6_1_fill.sdc && \
	  cp $(SLICE_ECO)/6_final.sdc $(SLICE_REROUTE)/6_final.sdc && \
	  $(SLICE_ORFS) FLOW_VARIANT=reroute do-6_report do-gds)

# The files that sign-off reads: the synthesized netlist, the final database
# and the GDS.
slice-final: slice-reroute
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_WORK)/results/synth.v
	cp $(SLICE_REROUTE)/6_final.odb $(SLICE_WORK)/results/final.odb
	cp $(SLICE_REROUTE)/6_final.gds $(SLICE_WORK)/results/final.gds

.PHONY: slice-cts slice-grt slice-route slice-finish slice-eco slice-reroute slice-final slice-clock-report

slice-clock-report: slice-cts
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_report \
	  REPORT_ODB=$(SLICE_RESULTS)/4_cts.odb REPORT_SDC=$(SLICE_FLOW)/flow.sdc \
	  REPORT_FILE=$(SLICE_WORK)/reports/asap7/recovery_slice/base/clock_tree.txt

# CHECKS
# $(1) database, $(2) log prefix, $(3) 1 once the placement is legal
define slice_checks
	for mode in func shift; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/placement_check.tcl \
	    RUN_LOG_NAME_STEM=$(2)_check_$$mode SLICE_CHECK_ODB=$(SLICE_RESULTS)/$(1) \
	    SLICE_CHECK_SDC=$(CURDIR)/constraints/recovery_slice.$$mode.sdc SLICE_CHECK_LEGAL=$(3); \
	done
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan_slice.tcl \
	  RUN_LOG_NAME_STEM=$(2)_check_floorplan SLICE_CHECK_ODB=$(SLICE_RESULTS)/$(1) \
	  SLICE_CHECK_LEGAL=$(3)
endef

slice-gpl-check: slice-gpl
	$(call slice_checks,3_3_place_gp.odb,gpl,0)

slice-place-check: slice-place
	$(call slice_checks,3_place.odb,place,1)

slice-place-report: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/place_report.tcl RUN_LOG_NAME_STEM=place_report

# LAYOUT PICTURES
# $(1) database, $(2) picture
define layout_picture
	PICTURE_ODB=$(1) PICTURE_BOXES=$(basename $(2)).boxes openroad -exit -no_splash scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(basename $(2)).boxes $(2)
	rm -f $(basename $(2)).boxes
endef

PYTHON_EXE ?= /opt/eda/bin/python3

slice-picture: slice-final
	$(call layout_picture,$(SLICE_WORK)/results/final.odb,runs/recovery_slice.png)

top-picture: top-final
	$(call layout_picture,$(TOP_WORK)/results/final.odb,runs/timing_recovery.png)

# The top at its ECO stage of flavour swaps, for a run that has not reached its final database.
top-eco-picture: top-eco
	$(call layout_picture,$(TOP_ECO)/6_final.odb,runs/timing_recovery_eco.png)

# UNIT TABLES
# The specification's tables of cells by unit, from a synthesis of each level that keeps every module.
UNITS_WORK := $(CURDIR)/build/units
UNITS_HIERARCHY := SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0

.PHONY: unit-tables

unit-tables:
	$(SLICE_ORFS) WORK_HOME=$(UNITS_WORK)/recovery_slice $(UNITS_HIERARCHY) \
	  SYNTH_CANONICALIZE_TCL=$(SLICE_FLOW)/synth_canonicalize_hier.tcl do-yosys-canonicalize do-yosys
	$(TOP_SYNTH_ORFS) WORK_HOME=$(UNITS_WORK)/timing_recovery $(UNITS_HIERARCHY) \
	  SLICE_VIEWS=$(UNITS_WORK)/no_views do-yosys-canonicalize do-yosys
	$(PYTHON) scripts/unit_table.py $(UNITS_WORK)/recovery_slice/reports/asap7/recovery_slice/base/synth_stat.txt
	$(PYTHON) scripts/unit_table.py $(UNITS_WORK)/timing_recovery/reports/asap7/timing_recovery/base/synth_stat.txt

# TIMING_RECOVERY
include flow/timing_recovery/rules.mk
include flow/common/sim.mk
include flow/common/checks.mk
include flow/common/handoff.mk
include flow/common/accuracy.mk

# CI
# The function checks of both levels, the model's own tests, the partition
# through global placement with its gate, the early constraint checks of both
# levels, the four-state reset run and the top's shift constraints on its
# synthesized netlist. Coverage and mutants run on the RTL of both levels.
CI_CORES ?= 12
CI_OUT := build/signoff/ci
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

.PHONY: ci ci-function ci-model ci-early top-netlist

ci: ci-function ci-model ci-early sim-reset-x shift-constrained

ci-function:
	signoff lock
	signoff run signoff/timing_recovery.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(CI_OUT)/timing_recovery
	signoff run signoff/recovery_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(CI_OUT)/recovery_slice

ci-model:
	$(PYTHON) -m pytest -q model tests

# The early check of the top reads the synthesized netlist alone, which needs no
# partition views, so CI stops the top's synthesis before its database.
top-netlist:
	$(TOP_SYNTH_ORFS) do-yosys-canonicalize do-yosys

shift-constrained: top-netlist

ci-early: slice-gpl-check top-netlist
	signoff run signoff/recovery_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(CI_CORES) \
	  --out $(CI_OUT)/recovery_slice.early
	signoff run signoff/timing_recovery.toml --early $(TOP_SYNTH_NETLIST) -j $(CI_CORES) \
	  --out $(CI_OUT)/timing_recovery.early

# SIGN-OFF
# Both levels from RTL to GDS, the command at each level (the partition first,
# since the top's levels check reads its run), then our own checks on the
# command's outputs. Every step runs, and the target fails at the end if any did.
SIGNOFF_CORES ?= 12

.PHONY: signoff

signoff: slice-final top-partition-views top-final
	failed=""; \
	signoff run signoff/recovery_slice.toml -j $(SIGNOFF_CORES) || failed="$$failed recovery_slice"; \
	signoff run signoff/timing_recovery.toml -j $(SIGNOFF_CORES) || failed="$$failed timing_recovery"; \
	for check in flat-timing partition-contexts pin-registers layout-figures sim-reset-x sim-scan-slice sim-scan-top shift-constrained-final; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
