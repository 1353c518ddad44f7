# After global placement: the link registers move to their links' middles,
# then the top's own chains are stitched by location (32 and 33 on clk, 34 on
# axi_clk), and their order is written for the scan shift simulation.
source $::env(TOP_HOOKS)/link_registers.tcl
source $::env(SCAN_TCL)
set chains [scan::stitch {{32 clk} {33 clk} {34 axi_clk}}]
scan::place_buffers
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {index names} $chains {
  puts $record "chain $index [llength $names] [join $names { }]"
}
close $record

# TEST_MODE BUFFER
# buffer_ports passes over inputs under case analysis, which left the port
# driving the whole test_mode net (0.906 ns of slew at SS on an earlier top).
set port [[ord::get_db_block] findBTerm test_mode]
set box [$port getBBox]
set units [[ord::get_db_block] getDbUnitsPerMicron]
# The chains above changed the netlist after the placer's estimate, which
# insert_buffer refuses (EST-0104).
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] \
  -location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]] \
  -buffer_name test_mode_input -net_name test_mode_buffered

# LONG NETS
source $::env(TOP_HOOKS)/repeaters.tcl

source $::env(TOP_HOOKS)/connect_supplies.tcl
