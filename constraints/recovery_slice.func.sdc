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
#   samples_in        400 top budget + 90 um over X and the spine      445
#   samples_in_valid  400 top budget + 370 um to the far partitions    585
#   ctrl_*, rst       spine register 300 um away, up to 690 placed     690
#   *_west_in         group 3 to 0 through the top register, placed    675
#   *_west_in         neighbour output (budget 720) + 25 um of wire    295
# Time needed outside each output:
#   samples_out       to the south edge across the strip, placed       671
#   sums_*            the spine's combine of all eight partitions      858
#   *_east_out        top register for group 3 to 0, placed            686
#   *_east_out        neighbour input by 700 - 25 um of wire           315
# The placed figures are the latest that the flat analysis of the placed top
# found in any of the eight contexts, with ideal clocks. Inputs get 700, since
# each meets only its pin register. Outputs leave their pin registers through
# clock to QN, the inverter after the scan flop and the pin buffer (about 150
# ps at SS), so they get 720 and the partial sums 800: the sums are then 58 ps
# short of what the placed top's combine takes, which the top's later clock
# at the combine registers has to cover. A direct link between partitions
# keeps 405 ps for skew. Hold takes no help from outside: inputs may change at
# the clock edge, and outputs must hold past it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set sums [get_ports {sums_*}]
set other_outputs [get_ports {samples_out[*] scan_out[*] halo_east_out[*] live_east_out[*] interp_east_out[*]}]
set_input_delay {*}$outside -max 700 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 720 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
set_output_delay {*}$outside -max 800 $sums
set_output_delay {*}$outside -min 0 $sums
