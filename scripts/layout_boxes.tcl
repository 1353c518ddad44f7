# Dumps die, instances and pins of a database as boxes in um for layout_picture.py.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc put_box {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

put_box $out die [$block getDieArea] $dbu

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set kind tap
  } elseif {![$inst isPlaced] && [$inst getPlacementStatus] ne "FIRM"} {
    continue
  } elseif {[regexp {^(clk|axi_clk)_(trunk|tap)_} [$inst getName]]} {
    set kind trunk
  } elseif {[regexp {^(clkbuf|delaybuf|clkload)|^(clk|axi_clk)_.*_(root|delay)} [$inst getName]]
            || [regexp {^(clk|axi_clk)_[a-z_]*[0-9]} [$inst getName]]} {
    set kind clock
  } elseif {[string match repeater_* [$inst getName]]} {
    set kind repeater
  } elseif {[$inst isPlaced] || [$inst getPlacementStatus] eq "FIRM"} {
    set kind cell
  } else {
    continue
  }
  put_box $out $kind [$inst getBBox] $dbu
}

# The supply pins are the M9 straps over the whole strip, so they are left out.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      put_box $out pin $box $dbu
    }
  }
}

close $out
