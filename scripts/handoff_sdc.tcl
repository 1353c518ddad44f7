set spef $::env(HANDOFF_SPEF)
set corners {slow SS typical TT fast FF}

# INPUTS
set inputs [list $::env(HANDOFF_ODB) $::env(HANDOFF_SDC)]
dict for {corner name} $corners {
  dict set spefs $corner [expr {[file isdirectory $spef] ? "$spef/$name.spef" : $spef}]
  dict set macro_libraries $corner [string map [list "{corner}" $corner] $::env(HANDOFF_LIBS)]
  lappend inputs [dict get $spefs $corner] {*}[dict get $macro_libraries $corner]
}
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    error "handoff: $input is missing or empty"
  }
}

# LIBRARIES
# All three corners in one session, so that each port budget refers to the register nearest the mean
# clock arrival at every corner.
define_corners {*}[dict keys $corners]
dict for {corner libraries} [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)] {
  foreach library [concat $libraries [dict get $macro_libraries $corner]] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# PARASITICS
# They are read before the SDC, which measures the clock arrivals as it is read.
source $::env(PLATFORM_DIR)/setRC.tcl
dict for {corner file} $spefs {
  read_spef -corner $corner $file
}

# CONSTRAINTS
# The port budgets of the committed files follow the clock tree (at_mean_arrival), which the timer
# resolves to a reference register here, so the written file needs nothing but the netlist.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUTPUT)
puts "wrote [file tail $::env(HANDOFF_OUTPUT)] of $design from [file tail $::env(HANDOFF_SDC)]"
