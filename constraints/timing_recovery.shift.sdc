# CLOCKS
# Both clocks shift at 100 MHz from the same source.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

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

# SCAN PORTS
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 4000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set_input_delay {*}$axi_clock -max 4000 [get_ports {scan_in[34]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$axi_clock -max 4000 [get_ports {scan_out[34]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[34]}]

# FUNCTIONAL PORTS
# The functional ports keep their functional budgets, which the slow clocks meet easily.
set samples_in [get_ports {cd_data[*] cd_valid bw_valid bw_data[*]}]
set_input_delay {*}$core_clock -max 550 $samples_in
set_input_delay {*}$core_clock -min 0 $samples_in

set samples_out [get_ports {eq_data[*] eq_valid bw_ready}]
set_output_delay {*}$core_clock -max 550 $samples_out
set_output_delay {*}$core_clock -min 0 $samples_out

set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_clock -max 900 $axi_in
set_input_delay {*}$axi_clock -min 0 $axi_in

set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$axi_clock -max 900 $axi_out
set_output_delay {*}$axi_clock -min 0 $axi_out

# RESETS
# With test_mode high, rst_n drives the core reset register and the synchronous resets directly. It
# stays asynchronous to the tester's shift clock, so it keeps a bound and no hold check.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
# Hold is not timed on the asynchronous rst_n, for the reason given above.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n drives the register file resets directly in this mode, with the same bound.
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]
# Hold is not timed on the asynchronous axi_rst_n, for the same reason.
set_false_path -hold -from [get_ports axi_rst_n]
