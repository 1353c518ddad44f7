# CLOCKS
# Both clocks shift at 100 MHz from the same source.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# CLOCK GATES
# scan_en holds each of the top's clock gates open, and OpenSTA then passes no edge through the kit's
# ICG, so each gate's output gets the clock that reaches its clock pin again: axi_clk for the register
# file's settings gate, clk for the estimator's two and for any copy that repair makes of them.
set gate_index 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gate_name [get_full_name $gate]
  set gate_clocks {}
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      lappend gate_clocks [get_name $clock]
    }
  }
  set gate_clocks [lsort -unique $gate_clocks]
  if {[llength $gate_clocks] != 1} {
    error "clock gate $gate_name is reached by [llength $gate_clocks] clocks ($gate_clocks), not one"
  }
  # the gate's output, clocked again
  create_generated_clock -name [lindex $gate_clocks 0]_gate_$gate_index -source [get_ports [lindex $gate_clocks 0]] \
    -combinational [get_pins -of_objects $gate -filter "direction == output"]
  incr gate_index
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST CONTROLS
# Shift mode holds scan_en high, and test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
# Every port gets 40% of the shift period on each side.
set core_clock [at_mean_arrival clk]

set core_in [get_ports {cd_data[*] cd_valid bw_valid bw_data[*]}]
set core_out [get_ports {eq_data[*] eq_valid bw_ready}]
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 4000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 4000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# AXI CLOCK PORTS
set axi_clock [at_mean_arrival axi_clk]

set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_in[34]}]
set_input_delay {*}$axi_clock -max 4000 $axi_in
set_input_delay {*}$axi_clock -min 0 $axi_in

set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[34]}]
set_output_delay {*}$axi_clock -max 4000 $axi_out
set_output_delay {*}$axi_clock -min 0 $axi_out

# RESETS
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]

# With test_mode high, rst_n drives the core reset and the partitions' resets directly. It stays
# asynchronous to the tester's shift clock, so it keeps a bound and no hold check. The bound is half the
# shift period: it also covers rst_n through the bypass to bw_ready, which must leave 1 ns inside the
# block after the 4 ns output budget.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# Hold is not timed on rst_n, for the reason given above.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n drives the register file reset and the hold of the AXI handshake outputs directly in this
# mode, with the same bound, which leaves 1 ns inside the block after the 4 ns output budget.
set_max_delay 5000 -ignore_clock_latency -from [get_ports axi_rst_n]
# Hold is not timed on axi_rst_n, for the same reason as on rst_n.
set_false_path -hold -from [get_ports axi_rst_n]
