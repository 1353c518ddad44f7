set clock [all_clocks]
if {[llength $clock] != 1} {
  error "view_tables: [llength $clock] clocks, the tables take exactly one"
}
set clock_port [get_ports [get_full_name [get_property $clock sources]]]
set data_ports [all_inputs -no_clocks]
set work $::env(OBJECTS_DIR)/view_tables_$corner
file delete -force $work
file mkdir $work
lassign [dict get $edges $design] clock_edges data_edges

# CLOCK TO OUTPUT
foreach edge $clock_edges {
  set_input_transition $edge $clock_port
  write_timing_model -library_name ${design}_$corner $work/clock_$edge.lib
}

# INPUT CHECKS
# Each input's setup and hold margin as write_timing_model defines it (data delay from the pin, less the
# clock latency, plus the check), from the pin's own slack against an input delay of zero and no
# uncertainty. The first pass has no derate and a sharp data edge, so it must repeat the model's figures.
unset_output_delay [all_outputs]
unset_input_delay $data_ports
set_input_delay 0 -clock $clock $data_ports
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set period [get_property $clock period]

proc write_margins {path ports period} {
  set stream [open $path w]
  foreach port $ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set setup [get_property $port slack_max_$rf]
      set hold [get_property $port slack_min_$rf]

      # A port held by case analysis (test_mode) reads zero slack both ways, and the model gives it no arc.
      if {$setup == 0 && $hold == 0} {
        continue
      }
      if {abs($setup) < 1e20} {
        puts $stream [format "%s %s setup %.5f" $name $rf [expr {$period - $setup}]]
      }
      if {abs($hold) < 1e20} {
        puts $stream [format "%s %s hold %.5f" $name $rf [expr {-$hold}]]
      }
    }
  }
  close $stream
}

set derates [lsearch -all -inline -regexp $lines {^\s*set_timing_derate}]
if {![llength $derates]} {
  error "view_tables: the SDC sets no derate"
}
unset_timing_derate
set_input_transition 0 $data_ports
set_input_transition [lindex $clock_edges 0] $clock_port
write_margins $work/check_[lindex $clock_edges 0].txt $data_ports $period

foreach derate $derates {
  eval $derate
}
foreach clock_edge $clock_edges {
  set_input_transition $clock_edge $clock_port
  foreach data_edge $data_edges {
    set_input_transition $data_edge $data_ports
    write_margins $work/margins_${clock_edge}_$data_edge.txt $data_ports $period
  }
}

# VIEW
exec python3 [file join [file dirname [info script]] view_tables.py] $work \
  --clock-edges {*}$clock_edges --data-edges {*}$data_edges \
  --output $out/${design}_$corner.lib >@ stdout 2>@ stderr
