# Timing ECO on a routed database, with parasitics extracted from it.
#
# Repair may only swap the threshold voltage of cells on failing setup paths.
# The flavours of an ASAP7 cell share their layout but for the implant, so no
# wire moves. A detailed route of the whole block in a fresh session reroutes
# every net over the old wires, so the ECO stays metal-free.
#
# ECO_ODB, ECO_SDC (read with the tree built), ECO_OUTPUT (database to write),
# ECO_SETUP_MARGIN (ps)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same file,
# as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_OUTPUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc slack_report {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 981 "eco $label: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}
slack_report before

# REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)

# The global router watches every master swap and crashes unless it is in
# incremental mode. This session's database only finds the swaps, and is not
# written.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100 -verbose

# FOOTPRINTS
# Any change but a flavour swap would leave wires on moved pins.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 982 "eco: repair added $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_cell
  if {$old_cell ne $new_cell} {
    utl::error FLW 983 "eco: $name went from $old to $new"
  }
  dict set swaps $name $new
}
if {[llength [dict keys $before]] != [llength [$block getInsts]]} {
  utl::error FLW 984 "eco: repair removed cells"
}
slack_report after

# APPLYING THE SWAPS
# The global router rips the wires of every net on a swapped cell when it
# leaves incremental mode, so the swaps go into a second copy of the routed
# database, which no tool watches.
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(ECO_ODB)
set copy_block [[$copy getChip] getBlock]
dict for {name master_name} $swaps {
  set inst [$copy_block findInst $name]
  set master [$copy findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 986 "eco: could not swap $name to $master_name"
  }
}
utl::info FLW 985 "eco: [dict size $swaps] cells swapped to a faster flavour: $swaps"
odb::write_db $copy $::env(ECO_OUTPUT)
