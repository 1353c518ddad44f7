CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 2
CHECKS_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff
FLOW_HOME ?= /opt/orfs/flow

# FLAT TIMING
# One sta session for each mode and corner, since corners loaded together mix
# their clock latencies. signoff names its parasitics after the corner (SS, FF).
FLAT_TOP_NETLIST ?= $(CHECKS_SIGNOFF)/timing_recovery/layout/final.v
FLAT_SLICE_NETLIST ?= $(CHECKS_SIGNOFF)/recovery_slice/layout/final.v
FLAT_TOP_PARASITICS ?= $(CHECKS_SIGNOFF)/timing_recovery/parasitics
FLAT_SLICE_PARASITICS ?= $(CHECKS_SIGNOFF)/recovery_slice/parasitics
FLAT_PARASITICS ?= spef
FLAT_CLOCKS ?= propagated
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_OUT ?= $(CHECKS_OUT)/flat

# $(1) modes, $(2) corners, $(3) 1 to measure the partition contexts too
define flat_sessions
	@mkdir -p $(FLAT_OUT)
	set -e; for mode in $(1); do \
	  for corner in $(2); do \
	    process=$$(case $$corner in slow) echo SS;; fast) echo FF;; *) echo $$corner;; esac); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) FLAT_CONTEXTS=$(3) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$process.spef FLAT_SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/$$process.spef \
	    FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -threads $(CHECKS_THREADS) -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl \
	      > $(FLAT_OUT)/sta_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(FLAT_OUT)/sta_$${mode}_$$corner.log; exit 1; }; \
	    grep '^flat_timing\|^partition_contexts' $(FLAT_OUT)/sta_$${mode}_$$corner.log; \
	  done; \
	done
	cat $(FLAT_OUT)/flat_summary.txt
endef

.PHONY: flat-timing flat-verdict partition-contexts layout-figures flat-placed pin-registers

# The target fails when any mode and corner has a setup or hold violation, or when a row of the summary
# cannot be read.
flat-timing:
	rm -f $(FLAT_OUT)/flat_summary.txt
	$(call flat_sessions,$(FLAT_MODES),$(FLAT_CORNERS),0)
	$(MAKE) --no-print-directory flat-verdict

flat-verdict:
	@awk 'NR == 1 { next } \
	  NF < 8 || $$3 !~ /^-?[0-9.]+$$/ || $$6 !~ /^-?[0-9.]+$$/ { print "flat-timing: cannot read: " $$0; bad = 1; next } \
	  { rows++ } $$3 < 0 || $$6 < 0 { print "flat-timing: " $$1 " " $$2 " misses: setup " $$3 " ps, hold " $$6 " ps"; bad = 1 } \
	  END { if (rows != $(words $(FLAT_MODES)) * $(words $(FLAT_CORNERS))) { print "flat-timing: " rows+0 " rows in the summary"; bad = 1 } \
	        exit bad }' $(FLAT_OUT)/flat_summary.txt

# The budgets are those of the functional mode.
FLAT_CONTEXT_CORNERS ?= slow fast

partition-contexts:
	$(call flat_sessions,func,$(FLAT_CONTEXT_CORNERS),1)
	for corner in $(FLAT_CONTEXT_CORNERS); do head -12 $(FLAT_OUT)/contexts_func_$$corner.txt; done
	for corner in $(FLAT_CONTEXT_CORNERS); do \
	  grep -q '^Pins outside their budget' $(FLAT_OUT)/contexts_func_$$corner.txt || \
	    { echo "partition-contexts: no list of pins in contexts_func_$$corner.txt"; exit 1; }; \
	  if grep -A1 '^Pins outside their budget' $(FLAT_OUT)/contexts_func_$$corner.txt | grep -q '^  u_slice'; then \
	    echo "partition-contexts: pins outside their budget at $$corner"; failed=1; fi; \
	done; test -z "$$failed"

# PIN REGISTERS
# Every port of the partition reaches a register of its own, on the layout that sign-off read.
PIN_ODB ?= $(CHECKS_SIGNOFF)/recovery_slice/layout/final.odb

pin-registers:
	@mkdir -p $(CHECKS_OUT)
	PIN_ODB=$(PIN_ODB) PIN_REPORT=$(CHECKS_OUT)/pin_registers.txt \
	  openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit $(CHECKS_ROOT)/scripts/pin_registers.tcl

# LAYOUT FIGURES
LAYOUT_SLICE_ODB ?= $(CHECKS_SIGNOFF)/recovery_slice/layout/final.odb
LAYOUT_TOP_ODB ?= $(CHECKS_SIGNOFF)/timing_recovery/layout/final.odb

layout-figures:
	@mkdir -p $(CHECKS_OUT)
	LAYOUT_ODB=$(LAYOUT_SLICE_ODB) LAYOUT_REPORT=$(CHECKS_OUT)/layout_recovery_slice.txt \
	  openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit $(CHECKS_ROOT)/scripts/layout_figures.tcl
	LAYOUT_ODB=$(LAYOUT_TOP_ODB) LAYOUT_REPORT=$(CHECKS_OUT)/layout_timing_recovery.txt \
	  openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit $(CHECKS_ROOT)/scripts/layout_figures.tcl

# PLACED DATABASES
# Before signoff has run, the placed databases are laid out as signoff lays
# out its own, with netlists and placement parasitics (one set serves both
# corners). Then add CHECKS_SIGNOFF=$(PLACED_OUT) FLAT_CLOCKS=ideal to the
# targets above, since the clocks have no tree yet. The databases are copied
# first because a running flow rewrites them.
PLACED_OUT ?= $(CHECKS_OUT)/placed
PLACED_SLICE_ODB ?= $(CHECKS_ROOT)/build/recovery_slice/results/asap7/recovery_slice/base/3_place.odb
PLACED_TOP_ODB ?= $(CHECKS_ROOT)/build/timing_recovery/results/asap7/timing_recovery/base/3_place.odb

flat-placed:
	set -e; for design in recovery_slice timing_recovery; do \
	  mkdir -p $(PLACED_OUT)/$$design/layout $(PLACED_OUT)/$$design/parasitics; \
	  odb=$$([ $$design = recovery_slice ] && echo $(PLACED_SLICE_ODB) || echo $(PLACED_TOP_ODB)); \
	  cp $$odb $(PLACED_OUT)/$$design/layout/final.odb; \
	  NETLIST_ODB=$(PLACED_OUT)/$$design/layout/final.odb NETLIST_FILE=$(PLACED_OUT)/$$design/layout/final.v \
	  NETLIST_SPEF=$(PLACED_OUT)/$$design/parasitics/SS.spef FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit $(CHECKS_ROOT)/scripts/flat_netlist.tcl; \
	  ln -sf SS.spef $(PLACED_OUT)/$$design/parasitics/FF.spef; \
	done

# SHIFT CONSTRAINTS
# Every register endpoint of the top is timed in the shift mode with the kit's stock library. CI reads the
# synthesized netlist, whose partitions are black boxes, and the final check the signed-off netlist with
# the partition's slow view.
SHIFT_SDC ?= $(CHECKS_ROOT)/constraints/timing_recovery.shift.sdc
SHIFT_SYNTH_NETLIST ?= $(CHECKS_ROOT)/build/timing_recovery/results/asap7/timing_recovery/base/1_2_yosys.v
SHIFT_FINAL_NETLIST ?= $(CHECKS_SIGNOFF)/timing_recovery/layout/final.v
SHIFT_SLICE_LIB ?= $(CHECKS_ROOT)/build/timing_recovery/partition/recovery_slice_slow.lib

# $(1) netlist, $(2) partition view or none, $(3) report
define shift_session
	@mkdir -p $(CHECKS_OUT)
	SHIFT_NETLIST=$(1) SHIFT_SLICE_LIB=$(2) SHIFT_SDC=$(SHIFT_SDC) SHIFT_REPORT=$(3) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -threads $(CHECKS_THREADS) -exit $(CHECKS_ROOT)/scripts/shift_constrained.tcl \
	  > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
	grep '^shift_constrained' $(basename $(3)).log
endef

.PHONY: shift-constrained shift-constrained-final

shift-constrained:
	$(call shift_session,$(SHIFT_SYNTH_NETLIST),none,$(CHECKS_OUT)/shift_constrained_synth.txt)

shift-constrained-final:
	$(call shift_session,$(SHIFT_FINAL_NETLIST),$(SHIFT_SLICE_LIB),$(CHECKS_OUT)/shift_constrained_final.txt)
