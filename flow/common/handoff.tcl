set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set spef $::env(HANDOFF_SPEF)
set macro_libraries [string map [list "{corner}" $corner] $::env(HANDOFF_LIBS)]

# INPUTS
if {[file isdirectory $spef]} {
  set spef $spef/[dict get {slow SS typical TT fast FF} $corner].spef
}
set inputs [list $::env(HANDOFF_ODB) $::env(HANDOFF_SDC) {*}$macro_libraries]
if {$spef ne "placement"} {
  lappend inputs $spef
}
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    error "handoff: $input is missing or empty"
  }
}
file mkdir $out

# LIBRARIES
# One corner a session: with several loaded, write_timing_model gives every view the slow clock to
# output, which hides hold at the level above.
set libraries [dict get [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)] $corner]
foreach library [concat $libraries $macro_libraries] {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# CONSTRAINTS
# write_timing_model counts the driving cell of the clock port into every arc, so the functional SDC is
# read without set_driving_cell.
set source [open $::env(HANDOFF_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set stripped $::env(OBJECTS_DIR)/${design}_$corner.sdc
set copy [open $stripped w]
puts $copy [join $lines "\n"]
close $copy
read_sdc $stripped

# The functional file holds scan_en low, which would leave the scan ports without arcs in the view, and
# the level above times its chains through them in the shift mode. test_mode stays low: with it free,
# the arc of rst would hold the test bypass to every synchronous reset (295 ps of setup against 142 in
# the partition), which only the shift mode's 10 ns period applies to.
unset_case_analysis [get_ports scan_en]
# The top's functional file also leaves setup through its scan ports untimed, which would drop their
# setup arcs from the view.
unset_path_exceptions -setup -from [get_ports {scan_in[*]}]
unset_path_exceptions -setup -to [get_ports {scan_out[*]}]

# PARASITICS
# placement takes the placement estimate, for a database that has no routes yet.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $spef
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
# write_timing_model leaves out the derates and times every arc at the edges set on the ports, which read
# the link into a partition 56 ps better than the flat design. A partition's view therefore holds its
# input checks as tables over the data and clock edges, timed with the derates, and its clock to output
# delays over the clock edge (view_tables.tcl). The edges in ps span what the routed top delivers at the
# partition pins: 11 to 25 ps at clk, 7 to 318 ps at the data pins. The top's view has two clocks and
# keeps the plain model.
set edges [dict create recovery_slice {{10 20 40} {10 40 80 160 320}}]
if {[dict exists $edges $design]} {
  source [file join [file dirname [file normalize [info script]]] view_tables.tcl]
} else {
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
}
puts "wrote the $corner views of $design from [file tail $::env(HANDOFF_ODB)] to $out"
