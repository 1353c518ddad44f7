set period 1000

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM banks have a typical view only, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST PINS
# Functional mode: clock gates pass their enable, and rst takes the pin register.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICAL
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 $outputs

# PORT BUDGETS
# Every port has its own register beside the pin, so the inside needs little
# of the cycle. Estimates at SS: clock to Q 60 ps, a buffered top wire
# 50 ps per 100 um. Arrival is counted from the mean clock at the registers.
#   samples_in: 400 ps top budget + 70 um top wire ......... 435 ps
#   ctrl_*, rst: spine register + 300 um ................... 210 ps
#   *_west_in from group 3 through the top register ........ 210 ps
#   *_west_in direct: neighbour output (at most 1000 - 500)
#     + 25 um of wire and channel .......................... 515 ps
# Inputs take the latest of these with 35 ps for skew between partitions.
#   samples_out: 400 ps top budget + 70 um to the south edge  435 ps
#   sums_*: 150 um to the spine register + setup ........... 100 ps
#   *_east_out into a neighbour whose input allows 550 ps .. 485 ps
#   *_east_out into the group 3 to 0 top register: 300 um
#     + setup + 30 ps uncertainty ......................... 230 ps
# Outputs take 500 ps, so a direct link keeps 50 ps for its wire and skew.
# Hold counts no help from outside: inputs may change at the clock edge, and
# outputs must not change before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs
