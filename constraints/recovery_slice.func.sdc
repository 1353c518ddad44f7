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
# In functional mode the clock gates follow their enable, and rst passes the
# pin register.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICAL
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 $outputs

# PORT BUDGETS
# Every port has its own register beside the pin. Outside delays count from
# the mean clock at the registers, in ps at SS, with clock to Q 60 and a
# buffered top wire 50 per 100 um. Latest arrival outside each input:
#   samples_in    400 top budget + 90 um over X and the spine      445
#   ctrl_*, rst   spine register 300 um away                       210
#   *_west_in     group 3 to 0 through the top register            210
#   *_west_in     neighbour output by 500 + 25 um of wire          510
# Time needed outside each output:
#   samples_out   400 top budget + 90 um to the south edge         445
#   sums_*        spine register 150 um away, setup, uncertainty   125
#   *_east_out    neighbour input by 550 - 25 um of wire           460
#   *_east_out    top register 300 um away, setup, uncertainty     200
# Inputs get 550 and outputs 500, so a direct link keeps 40 ps for skew
# between partitions. Hold takes no help from outside: inputs may change at
# the clock edge, and outputs must hold past it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs
