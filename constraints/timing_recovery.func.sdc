# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# axi_clk is divided outside from the source of clk, with its rising edges on every second clk edge. It is
# declared as a second clock with its first edge at zero and no clock group, so that paths between clk and
# axi_clk are timed as synchronous.
create_clock -name axi_clk -period 2000 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST CONTROLS
# Scan shift and the reset synchronizer bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set core_clock [at_mean_arrival clk]

set samples_in [get_ports {cd_data[*] cd_valid}]
set_input_delay {*}$core_clock -max 400 $samples_in
set_input_delay {*}$core_clock -min 0 $samples_in

set samples_out [get_ports {eq_data[*] eq_valid}]
set_output_delay {*}$core_clock -max 400 $samples_out
set_output_delay {*}$core_clock -min 0 $samples_out

set window_in [get_ports {bw_valid bw_data[*]}]
set_input_delay {*}$core_clock -max 550 $window_in
set_input_delay {*}$core_clock -min 0 $window_in

set_output_delay {*}$core_clock -max 550 [get_ports bw_ready]
set_output_delay {*}$core_clock -min 0 [get_ports bw_ready]

# AXI CLOCK PORTS
set axi_clock [at_mean_arrival axi_clk]

set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_clock -max 900 $axi_in
set_input_delay {*}$axi_clock -min 0 $axi_in

set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$axi_clock -max 900 $axi_out
set_output_delay {*}$axi_clock -min 0 $axi_out

# SCAN PORTS
# Chains 0 to 33 shift on clk and chain 34 on axi_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 400 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 400 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set_input_delay {*}$axi_clock -max 400 [get_ports {scan_in[34]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$axi_clock -max 400 [get_ports {scan_out[34]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[34]}]

# scan_en is held low here, so no scan flop takes its scan input and the tester reads no scan output.
# The chains run from the west edge to the far partitions, and their setup at 1 GHz is left to the shift
# mode. Hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]
# Setup to the scan outputs is not timed in this mode either, for the reason given above.
set_false_path -setup -to [get_ports {scan_out[*]}]

# RESETS
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]

# rst_n is asynchronous and enters the two-flop synchronizer of the clk domain. The bound keeps the route
# from the west edge to the first stage short, whatever the clock latency there.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# Hold is not timed on rst_n, because its edges may land anywhere in the cycle and the synchronizer
# resolves them.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n enters the two-flop synchronizer of the axi_clk domain, with the same bound.
set_max_delay 500 -ignore_clock_latency -from [get_ports axi_rst_n]
# Hold is not timed on axi_rst_n, for the same reason as on rst_n.
set_false_path -hold -from [get_ports axi_rst_n]

# axi_rst_n also holds the five AXI handshake outputs low through gates alone, from its fall until the
# register file has taken its reset. The bound is the 900 ps output budget and the same 500 ps inside the
# block as on the way to the synchronizer.
set_max_delay 1400 -ignore_clock_latency -from [get_ports axi_rst_n] \
  -to [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
