set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# One corner a session: with several loaded, write_timing_model gives every view the slow clock to
# output, which hides hold at the top.
set libraries [dict get [list slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(SLICE_ODB)

# write_timing_model counts the driving cell of the clock port into every arc, so the partition's
# SDC is read without set_driving_cell.
set source [open $::env(SLICE_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set stripped $views/recovery_slice_$corner.sdc
set copy [open $stripped w]
puts $copy [join $lines "\n"]
close $copy
read_sdc $stripped

# The functional file holds scan_en low, which would leave the scan ports without arcs in the view.
# The top's shift mode times its chains through them. test_mode stays low: with it free, the arc of
# rst would hold the test bypass to every synchronous reset (295 ps of setup against 142), which the
# partition's flow does not time at 1 GHz and which only the shift mode's 10 ns period applies to.
unset_case_analysis [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(SLICE_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name recovery_slice_$corner $views/recovery_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/recovery_slice.lef
}
puts "wrote the $corner view of [file tail $::env(SLICE_ODB)] to $views"
