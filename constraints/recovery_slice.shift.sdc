set period 10000

# CLOCKS
create_clock -name clk -period $period [get_ports clk]

set gate_index 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  # scan_en holds the gate open, and OpenSTA then passes no edge through it,
  # so its output gets the clock again.
  create_generated_clock -name clk_gate_$gate_index -source [get_ports clk] -combinational \
    [get_pins -of_objects $gate -filter "direction == output"]
  incr gate_index
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM banks have a typical view only, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST PINS
# In shift mode scan_en opens every clock gate, and test_mode takes rst past
# its pin register.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 $outputs

# PORT BUDGETS
# The functional split of the cycle, 55% outside for inputs and 50% for
# outputs, at the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
