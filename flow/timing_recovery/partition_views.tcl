set ::env(HANDOFF_CORNER) $::env(VIEW_CORNER)
set ::env(HANDOFF_DIR) $::env(VIEWS_DIR)
set ::env(HANDOFF_ODB) $::env(SLICE_ODB)
set ::env(HANDOFF_SDC) $::env(SLICE_SDC)
set ::env(HANDOFF_LIBS) $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# A placed database has no SPEF beside it and takes the placement estimate.
set spef [file rootname $::env(SLICE_ODB)].spef
set ::env(HANDOFF_SPEF) [expr {[file exists $spef] ? $spef : "placement"}]

# The views are written as the hand-off writes them.
source [file join [file dirname [file normalize [info script]]] .. common handoff.tcl]
