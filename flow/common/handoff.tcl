set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set partition_lib $::env(HANDOFF_SLICE_VIEWS)/recovery_slice_$corner.lib
set spef $::env(HANDOFF_SPEF)

# INPUTS
foreach input [list $::env(HANDOFF_ODB) $::env(HANDOFF_SDC) $partition_lib] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "handoff: $input is missing or empty"
  }
}
if {$spef ne "placement" && (![file isfile $spef] || [file size $spef] == 0)} {
  error "handoff: $spef is missing or empty"
}
file mkdir $out

# LIBRARIES
# One corner a session, as for the partition's views: with several loaded, write_timing_model gives
# every view the slow clock to output.
set libraries [dict get [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_liberty $partition_lib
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

# The scan ports keep their arcs in the view, since the chip's shift mode times its chains through them.
# test_mode stays low, as in the partition's views: with it free, rst_n's arcs would hold the test
# bypass, which only the shift mode's period applies to.
unset_case_analysis [get_ports scan_en]
# The functional file also leaves setup through the scan ports untimed, which would drop their setup
# arcs from the view.
unset_path_exceptions -setup -from [get_ports {scan_in[*]}]
unset_path_exceptions -setup -to [get_ports {scan_out[*]}]

# PARASITICS
# HANDOFF_SPEF=placement takes the placement estimate, for a database that has not been routed yet.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef eq "placement"} {
  if {$corner eq "slow"} {
    estimate_parasitics -placement -spef_file $out/$design.spef
  } else {
    estimate_parasitics -placement
  }
} else {
  read_spef $spef
  if {$corner eq "slow"} {
    file copy -force $spef $out/$design.spef
  }
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
}
puts "wrote the $corner views of $design from [file tail $::env(HANDOFF_ODB)] to $out"
