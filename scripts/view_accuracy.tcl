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
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path, or it is empty"
  }
  return $path
}

set level [setting ACCURACY_LEVEL]
set corner [setting ACCURACY_CORNER]
set side [setting ACCURACY_SIDE]
set table [setting ACCURACY_TABLE]
if {$corner ni {slow fast}} {
  error "ACCURACY_CORNER is $corner, not slow or fast"
}
if {$side ni {routed view}} {
  error "ACCURACY_SIDE is $side, not routed or view"
}
file delete $table
set start [clock seconds]
set_cmd_units -time ps -capacitance fF

# LIBRARIES
# The kit's files as the hand-off reads them, so that the two sides differ only in the level's model.
suppress_msg 1212
set nldm [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [input_file $nldm/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date.lib.gz]
  }
  read_liberty [input_file $nldm/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib]
}
read_liberty [input_file $nldm/fakeregfile_128x64.lib]

# DESIGN
proc read_parasitics {spef args} {
  set stream [open [input_file $spef]]
  set divider ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line]} break
  }
  close $stream
  if {$divider ne "/"} {
    error "$spef has the divider '$divider', and the netlists use /"
  }
  if {![read_spef {*}$args $spef]} {
    error "read_spef failed on $spef"
  }
}

if {$side eq "routed"} {
  # The partition's module is read ahead of the top, so that every partition instance links to it.
  if {$level ne "recovery_slice"} {
    read_verilog [input_file [setting ACCURACY_SLICE_NETLIST]]
  }
  read_verilog [input_file [setting ACCURACY_NETLIST]]
  link_design $level

  set unlinked {}
  set leaf_count 0
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} continue
    incr leaf_count
    if {[$inst liberty_cell] eq "NULL"} {
      lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  if {[llength $unlinked]} {
    error "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 9]"
  }
  set partitions [get_cells -quiet -hierarchical -filter "ref_name == recovery_slice"]
  if {$level ne "recovery_slice" && ![llength $partitions]} {
    error "$level has no recovery_slice instance"
  }
  puts "view_accuracy: $leaf_count leaf instances, [llength $partitions] partition instances"

  # The top's nets end at the partition pins, and OpenSTA joins them to the partition nets only when
  # the top's SPEF is read first.
  read_parasitics [setting ACCURACY_SPEF]
  foreach inst $partitions {
    read_parasitics [setting ACCURACY_SLICE_SPEF] -path [get_full_name $inst]
  }

  # A driver without a load has no wire and no SPEF entry, so it is left out.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  set partial 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially} $line -> partial]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      if {[$edges has_next]} {
        lappend missing $name
      }
      $edges finish
    }
  }
  if {[llength $missing] || $partial} {
    error "parasitics do not cover the design: [llength $missing] loaded drivers unannotated\
      ([lrange $missing 0 4]), $partial partially annotated"
  }
  set source "netlist [setting ACCURACY_NETLIST], parasitics [setting ACCURACY_SPEF]"
  if {[llength $partitions]} {
    append source ", partitions [setting ACCURACY_SLICE_NETLIST] with [setting ACCURACY_SLICE_SPEF]"
  }
} else {
  set view [input_file [setting ACCURACY_VIEW]]
  read_liberty $view
  set cells [get_lib_cells -quiet */$level]
  if {[llength $cells] != 1} {
    error "$view gives [llength $cells] cells named $level, not one"
  }
  set cell [lindex $cells 0]

  # WRAPPER
  # The view carries the supply ports as plain inputs without arcs, and the routed netlist has none, so
  # they stay unconnected.
  set supplies [setting ACCURACY_SUPPLIES "VDD VSS"]
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    if {$name in $supplies} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      error "$level/$name is $direction, neither input nor output"
    }
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set indices [lsort -integer $indices]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set wrapper [file rootname $table].wrapper.v
  set stream [open $wrapper w]
  puts $stream "module ${level}_view ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $level level (\n[join $connections ",\n"]\n  );\nendmodule"
  close $stream
  read_verilog $wrapper
  link_design ${level}_view
  set source "view $view, wrapper $wrapper"
}

# CONSTRAINTS
# Both sides take the level's clocks on the ports of the same names, with the drivers and loads of its
# functional SDC. test_mode is held low and scan_en left free, as in the session that writes the views.
# Both sides take the level's derates, as the level above applies them: a view's own delays are derated
# there, and its checks carry the partition's derates inside them. No uncertainty is set. Paths between
# clocks are left out, so every figure belongs to one clock.
set sdc [input_file [setting ACCURACY_SDC]]
set stream [open $sdc]
set text [read $stream]
close $stream
set derates [regexp -all -inline -line {^\s*set_timing_derate\s.*$} $text]
if {![llength $derates]} {
  error "$sdc sets no derate"
}
set drivers [regexp -all -inline -line {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]\s*$} $text]
set loads [regexp -all -inline -line {^\s*set_load\s+([0-9.]+)\s+(?:\$outputs|\[all_outputs\])\s*$} $text]
if {[llength $drivers] != 3 || [llength $loads] != 2} {
  error "$sdc does not set one driving cell on every input and one load on every output"
}
lassign $drivers -> driver driver_pin
set load [lindex $loads 1]

set clock_names [setting ACCURACY_CLOCKS]
# The figures count from the launching or capturing edge, so the period does not enter them.
set period 1000
foreach name $clock_names {
  create_clock -name $name -period $period [get_ports $name]
}
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
foreach derate $derates {
  eval $derate
}
set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs]
set_load $load [all_outputs]
# The views have no hold arc where the SDC leaves hold from a port untimed (the resets), so those
# exceptions are kept. Its other exceptions are left out, as the views' arcs do not follow them.
set exceptions [regexp -all -inline -line {^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+[^\[\]]+\]\s*$} $text]
foreach command $exceptions {
  eval $command
}
set data_inputs [all_inputs -no_clocks]
foreach name $clock_names {
  set_input_delay 0 -clock $name -add_delay $data_inputs
  set_output_delay 0 -clock $name -add_delay [all_outputs]
}

# A falling or level-sensitive capture would need a search of its own for each edge.
if {$side eq "routed"} {
  set odd [concat [all_registers -fall_clock [all_clocks]] [all_registers -level_sensitive]]
  if {[llength $odd]} {
    error "[llength $odd] registers capture on a falling edge or a level, e.g. [get_full_name [lindex $odd 0]]"
  }
}

# FIGURES
# Outputs: the latest and earliest arrival after the launching edge at the clock port. Inputs: setup,
# the time before the capturing edge at the clock port by which the input must arrive, and hold, the
# time after it for which the input must stay. Both count the driver at the port.
proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

proc launch_edge {path_end} {
  if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [[$path_end path] tag] -> clock mark]} {
    error "cannot read the launching clock from the tag '[[$path_end path] tag]'"
  }
  set transition [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $clock $transition [[sta::find_clock $clock] time $transition]]
}

proc capture_edge {path_end} {
  if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [[$path_end target_clk_path] tag] -> clock mark]} {
    error "cannot read the capturing clock from the tag '[[$path_end target_clk_path] tag]'"
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# The capturing edge is found again from the required time, so that a term the figure leaves out
# (uncertainty, pessimism removal, a derate) stops the session.
proc input_figure {path_end} {
  set launch [lindex [launch_edge $path_end] 2]
  set data [expr {[$path_end data_arrival_time] - $launch}]
  set clock_delay [$path_end target_clk_delay]
  set margin [$path_end margin]
  if {[$path_end min_max] eq "max"} {
    set figure [expr {$data - $clock_delay + $margin}]
    set edge [ps [expr {[$path_end data_required_time] - $clock_delay + $margin}]]
  } else {
    set figure [expr {$clock_delay + $margin - $data}]
    set edge [ps [expr {[$path_end data_required_time] - $clock_delay - $margin}]]
  }
  set half [expr {$::period / 2.0}]
  if {abs($edge - $half * round($edge / $half)) > 0.01} {
    error "[get_full_name [get_property $path_end endpoint]]: the required time is $edge ps from a clock edge\
      plus latency and margin"
  }
  return [ps $figure]
}

set rows {}
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_names} continue
  set figures {}
  if {[get_property $port direction] eq "input"} {
    foreach path_end [find_timing_paths -from $port -path_delay min_max -group_path_count 50 \
                        -endpoint_path_count 1] {
      if {[$path_end is_output_delay] || [$path_end is_unconstrained]} continue
      lassign [capture_edge $path_end] clock transition
      set kind [dict get {max setup min hold} [$path_end min_max]]
      set value [input_figure $path_end]
      set key [list $kind $clock $transition]
      if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
        dict set figures $key $value
      }
    }
  } else {
    foreach path_end [find_timing_paths -to $port -path_delay min_max -group_path_count 1 \
                        -endpoint_path_count 1] {
      lassign [launch_edge $path_end] clock transition launch
      set side_name [$path_end min_max]
      set value [ps [expr {[$path_end data_arrival_time] - $launch}]]
      set key [list output_$side_name $clock $transition]
      if {![dict exists $figures $key] || ($side_name eq "max") == ($value > [dict get $figures $key])} {
        dict set figures $key $value
      }
    }
  }
  if {![dict size $figures]} {
    lappend rows [list untimed $name - - -]
    lappend untimed $name
  }
  dict for {key value} $figures {
    lappend rows [list [lindex $key 0] $name {*}[lrange $key 1 2] $value]
  }
}

# TABLE
set stream [open $table.part w]
puts $stream "# level $level corner $corner side $side"
puts $stream "# $source"
puts $stream "# driver $driver/$driver_pin on every input, $load fF on every output, clocks $clock_names propagated"
foreach command $exceptions {
  puts $stream "# [string trim $command]"
}
puts $stream "# figure port clock edge ps"
foreach row [lsort -index 1 -dictionary [lsort -index 0 $rows]] {
  puts $stream [join $row " "]
}
close $stream
file rename -force $table.part $table
puts "view_accuracy: $level $corner $side: [llength $rows] rows, [llength $untimed] ports untimed\
  ([lrange $untimed 0 4]), [expr {[clock seconds] - $start}] s"
