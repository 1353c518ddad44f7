# Each partition port reaches its own register through buffers and inverters only, and that register
# drives or takes nothing else (scan apart). Reads PIN_ODB, writes PIN_REPORT, and fails on a shared one.

read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# A load that reaches only scan inputs, through buffers of the chain, does not count.
proc scan_only {iterm {depth 0}} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {$depth > 16 || ![is_repeater $inst]} { return 0 }
  set output [output_of $inst]
  if {$output eq "NULL" || [llength [[$output getNet] getBTerms]]} { return 0 }
  set reached 0
  foreach next [[$output getNet] getITerms] {
    if {![$next isInputSignal]} { continue }
    if {![scan_only $next [expr {$depth + 1}]]} { return 0 }
    set reached 1
  }
  return $reached
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} { lappend found $iterm }
  }
  return $found
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# OUTPUTS
# From the port back through the chain to the register; every net of the chain has one load, but the
# port's own net.
proc output_register {bterm} {
  set net [$bterm getNet]
  set shared 0
  for {set depth 0} {$depth < 24} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} { return [list NULL 0] }
    set inst [$source getInst]
    if {$depth > 0 && [llength [loads $net]] != 1} { set shared 1 }
    if {[is_register $inst]} { return [list $inst $shared] }
    if {![is_repeater $inst]} { return [list NULL 0] }
    set net [[input_of $inst] getNet]
  }
  return [list NULL 0]
}

# INPUTS
# From the port forward through the chain to the register; every net of the chain has one load, and
# one gate may stand in it (the synchronous reset of the valid and acquire registers). rst also
# feeds the test bypass of the reset, which functional mode holds off.
proc input_register {bterm} {
  set net [$bterm getNet]
  set gates 0
  for {set depth 0} {$depth < 24} {incr depth} {
    set next [loads $net]
    if {[$bterm getName] eq "rst"} {
      set next [lmap iterm $next {
        set inst [$iterm getInst]
        expr {[is_register $inst] || [is_repeater $inst] ? $iterm : [continue]}
      }]
    }
    if {[llength $next] != 1} { return [list NULL 1] }
    set inst [[lindex $next 0] getInst]
    if {[is_register $inst]} { return [list $inst 0] }
    if {![is_repeater $inst] && [incr gates] > 1} { return [list NULL 0] }
    set net [[output_of $inst] getNet]
  }
  return [list NULL 0]
}

set report [open $::env(PIN_REPORT) w]
puts $report [format "%-24s %-6s %-44s %10s" port side register "from pin (um)"]
set failures 0
set counted 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk|scan_en|scan_in|scan_out|test_mode)} $name]} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lassign [output_register $bterm] register shared
    set side output
  } else {
    lassign [input_register $bterm] register shared
    set side input
  }
  incr counted
  if {$register eq "NULL" || $shared} {
    incr failures
    puts $report [format "%-24s %-6s %-44s %10s" $name $side "NOT OWN ([expr {$register eq "NULL" ? "no register" : [$register getName]}])" -]
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set reg_box [$register getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$reg_box xMin] + [$reg_box xMax]) / 2) \
    + abs(([$box yMin] + [$box yMax]) / 2 - ([$reg_box yMin] + [$reg_box yMax]) / 2)) / double($dbu)}]
  puts $report [format "%-24s %-6s %-44s %10.1f" $name $side [$register getName] $distance]
}
close $report
if {!$counted} {
  utl::error FLW 960 "pin_registers: no port was checked"
}
if {$failures} {
  utl::error FLW 961 "pin_registers: $failures of $counted ports have no register of their own"
}
utl::info FLW 962 "pin_registers: all $counted ports have a register of their own"
