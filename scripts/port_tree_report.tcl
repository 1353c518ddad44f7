# Timing and wires of an input port's buffer tree (flow/common/port_tree.tcl) on a routed top, read with
# sign-off's extraction of that database.
#
# Prints, at SS, the three worst setup paths from the port in full, the setup and hold slack of every
# endpoint of the port, the twelve worst setup endpoints of the design, and for the port's input buffer
# and each port_tree_* buffer: its output net, the net's type and non-default rule, its routed length by
# layer in um, and its loads with their pin positions.
#
# Run in the flow's environment (make top-port-tree-report), with REPORT_ODB (routed database),
# REPORT_SDC (functional constraints), REPORT_SPEF_SLOW and REPORT_SPEF_FAST (sign-off's parasitics of
# that database) and REPORT_PORT.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints pick their reference registers from the annotated clock tree, so the parasitics are
# read before and after them, as in flow/common/route_repair.tcl.
source [file join [file dirname [file normalize [info script]]] [file join .. flow common signoff_parasitics.tcl]]
read_signoff_timing $::env(REPORT_SPEF_SLOW) $::env(REPORT_SPEF_FAST) $::env(REPORT_SDC)

set port $::env(REPORT_PORT)
if {[get_ports -quiet $port] eq ""} {
  error "port_tree_report: no port $port"
}
report_checks -path_delay max -scenes slow -from [get_ports $port] -format full -fields {slew cap fanout} \
  -digits 1 -group_path_count 3 -endpoint_path_count 1

proc slacks {label paths with_start} {
  set out "$label:"
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    if {$with_start} {
      set name "[get_full_name [get_property $path startpoint]]->$name"
    }
    append out [format " %s=%.1f" $name [get_property $path slack]]
  }
  puts $out
}
slacks "$port setup" [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1] 0
slacks "$port hold" [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 100 -endpoint_path_count 1] 0
slacks "worst setup" [find_timing_paths -path_delay max -group_path_count 12 -endpoint_path_count 1] 1

# Routed length of a net by layer, in um. The decoder's operation codes: 0 path, 1 junction, 2 short,
# 4 point, 5 point with extension, 6 block via, 7 technology via, 12 end.
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return unrouted
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set layer {}
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2}} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in {4 5}} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        set previous [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        dict set lengths $layer [expr {$previous + double($step) / $units}]
      }
      set last $point
    } elseif {$op == 6} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op == 7} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    }
  }
  return [lmap {layer length} $lengths {format "%s %.1f" $layer $length}]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffers {}
foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend buffers [$iterm getInst]
  }
}
foreach inst [$block getInsts] {
  if {[string match port_tree_* [$inst getName]]} {
    lappend buffers $inst
  }
}
foreach inst $buffers {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "port_tree_report: [$inst getName] has no output net"
  }
  set net [$output getNet]
  set rule [$net getNonDefaultRule]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [format "%s/%s@%.1f,%.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
    }
  }
  puts [format "tree %s %s at %s net %s %s rule %s layers {%s} loads: %s" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrigin] [$net getName] [$net getSigType] \
    [expr {$rule eq "NULL" ? "none" : [$rule getName]}] [layer_lengths $net] $loads]
}
