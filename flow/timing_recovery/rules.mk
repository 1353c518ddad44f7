TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/timing_recovery
TOP_WORK := $(TOP_ROOT)/build/timing_recovery
TOP_RESULTS := $(TOP_WORK)/results/asap7/timing_recovery/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_THREADS ?= 12

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
# Synthesis maps no scan flop; the scan flops that the swap after the floorplan brings in are free for
# sizing from then on.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

TOP_SETTINGS := DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS)
TOP_SYNTH_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) $(TOP_SETTINGS) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) $(TOP_SETTINGS) DONT_USE_CELLS='$(TOP_PNR_DONT_USE)'
TOP_RUN = $(TOP_ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(2)

# A stage runs again only when the hash of its inputs, which include the stamp of the stage before,
# differs from its own stamp.
# $(1) stage, $(2) input files, $(3) command, $(4) settings of the stage alone
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@hash=$$( { echo "$(TOP_SETTINGS) $(TOP_DONT_USE) $(TOP_PNR_DONT_USE)$(if $(4), $(4))"; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "timing_recovery $(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  { $(3); } || exit 1; \
	  echo "timing_recovery $(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

TOP_RTL := $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_ROOT)/design.json"))["files"]))'))
TOP_SDC := $(TOP_FLOW)/flow.sdc $(TOP_ROOT)/constraints/timing_recovery.func.sdc
TOP_SCAN := $(TOP_ROOT)/flow/common/scan.tcl

# PARTITION VIEWS
# Written from the partition's final database after its ECOs, or from its placed one while no routed one
# exists.
TOP_SLICE_RESULTS := $(TOP_ROOT)/build/recovery_slice/results/asap7/recovery_slice/base
TOP_SLICE_ODB ?= $(firstword $(wildcard $(TOP_SLICE_RESULTS)/../reroute/6_final.odb $(TOP_SLICE_RESULTS)/3_place.odb))
TOP_VIEWS := $(TOP_WORK)/partition

.PHONY: top-port-tree-report top-port-tree-trial top-partition-views top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-finish top-eco top-repair top-repair2 top-eco2 top-slew top-final \
  top-gpl-check top-floorplan-check top-pin-order top-power-sources top-clean top-clock-report

# One corner a session (partition_views.tcl).
top-partition-views:
	@test -n "$(TOP_SLICE_ODB)" || { echo "no placed recovery_slice database in $(TOP_SLICE_RESULTS)"; exit 1; }
	$(call top_stage,views,$(TOP_SLICE_ODB) $(wildcard $(basename $(TOP_SLICE_ODB)).spef) \
	  $(TOP_FLOW)/partition_views.tcl $(TOP_ROOT)/flow/common/handoff.tcl $(TOP_ROOT)/flow/common/view_tables.tcl \
	  $(TOP_ROOT)/flow/common/view_tables.py $(TOP_ROOT)/constraints/recovery_slice.func.sdc,\
	  for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(TOP_VIEWS) SLICE_ODB=$(TOP_SLICE_ODB) \
	    SLICE_SDC=$(TOP_ROOT)/constraints/recovery_slice.func.sdc \
	    $(call TOP_RUN,partition_view_$$corner,$(TOP_FLOW)/partition_views.tcl) || exit 1; done)

# The database step of synthesis reads the partition's abstract, so the views come first, also under make -j.
top-synth: top-partition-views
	$(call top_stage,yosys,$(TOP_RTL) $(TOP_ROOT)/models/fakeregfile_128x64.sv $(TOP_FLOW)/config.mk \
	  $(TOP_FLOW)/synth_canonicalize.tcl,\
	  rm -f $(TOP_RESULTS)/clock_period.txt && $(TOP_SYNTH_ORFS) do-yosys-canonicalize do-yosys)
	$(call top_stage,synth,$(TOP_STAMPS)/yosys $(TOP_SDC) $(TOP_VIEWS)/recovery_slice.lef,\
	  cp $(TOP_FLOW)/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc && $(TOP_SYNTH_ORFS) do-1_synth && \
	  $(call TOP_RUN,top_synth_area,$(TOP_FLOW)/report_synth.tcl))

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_STAMPS)/synth $(TOP_FLOW)/config.mk $(TOP_FLOW)/floorplan.tcl \
	  $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/scan_swap.tcl $(TOP_SCAN) $(TOP_VIEWS)/recovery_slice_slow.lib \
	  $(TOP_VIEWS)/recovery_slice_fast.lib,\
	  $(TOP_ORFS) do-floorplan)

top-gpl: top-floorplan
	$(call top_stage,gpl,$(TOP_STAMPS)/floorplan $(TOP_FLOW)/config.mk $(TOP_FLOW)/global_place_post.tcl \
	  $(TOP_FLOW)/link_registers.tcl $(TOP_FLOW)/repeaters.tcl $(TOP_FLOW)/connect_supplies.tcl $(TOP_SCAN),\
	  $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

top-place: top-gpl
	$(call top_stage,place,$(TOP_STAMPS)/gpl $(TOP_FLOW)/config.mk $(TOP_FLOW)/report_place.tcl \
	  $(TOP_ROOT)/scripts/check_floorplan_top.tcl,\
	  $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(call TOP_RUN,top_place_timing,$(TOP_FLOW)/report_place.tcl) && \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(call TOP_RUN,check_floorplan_top,$(TOP_ROOT)/scripts/check_floorplan_top.tcl))

# After the clock tree, and before the repair there, cd_valid gets its buffer tree built again
# (flow/common/port_tree.tcl, cts_post.tcl): one input that meets a pin register in every partition, 270
# to 280 um each way along the spine from its pin. The tree has a trunk each way with a station every
# 90 um or less, every partition hanging off a trunk. The input buffer's net and the trunks have wires
# of three times the minimum width and twice the spacing on M6 and M7. Twice the width met timing on
# the nineteenth top (cd_valid +6.7 ps at u_slice_x3 after the second repair round) and broke the kit's
# M6.W.3 and M7.W.3, which forbid an even multiple; three times keeps its neighbours one track further
# away (port_tree.tcl). A near buffer's net crowds the spine's M6 (runs/timing_recovery_nineteenth.rst).
# Built in the first repair round on the routed top, as the twentieth run did, the tree's nets were
# routed in an ECO among finished wires: the detailed router laid 82 to 99% of three trunk nets on M2 to
# M5 at the default width, the global router took the rule off one, and cd_valid missed setup by
# 38.7 ps (runs/timing_recovery_twentieth.rst). Built here, the tree is timed with wires by every later
# repair and routed with the whole design.
TOP_PORT_TREE_SETTINGS := PORT_TREES=cd_valid PORT_TREE_NEAR=0 PORT_TREE_SPACING=90 PORT_TREE_WIDTH=3

top-cts: top-place
	$(call top_stage,cts,$(TOP_STAMPS)/place $(TOP_FLOW)/config.mk $(TOP_FLOW)/cts_pre.tcl $(TOP_FLOW)/cts_post.tcl $(TOP_FLOW)/far_sinks.tcl $(TOP_FLOW)/block_clock_pins.tcl \
	  $(TOP_FLOW)/balance_axi_clock.tcl $(TOP_FLOW)/clock_trunk.tcl $(TOP_ROOT)/flow/common/clock_report.tcl \
	  $(TOP_ROOT)/flow/common/port_tree.tcl $(TOP_SDC),\
	  $(TOP_ORFS) do-cts $(TOP_PORT_TREE_SETTINGS),$(TOP_PORT_TREE_SETTINGS))

top-grt: top-cts
	$(call top_stage,grt,$(TOP_STAMPS)/cts $(TOP_FLOW)/config.mk $(TOP_FLOW)/grt_pre.tcl,\
	  $(TOP_ORFS) do-5_1_grt)

top-route: top-grt
	$(call top_stage,route,$(TOP_STAMPS)/grt $(TOP_FLOW)/config.mk,\
	  $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

top-finish: top-route
	$(call top_stage,finish,$(TOP_STAMPS)/route $(TOP_FLOW)/config.mk $(TOP_FLOW)/final_report_pre.tcl,\
	  $(TOP_ORFS) do-finish)

# The last timing misses are repaired on the routed database by flavour swaps (flow/common/eco.tcl), in
# the flow variant eco, which then gets its own final report and GDS.
TOP_ECO := $(TOP_WORK)/results/asap7/timing_recovery/eco
TOP_ECO_SETTINGS := ECO_SETUP_MARGIN=5 ECO_CLOCK_FLAVOURS=1 ECO_HOLD_FLOOR=5 ECO_SLVT_SHARE=25

top-eco: top-finish
	$(call top_stage,eco,$(TOP_STAMPS)/finish $(TOP_ROOT)/flow/common/eco.tcl $(TOP_SDC),\
	  mkdir -p $(TOP_ECO) && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_FLOW)/flow.sdc \
	    ECO_OUTPUT=$(TOP_ECO)/6_1_fill.odb $(TOP_ECO_SETTINGS) && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_1_fill.sdc && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_final.sdc && \
	  $(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds,$(TOP_ECO_SETTINGS))

# The last slew, clock and timing misses are repaired with buffers and new sizes on the routed database,
# which sign-off's own extraction annotates, and the nets on new or resized cells are routed again
# (flow/common/route_repair.tcl), in the flow variant repair. The chain at the axi_clk port is sized
# there for both corners. Hold keeps 25 ps: on the thirteenth run sign-off read the worst hold path,
# a launch behind the estimator's accumulate clock gate, 20.7 ps worse than the repair session had
# (runs/timing_recovery_thirteenth.rst), and flat timing read hold 4.3 ps worse than the partition's fast
# view on the eleventh run (runs/timing_recovery_eleventh.rst).
# The session can build an input's buffer tree again too (REPAIR_PORT_TREES); the build does not use
# that, since the clock tree stage builds cd_valid's (top-cts).
TOP_REPAIR := $(TOP_WORK)/results/asap7/timing_recovery/repair
TOP_REPAIR_PARASITICS := $(TOP_WORK)/repair_parasitics
TOP_REPAIR_SETTINGS := REPAIR_SLEW_MARGIN=20 REPAIR_CAP_MARGIN=10 REPAIR_SETUP_MARGIN=5 REPAIR_HOLD_MARGIN=25 \
  REPAIR_SKEW_TARGET=40 REPAIR_SKEW_BUFFER=BUFx2_ASAP7_75t_R REPAIR_BALANCE_CELLS='axi_clk_balance_*' \
  REPAIR_BALANCE_CLOCK=axi_clk REPAIR_BALANCE_REFERENCE='clk u_axi_regs.*' \
  REPAIR_BALANCE_MASTERS='BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL'

# One repair session on a routed database with sign-off's extraction of it (flow/common/route_repair.tcl).
# A session whose router stops at DRT-1231 writes the pins that it names to 6_1_fill.odb.access_pins. The
# stage then runs the session again from the same database, with the nets of every pin named so far routed
# again too, up to four sessions. On the nineteenth run's top at 551f36b the first session stopped at
# u_window_queue.opening_length[0] D and the second, with that pin's net, at u_combine_corr_re.column[57]
# SE. Each session starts from the stage's input database, so the pins named so far are kept in a file
# named by the stage's input hash (access_pins.HASH, from top_stage), and a stage that starts again on
# the same inputs goes on from them; files of other hashes are removed.
# $(1) log name, $(2) database, $(3) sign-off's output folder with parasitics/, $(4) output folder,
# $(5) router report, $(6) settings
top_repair_session = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=$(1) \
  REPAIR_ODB=$(2) REPAIR_SDC=$(TOP_FLOW)/flow.sdc REPAIR_SPEF_SLOW=$(3)/parasitics/SS.spef \
  REPAIR_SPEF_FAST=$(3)/parasitics/FF.spef REPAIR_OUTPUT=$(4)/6_1_fill.odb REPAIR_DRC=$(5) $(6)
top_repair_run = pins=$(4)/access_pins.$$hash && touch $$pins && \
  find $(4) -maxdepth 1 -name 'access_pins.*' ! -name access_pins.$$hash -delete && \
  for session in 1 2 3 4; do \
    rm -f $(4)/6_1_fill.odb.access_pins; \
    if $(call top_repair_session,$(1)_$$session,$(2),$(3),$(4),$(5),$(6)) \
      $$(test -s $$pins && echo REPAIR_ACCESS_PINS=$$pins); then break; fi; \
    test $$session -lt 4 && test -s $(4)/6_1_fill.odb.access_pins || exit 1; \
    cat $(4)/6_1_fill.odb.access_pins >> $$pins; \
  done

# Sign-off extracts the ECO's database through the configuration's top_odb, so results/final.odb keeps
# the database that sign-off judged until make top-final replaces it.
top-repair: top-eco
	$(call top_stage,repair,$(TOP_STAMPS)/eco $(TOP_ROOT)/flow/common/route_repair.tcl \
	  $(TOP_ROOT)/flow/common/signoff_parasitics.tcl \
	  $(TOP_ROOT)/flow/common/clock_report.tcl $(TOP_SDC),\
	  mkdir -p $(TOP_REPAIR) && \
	  cd $(TOP_ROOT) && signoff run signoff/timing_recovery.toml --only parasitics -j $(TOP_THREADS) \
	    -D top_odb=$(patsubst $(TOP_ROOT)/%,%,$(TOP_ECO))/6_final.odb --out $(TOP_REPAIR_PARASITICS) && \
	  $(call top_repair_run,repair,$(TOP_ECO)/6_final.odb,$(TOP_REPAIR_PARASITICS),$(TOP_REPAIR),$(TOP_REPORTS)/repair_drc.rpt,$(TOP_REPAIR_SETTINGS)) && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_REPAIR)/6_1_fill.sdc && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_REPAIR)/6_final.sdc && \
	  $(TOP_ORFS) FLOW_VARIANT=repair do-6_report do-gds,$(TOP_REPAIR_SETTINGS))

# A second round of the same repair, on the first round's database with sign-off's extraction of it. On
# the fourteenth run the first round legalized 2,080 new or resized cells and routed 3,932 nets again,
# and that moved the figures: its session read setup -6.2 ps and hold -3.4 ps with no slew violation,
# and sign-off of its result setup -20.4 ps, hold +7.6 ps and 13 slew violations
# (runs/timing_recovery_fourteenth.rst). The chain at the axi_clk port and the port registers' delay
# buffers are left as the first round set them. Hold is only kept at zero here: with the 25 ps of the
# first round, the second round put 31 hold buffers on the input paths of bw_valid, whose new nets the
# session timed without wires, and sign-off then read setup -43.5 ps on 55 endpoints there.
TOP_REPAIR2 := $(TOP_WORK)/results/asap7/timing_recovery/repair2
TOP_REPAIR2_PARASITICS := $(TOP_WORK)/repair2_parasitics
TOP_REPAIR2_SETTINGS := $(filter-out REPAIR_SKEW_TARGET=% REPAIR_BALANCE_CELLS=% REPAIR_HOLD_MARGIN=%,\
  $(TOP_REPAIR_SETTINGS)) REPAIR_SKEW_TARGET=1000 REPAIR_BALANCE_CELLS= REPAIR_HOLD_MARGIN=0

# Timing and wires of cd_valid's buffer tree (scripts/port_tree_report.tcl), by default on the first
# repair round's database with the extraction that the second round reads. Not part of the build or CI;
# the nineteenth run's record quotes it.
PORT_TREE_ODB ?= $(TOP_REPAIR)/6_final.odb
PORT_TREE_PARASITICS ?= $(TOP_REPAIR2_PARASITICS)
top-port-tree-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/port_tree_report.tcl RUN_LOG_NAME_STEM=port_tree_report \
	  REPORT_ODB=$(PORT_TREE_ODB) REPORT_SDC=$(TOP_FLOW)/flow.sdc REPORT_PORT=cd_valid \
	  REPORT_SPEF_SLOW=$(PORT_TREE_PARASITICS)/parasitics/SS.spef REPORT_SPEF_FAST=$(PORT_TREE_PARASITICS)/parasitics/FF.spef

# A trial of cd_valid's tree at global route on the ECO database (scripts/port_tree_trial.tcl), which
# takes off the tree there and builds one again, with the clock tree stage's settings unless given. Not
# part of the build or CI; the nineteenth run's record quotes trials made with it.
TRIAL_NEAR ?= $(patsubst PORT_TREE_NEAR=%,%,$(filter PORT_TREE_NEAR=%,$(TOP_PORT_TREE_SETTINGS)))
TRIAL_SPACING ?= $(patsubst PORT_TREE_SPACING=%,%,$(filter PORT_TREE_SPACING=%,$(TOP_PORT_TREE_SETTINGS)))
TRIAL_WIDTH ?= $(patsubst PORT_TREE_WIDTH=%,%,$(filter PORT_TREE_WIDTH=%,$(TOP_PORT_TREE_SETTINGS)))
top-port-tree-trial:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/port_tree_trial.tcl RUN_LOG_NAME_STEM=port_tree_trial \
	  TRIAL_ODB=$(TOP_ECO)/6_final.odb TRIAL_SDC=$(TOP_FLOW)/flow.sdc TRIAL_PORT=cd_valid \
	  TRIAL_NEAR=$(TRIAL_NEAR) TRIAL_SPACING=$(TRIAL_SPACING) TRIAL_WIDTH=$(TRIAL_WIDTH) \
	  TRIAL_GUIDES=$(TOP_REPORTS)/port_tree_trial.guide

# A probe of the tree's wide rule on the kit alone (scripts/ndr_spacing_probe.tcl), in three sessions:
# 21 nets on M6 and M7 routed; three of them given wires of three times the minimum width with
# PROBE_SPACING (um) and routed again among the others, as the repair stage routes the tree on a routed
# top; the others routed again beside them, as later stages route their nets. Then the first two steps
# in one session, which the flow never does. After each route it prints the router's violations and the
# nearest M6 wires beside a wide one (scripts/wire_gaps.py). Not part of the build or CI.
PROBE_SPACING ?= 0.064
PROBE_OUT = $(TOP_ROOT)/build/probe/ndr_spacing_$(PROBE_SPACING)
.PHONY: ndr-spacing-probe
ndr-spacing-probe:
	rm -rf $(PROBE_OUT) && mkdir -p $(PROBE_OUT)
	for phase in field rule eco one; do \
	  FLOW_HOME=$(FLOW_HOME) PROBE_OUT=$(PROBE_OUT) PROBE_PHASE=$$phase PROBE_SPACING=$(PROBE_SPACING) \
	    openroad -exit -no_init $(TOP_ROOT)/scripts/ndr_spacing_probe.tcl > $(PROBE_OUT)/$$phase.log 2>&1 || exit 1; \
	done
	for phase in rule eco one; do \
	  echo "$$phase: the router's violations: $$(grep -c '^violation type:' $(PROBE_OUT)/$${phase}_drc.rpt)"; \
	  python3 $(TOP_ROOT)/scripts/wire_gaps.py $(PROBE_OUT)/$$phase.def || exit 1; \
	done

top-repair2: top-repair
	$(call top_stage,repair2,$(TOP_STAMPS)/repair $(TOP_ROOT)/flow/common/route_repair.tcl $(TOP_ROOT)/flow/common/signoff_parasitics.tcl \
	  $(TOP_ROOT)/flow/common/clock_report.tcl $(TOP_SDC),\
	  mkdir -p $(TOP_REPAIR2) && \
	  cd $(TOP_ROOT) && signoff run signoff/timing_recovery.toml --only parasitics -j $(TOP_THREADS) \
	    -D top_odb=$(patsubst $(TOP_ROOT)/%,%,$(TOP_REPAIR))/6_final.odb --out $(TOP_REPAIR2_PARASITICS) && \
	  $(call top_repair_run,repair2,$(TOP_REPAIR)/6_final.odb,$(TOP_REPAIR2_PARASITICS),$(TOP_REPAIR2),$(TOP_REPORTS)/repair2_drc.rpt,$(TOP_REPAIR2_SETTINGS)) && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_REPAIR2)/6_1_fill.sdc && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_REPAIR2)/6_final.sdc && \
	  $(TOP_ORFS) FLOW_VARIANT=repair2 do-6_report do-gds,$(TOP_REPAIR2_SETTINGS))

# The last setup misses and slew violations that the repair rounds leave go by flavour swaps on the second
# round's database, timed with sign-off's extraction of it (flow/common/eco_signoff.tcl), in the flow
# variant eco2. No cell is added and no wire moves, so sign-off's parasitics stay those of the result. On
# the fourteenth run, sign-off of the second round's database read setup -19.5 ps on 2 endpoints (cd_valid
# into u_slice_y3) and 2 pins over the slew limit, where the ECO before the repair rounds had left setup
# at +4.9 ps in its own extraction (runs/timing_recovery_fourteenth.rst).
TOP_ECO2 := $(TOP_WORK)/results/asap7/timing_recovery/eco2
TOP_ECO2_PARASITICS := $(TOP_WORK)/eco2_parasitics
TOP_ECO2_SETTINGS := ECO_SETUP_MARGIN=5 ECO_HOLD_FLOOR=5 ECO_SLVT_SHARE=25

top-eco2: top-repair2
	$(call top_stage,eco2,$(TOP_STAMPS)/repair2 $(TOP_ROOT)/flow/common/eco_signoff.tcl \
	  $(TOP_ROOT)/flow/common/signoff_parasitics.tcl $(TOP_SDC),\
	  mkdir -p $(TOP_ECO2) && \
	  cd $(TOP_ROOT) && signoff run signoff/timing_recovery.toml --only parasitics -j $(TOP_THREADS) \
	    -D top_odb=$(patsubst $(TOP_ROOT)/%,%,$(TOP_REPAIR2))/6_final.odb --out $(TOP_ECO2_PARASITICS) && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_signoff.tcl RUN_LOG_NAME_STEM=eco2 \
	    ECO_ODB=$(TOP_REPAIR2)/6_final.odb ECO_SDC=$(TOP_FLOW)/flow.sdc \
	    ECO_SPEF_SLOW=$(TOP_ECO2_PARASITICS)/parasitics/SS.spef \
	    ECO_SPEF_FAST=$(TOP_ECO2_PARASITICS)/parasitics/FF.spef \
	    ECO_OUTPUT=$(TOP_ECO2)/6_1_fill.odb $(TOP_ECO2_SETTINGS) && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO2)/6_1_fill.sdc && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO2)/6_final.sdc && \
	  $(TOP_ORFS) FLOW_VARIANT=eco2 do-6_report do-gds,$(TOP_ECO2_SETTINGS))

# The pins that the repair rounds and the flavour ECO leave over their slew limit get a stronger driver,
# or, where the net's own wire is too slow for any driver, buffers along the net (flow/common/slew_eco.tcl),
# on the flavour ECO's database timed with sign-off's extraction of it, in the flow variant slew. The
# resized and new cells are legalized with the rest locked and their nets routed again. On the sixteenth
# run, sign-off of the flavour ECO's database read 2 pins at 396 and 380 ps against 320 ps, at the ends of
# a 77 um and a 157 um net that a BUFx2 drives with 6.2 and 5.5 kOhm of wire, and no size of the BUFx2
# brought them under the limit (runs/timing_recovery_sixteenth.rst). The session holds the output ports
# and partition pins, which the libraries give no limit, to the libraries' 320 ps too (ECO_SLEW_LIMIT):
# on the seventeenth run's top, scan_out[33] had 1,613 ps at the end of a 518 um net
# (runs/timing_recovery_seventeenth.rst). The same session gives the hold misses that the repair rounds
# leave buffers at single input pins (flow/common/hold_pins.tcl): on the twenty-first top, the first
# round's hold repair stopped at -35.6 ps on the window queue's registers (RSZ-0064), where the write
# enable and the data of bw_valid and bw_data meet in one gate (runs/timing_recovery_twenty_first.rst).
TOP_SLEW := $(TOP_WORK)/results/asap7/timing_recovery/slew
TOP_SLEW_PARASITICS := $(TOP_WORK)/slew_parasitics
TOP_SLEW_SETTINGS := ECO_SLEW_MARGIN=20 ECO_HOLD_FLOOR=5 ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_L ECO_SLEW_LIMIT=320 \
  ECO_HOLD_TARGET=5 ECO_HOLD_SETUP_MARGIN=10 ECO_HOLD_BUFFERS='BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL' ECO_HOLD_CHAIN=6

top-slew: top-eco2
	$(call top_stage,slew,$(TOP_STAMPS)/eco2 $(TOP_ROOT)/flow/common/slew_eco.tcl $(TOP_ROOT)/flow/common/hold_pins.tcl \
	  $(TOP_ROOT)/flow/common/signoff_parasitics.tcl $(TOP_SDC),\
	  mkdir -p $(TOP_SLEW) && \
	  cd $(TOP_ROOT) && signoff run signoff/timing_recovery.toml --only parasitics -j $(TOP_THREADS) \
	    -D top_odb=$(patsubst $(TOP_ROOT)/%,%,$(TOP_ECO2))/6_final.odb --out $(TOP_SLEW_PARASITICS) && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/slew_eco.tcl RUN_LOG_NAME_STEM=slew \
	    ECO_ODB=$(TOP_ECO2)/6_final.odb ECO_SDC=$(TOP_FLOW)/flow.sdc \
	    ECO_SPEF_SLOW=$(TOP_SLEW_PARASITICS)/parasitics/SS.spef \
	    ECO_SPEF_FAST=$(TOP_SLEW_PARASITICS)/parasitics/FF.spef \
	    ECO_OUTPUT=$(TOP_SLEW)/6_1_fill.odb ECO_DRC=$(TOP_REPORTS)/slew_drc.rpt $(TOP_SLEW_SETTINGS) && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_SLEW)/6_1_fill.sdc && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_SLEW)/6_final.sdc && \
	  $(TOP_ORFS) FLOW_VARIANT=slew do-6_report do-gds,$(TOP_SLEW_SETTINGS))

# The files that sign-off reads: the synthesized netlist, the final database and the GDS, into which
# the partition's own GDS is merged.
TOP_SLICE_GDS := $(TOP_ROOT)/build/recovery_slice/results/final.gds

top-final: top-slew
	$(call top_stage,final,$(TOP_STAMPS)/slew $(TOP_SLICE_GDS) $(TOP_ROOT)/scripts/merge_gds.py,\
	  cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/results/synth.v && \
	  cp $(TOP_SLEW)/6_final.odb $(TOP_WORK)/results/final.odb && \
	  $(PYTHON_EXE) $(TOP_ROOT)/scripts/merge_gds.py $(TOP_SLEW)/6_final.gds $(TOP_WORK)/results/final.gds \
	    --block recovery_slice=$(TOP_SLICE_GDS))

# Insertion delay and skew at the top's registers, and at the west end's, on the routed database with
# sign-off's parasitics.
TOP_REPORT_SPEF ?= $(TOP_ROOT)/build/signoff/timing_recovery/parasitics/SS.spef
TOP_REPORTS := $(TOP_WORK)/reports/asap7/timing_recovery/base

top-clock-report:
	@test -f $(TOP_REPORT_SPEF) || { echo "no parasitics in $(TOP_REPORT_SPEF): run signoff first"; exit 1; }
	$(call TOP_RUN,clock_tree_report,$(TOP_ROOT)/flow/common/clock_tree_report.tcl) \
	  REPORT_ODB=$(TOP_WORK)/results/final.odb REPORT_SDC=$(TOP_FLOW)/flow.sdc REPORT_SPEF=$(TOP_REPORT_SPEF) \
	  REPORT_FILE=$(TOP_REPORTS)/clock_tree_routed.txt
	$(call TOP_RUN,clock_tree_report_west,$(TOP_ROOT)/flow/common/clock_tree_report.tcl) \
	  REPORT_ODB=$(TOP_WORK)/results/final.odb REPORT_SDC=$(TOP_FLOW)/flow.sdc REPORT_SPEF=$(TOP_REPORT_SPEF) \
	  REPORT_FILE=$(TOP_REPORTS)/clock_tree_routed_west.txt REPORT_PATTERN='u_axi_regs.*'

# Global placement runs afresh, so that the check always judges the current floorplan.
top-gpl-check: top-floorplan
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call TOP_RUN,top_gpl_check,$(TOP_FLOW)/gpl_check.tcl)
	CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb $(call TOP_RUN,check_floorplan_top,$(TOP_ROOT)/scripts/check_floorplan_top.tcl)

top-floorplan-check:
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(call TOP_RUN,check_floorplan_top,$(TOP_ROOT)/scripts/check_floorplan_top.tcl)

# The feed points of the top's drop analysis, from the M9 straps of the floorplan.
top-power-sources: top-floorplan
	POWER_ODB=$(TOP_RESULTS)/2_floorplan.odb POWER_SOURCES=$(TOP_ROOT)/signoff/timing_recovery.power.toml \
	  openroad -exit -no_splash $(TOP_ROOT)/scripts/power_sources.tcl

top-pin-order: top-floorplan
	PIN_ORDER_FILE=$(TOP_ROOT)/doc/pin_order.rst $(call TOP_RUN,top_pin_order,$(TOP_FLOW)/pin_order.tcl)

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_STAMPS)
