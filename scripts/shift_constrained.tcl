# Every register endpoint of the top is timed in the shift mode with the kit's stock library, in which a
# clock gate held open by scan_en passes no edge. Reads SHIFT_NETLIST and SHIFT_SDC, and SHIFT_SLICE_LIB
# if set, writes SHIFT_REPORT, and fails on any endpoint without a required time.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc input_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# LIBRARIES
# The stock clock gate, unmended. One corner serves, since only whether a check exists is judged.
suppress_msg 1212
set nldm [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
  foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz
                               SEQ 220123 .lib} {
    read_liberty [input_file $nldm/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$date$suffix]
  }
}
read_liberty [input_file $nldm/fakeregfile_128x64.lib]

set slice_lib [setting SHIFT_SLICE_LIB none]
if {$slice_lib ne "none"} {
  read_liberty [input_file $slice_lib]
}

# NETLIST
# Without a partition view the partitions link as black boxes.
suppress_msg 198
read_verilog [input_file [setting SHIFT_NETLIST]]
link_design timing_recovery
read_sdc [input_file [setting SHIFT_SDC]]

# The partitions are found by their cell, not their name: in sign-off's netlist of the routed top, 32
# instances match u_slice_*.
set partitions {}
foreach inst [get_cells -quiet -filter "ref_name == recovery_slice" *] {
  lappend partitions [get_full_name $inst]
}
if {[llength $partitions] != 8} {
  error "[llength $partitions] partition instances, not 8"
}
set black_boxes [expr {$slice_lib eq "none"}]

# START POINTS
# A black box has no arcs, so an endpoint whose every start point is a partition pin has no required
# time here whatever the constraints. Those are counted apart, and only without a partition view.
proc is_start {inst} {
  return [regexp {^(DFF|SDF|ICG|fakeregfile|recovery_slice)} [get_property $inst ref_name]]
}

proc start_points {pin} {
  global starts_of
  set key [get_full_name $pin]
  if {[info exists starts_of($key)]} {
    return $starts_of($key)
  }
  set starts_of($key) {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set found {}
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    lappend found [get_full_name $port]
  }
  # A black box's pins have no direction.
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output || direction == unknown"] {
    set inst [get_cells -of_objects $driver]
    if {[is_start $inst]} {
      lappend found [get_full_name $driver]
    } else {
      foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        lappend found {*}[start_points $input]
      }
    }
  }
  set starts_of($key) [lsort -unique $found]
  return $starts_of($key)
}

# ENDPOINTS
set total 0
set timed 0
set behind 0
set constant 0
set held 0
set misses {}
foreach pin [all_registers -data_pins] {
  incr total
  set slack [get_property $pin slack_max]
  if {$slack ne "INF"} {
    if {![string is double -strict $slack]} {
      error "cannot read the slack of [get_full_name $pin]: $slack"
    }
    incr timed
    continue
  }
  # A data input that the mode holds constant has nothing to time: in sign-off's netlist every scan
  # flop's SE, which scan_en drives under the shift mode's case analysis.
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr held
    continue
  }
  # A data input that only tie cells drive has nothing to time.
  set starts [start_points $pin]
  if {![llength $starts]} {
    incr constant
    continue
  }
  set own [lmap start $starts {
    expr {[lindex [split $start /] 0] in $partitions ? [continue] : $start}
  }]
  if {$black_boxes && ![llength $own]} {
    incr behind
    continue
  }
  lappend misses [get_full_name $pin]
}
if {$total == 0} {
  error "no register endpoints found"
}

# REPORT
set report [open [setting SHIFT_REPORT] w]
puts $report "register endpoints: $total"
puts $report "timed: $timed"
puts $report "behind partitions without a view: $behind"
puts $report "held constant by the mode: $held"
puts $report "driven by tie cells: $constant"
puts $report "untimed: [llength $misses]"
foreach miss [lsort -dictionary $misses] {
  puts $report "  $miss"
}
close $report
puts "shift_constrained: $total register endpoints, $timed timed, $behind behind partitions without a view,\
  $held held constant by the mode, $constant driven by tie cells, [llength $misses] untimed"
foreach miss [lrange [lsort -dictionary $misses] 0 9] {
  puts "shift_constrained: untimed $miss"
}
if {[llength $misses]} {
  error "[llength $misses] register endpoints are untimed in the shift mode"
}
