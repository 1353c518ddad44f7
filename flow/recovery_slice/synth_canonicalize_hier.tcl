# The pin registers of synth_canonicalize.tcl, selected on a flattened copy and marked in the hierarchy,
# so that the modules survive for the count of cells by unit.
yosys {design -save hier}
yosys {flatten}
yosys {opt_clean}
yosys {cd recovery_slice}
yosys {select -set outputs o:* %ci1 t:$dff %i}
yosys {select -set inputs i:* %co1 t:$dff %i}
yosys {select -set pins @outputs @inputs}
yosys {select -set twins @pins %ci1:+$dff[D] %co1:+$dff[D] t:$dff %i}
set kept [tee -q -s result.string select -list @pins @twins]
yosys "tee -o $::env(OBJECTS_DIR)/pin_registers_flat.txt select -list @pins @twins"
yosys {cd ..}
yosys {design -load hier}

proc cell_type {module cell} {
  set text [tee -q -s result.string dump "$module/$cell"]
  if {![regexp -line {^\s*cell\s+(\S+)\s+(\S+)} $text -> type name]} {
    error "no cell $cell in $module"
  }
  return [string trimleft $type "\\"]
}

set marked 0
foreach line [split [string trim $kept] "\n"] {
  set path [string range $line [expr {[string first / $line] + 1}] end]
  set module recovery_slice
  regsub {^\$flatten\\} $path {} path
  set parts [split $path .]
  # A flattened name is instance.instance...cell, and the cell's own name may hold dots too.
  while {[llength $parts] > 1} {
    set instance [string trimleft [lindex $parts 0] "\\"]
    if {[catch {cell_type $module "\\$instance"} type]} { break }
    set module $type
    set parts [lrange $parts 1 end]
  }
  set cell [join $parts .]
  yosys "select -assert-count 1 $module/$cell"
  yosys "setattr -set keep 1 $module/$cell"
  incr marked
  puts "keep $module/$cell"
}
puts "pin registers kept: $marked"
yosys "tee -o $::env(OBJECTS_DIR)/pin_registers.txt select -list */a:keep"

