if {![info exists partitions] || ![info exists session]} {
  error "partition_contexts.tcl runs inside flat_timing.tcl (FLAT_CONTEXTS=1)"
}

# BUDGETS
# The partition's own SDC of the same mode holds the budgets and the
# uncertainty that its analysis subtracts on top of them.
set sdc_name recovery_slice.$mode.sdc
set stream [open [input_file $root/constraints/$sdc_name]]
set partition_sdc [regsub -all {\\\n\s*} [read $stream] " "]
close $stream
foreach {key pattern} {
  period {(?n)^set period (\d+)}
  setup_uncertainty {set_clock_uncertainty -setup (\d+)}
  hold_uncertainty {set_clock_uncertainty -hold (\d+)}
} {
  if {![regexp $pattern $partition_sdc -> value]} {
    error "$sdc_name has no line matching $pattern"
  }
  dict set budget $key $value
}

# PORT BUDGETS
# Each port takes the value of the last set_input_delay or set_output_delay
# line that names it, for -max and -min apart, as read_sdc would. Only the
# forms that the partition's SDC uses are read, and any other is an error.
set ports {}
foreach pin [get_pins -filter "direction != internal" [lindex $partitions 0]/*] {
  dict set ports [lindex [split [get_full_name $pin] /] end] [get_property $pin direction]
}

# A pattern matches a bit or a whole bus, and brackets in it are literal.
proc matching_ports {ports patterns} {
  set found {}
  foreach pattern $patterns {
    set glob [string map {\\ \\\\ [ \\[ ] \\]} $pattern]
    set count 0
    foreach port [dict keys $ports] {
      if {[string match $glob $port] || [string match $glob [regsub {\[\d+\]$} $port {}]]} {
        lappend found $port
        incr count
      }
    }
    if {!$count} {
      error "$::sdc_name: get_ports $pattern matches no port of recovery_slice"
    }
  }
  return $found
}

proc selection {text ports clock_ports} {
  if {[regexp {^\[get_ports (?:\{([^\}]*)\}|([^\s\[\]\{\}]+))\]$} $text -> braced bare]} {
    return [matching_ports $ports [concat $braced $bare]]
  }
  switch -- $text {
    {[all_inputs]} {
      return [dict keys [dict filter $ports value input]]
    }
    {[all_inputs -no_clocks]} {
      return [lmap port [dict keys [dict filter $ports value input]] {
        if {$port in $clock_ports} continue
        set port
      }]
    }
    {[all_outputs]} {
      return [dict keys [dict filter $ports value output]]
    }
  }
  error "$::sdc_name: cannot resolve the ports of $text"
}

set clock_ports {}
set variables {}
set port_budgets {}
set budget_groups {}
foreach line [split $partition_sdc "\n"] {
  set line [string trim $line]
  if {[regexp {^create_clock .*\[get_ports \{?([^\[\]\{\}]*)\}?\]$} $line -> names]} {
    lappend clock_ports {*}$names
  } elseif {[regexp {^set (\w+) (\[(?:get_ports|all_inputs|all_outputs)\M.*\])$} $line -> name text]} {
    dict set variables $name [selection $text $ports $clock_ports]
  } elseif {[regexp {^set_(input|output)_delay\M} $line -> direction]} {
    set form {^set_\w+ \{\*\}\$outside -(max|min) (\d+) (\$(\w+)|\[.*\])$}
    if {![regexp $form $line -> side value target name]} {
      error "$sdc_name: cannot read the budget of: $line"
    }
    if {$name eq ""} {
      set selected [selection $target $ports $clock_ports]
    } elseif {[dict exists $variables $name]} {
      set selected [dict get $variables $name]
    } else {
      error "$sdc_name: \$$name is not a port collection that this script can resolve: $line"
    }
    set selected [lmap port $selected {
      if {[dict get $ports $port] ne $direction} continue
      set port
    }]
    if {![llength $selected]} {
      error "$sdc_name: no $direction port in: $line"
    }
    foreach port $selected {
      dict set port_budgets $port $side $value
    }
    dict set budget_groups "$direction $target" $side $value
  }
}

set uncovered {}
dict for {port direction} $ports {
  if {$port in $clock_ports} continue
  foreach side {max min} {
    if {![dict exists $port_budgets $port $side]} {
      lappend uncovered "$port ($direction -$side)"
    }
  }
}
if {[llength $uncovered]} {
  error "$sdc_name leaves [llength $uncovered] port delays unset: [join [lrange $uncovered 0 9] {, }]"
}

# MEAN CLOCK ARRIVAL
# Taken over the registers of clk inside each instance, midway between early
# and late, as the partition's own at_mean_arrival does. With ideal clocks the
# arrivals at the clock pins still carry the network delays, which the timing
# leaves out, so the mean is zero there.
set mean {}
if {$clocks eq "ideal"} {
  foreach name $partitions {
    dict set mean $name 0.0
  }
} else {
  set latencies [::clock_arrival::latencies {fakeregfile_128x64}]
  if {![dict exists $latencies clk]} {
    error "no register is clocked by clk"
  }
  set sums {}
  dict for {pin corners} [dict get $latencies clk] {
    if {[regexp {^(u_slice_[xy][0-3])/} [get_full_name $pin] -> name]} {
      dict lappend sums $name [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  foreach name $partitions {
    if {![dict exists $sums $name]} {
      error "$name has no register clocked by clk"
    }
    set values [dict get $sums $name]
    dict set mean $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

# PIN TIMES
# A partition pin has no timing node of its own, so each input is measured at
# the nearest cell inside and each output at the cell that drives it. Both sit
# beside the pin, and the short wire to them is counted as outside, so the
# margins err on the safe side.
proc data_paths {pin side} {
  set found {}
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[regexp {\(clock (prop|ideal)\)|Filter} $tag]} continue
      lappend found $path
    }
    $paths finish
  }
  return $found
}

# An output that no check reaches has an infinite required time.
proc required {path} {
  set time [$path required]
  if {abs($time) > 1e-6} {
    return -code continue
  }
  return [sta::time_sta_ui $time]
}

proc extreme {function values} {
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$function {*}$values]
}

sta::find_requireds
set rows {}
foreach name $partitions {
  foreach pin [get_pins -filter "direction != internal" $name/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    if {$port in $clock_ports} {
      lappend rows [list $name $port $direction "" "" "" "" $port "" ""]
      continue
    }
    set inner [[$pin term] net]
    if {$inner eq "NULL"} continue
    set cells [get_pins -quiet -of_objects $inner -filter "direction == $direction"]
    set late {}
    set early {}
    foreach cell $cells {
      if {$direction eq "input"} {
        lappend late [extreme max [lmap path [data_paths $cell max] { sta::time_sta_ui [$path arrival] }]]
        lappend early [extreme min [lmap path [data_paths $cell min] { sta::time_sta_ui [$path arrival] }]]
      } else {
        lappend late [extreme min [lmap path [data_paths $cell max] { required $path }]]
        lappend early [extreme max [lmap path [data_paths $cell min] { required $path }]]
      }
    }
    set late [lsearch -all -inline -not $late ""]
    set early [lsearch -all -inline -not $early ""]
    set clock_mean [dict get $mean $name]
    set max_budget [dict get $port_budgets $port max]
    set min_budget [dict get $port_budgets $port min]

    # Margins count like the partition's own port delays: an input's
    # arrival after the mean clock, and the outside time an output needs.
    if {$direction eq "input"} {
      set setup_used [expr {[llength $late] ? [extreme min $late] - $clock_mean : ""}]
      set hold_used [expr {[llength $early] ? [extreme min $early] - $clock_mean : ""}]
      set setup_margin [expr {$setup_used eq "" ? "" : $max_budget - $setup_used}]
      set hold_margin [expr {$hold_used eq "" ? "" : $hold_used - $min_budget}]
    } else {
      set setup_used [expr {[llength $late] ? [dict get $budget period] + $clock_mean
        - [dict get $budget setup_uncertainty] - [extreme min $late] : ""}]
      set hold_used [expr {[llength $early] ? $clock_mean + [dict get $budget hold_uncertainty]
        - [extreme max $early] : ""}]
      set setup_margin [expr {$setup_used eq "" ? "" : $max_budget - $setup_used}]
      set hold_margin [expr {$hold_used eq "" ? "" : $hold_used - $min_budget}]
    }
    lappend rows [list $name $port $direction $setup_used $setup_margin $hold_used $hold_margin \
      [regsub {\[\d+\]$} $port {}] $max_budget $min_budget]
  }
}

# REPORT
proc worst {rows index} {
  set best ""
  foreach row $rows {
    set value [lindex $row $index]
    if {$value ne "" && ($best eq "" || $value < [lindex $best $index])} {
      set best $row
    }
  }
  return $best
}

proc show {row index} {
  if {$row eq ""} {
    return [format %-32s -]
  }
  return [format "%8.1f %-23s" [lindex $row $index] [lindex $row 1]]
}

set report $out/contexts_$session.txt
set stream [open $report w]
puts $stream "Partition budgets in the flat design, mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"
set groups [lmap {group sides} $budget_groups {
  set max [expr {[dict exists $sides max] ? [dict get $sides max] : "-"}]
  set min [expr {[dict exists $sides min] ? [dict get $sides min] : "-"}]
  string cat "$group $max (min $min)"
}]
puts $stream "Budgets from $sdc_name in ps after the mean clock arrival: [join $groups {, }]"
puts $stream "Inputs give their arrival after the mean clock (latest for setup, earliest for hold), outputs the\
  time needed outside after the pin, counted like an output delay. Margins in ps are negative where the\
  context needs more than the budget.\n"
puts $stream [format "%-11s %9s %-32s %-32s %-32s %-32s %6s %6s" instance "mean clk" "worst input (setup)" \
  "worst output (setup)" "worst input (hold)" "worst output (hold)" broken timed]
set broken {}
foreach name $partitions {
  set own [lsearch -all -inline -index 0 $rows $name]
  set inputs [lsearch -all -inline -index 2 $own input]
  set outputs [lsearch -all -inline -index 2 $own output]
  set failing {}
  set timed 0
  foreach row $own {
    lassign $row - port direction setup_used setup_margin hold_used hold_margin
    if {$setup_margin ne "" || $hold_margin ne ""} {
      incr timed
    }
    if {($setup_margin ne "" && $setup_margin < 0) || ($hold_margin ne "" && $hold_margin < 0)} {
      lappend failing $row
    }
  }
  lappend broken {*}$failing
  puts $stream [format "%-11s %9.1f %s %s %s %s %6d %6d" $name [dict get $mean $name] \
    [show [worst $inputs 4] 4] [show [worst $outputs 4] 4] [show [worst $inputs 6] 6] [show [worst $outputs 6] 6] \
    [llength $failing] $timed]
}

# Every port bus side by side, so that a budget that fits one context and not
# another stands out.
foreach index {4 6} limit {8 9} check {setup hold} {
  puts $stream "\nWorst $check margin of each port in each instance"
  puts $stream [format "%-18s %8s %s" port budget \
    [join [lmap name $partitions { format %10s [string range $name 8 end] }] ""]]
  foreach bus [lsort -unique [lmap row $rows { lindex $row 7 }]] {
    set limits [lsort -unique [lmap row [lsearch -all -inline -exact -index 7 $rows $bus] { lindex $row $limit }]]
    set limits [lsearch -all -inline -not $limits ""]
    set line [format "%-18s %8s" $bus [expr {[llength $limits] ? [join $limits /] : "-"}]]
    foreach name $partitions {
      set own [lsearch -all -inline -index 0 $rows $name]
      set row [worst [lsearch -all -inline -exact -index 7 $own $bus] $index]
      if {$row eq ""} {
        append line [format %10s -]
      } else {
        append line [format %10.1f [lindex $row $index]]
      }
    }
    puts $stream $line
  }
}

puts $stream "\nPins outside their budget"
if {![llength $broken]} {
  puts $stream "  none: one set of budgets holds in all eight contexts"
}
proc number {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

set ranked {}
foreach row $broken {
  set margins [lsearch -all -inline -not [list [lindex $row 4] [lindex $row 6]] ""]
  lappend ranked [list [extreme min $margins] $row]
}
foreach entry [lsort -real -index 0 $ranked] {
  lassign [lindex $entry 1] name port direction setup_used setup_margin hold_used hold_margin
  puts $stream [format "  %-11s %-22s %-6s  setup %8s margin %8s   hold %8s margin %8s" $name $port \
    $direction [number $setup_used] [number $setup_margin] [number $hold_used] [number $hold_margin]]
}
close $stream
puts "partition_contexts: [llength $broken] pins outside their budget, wrote $report"
