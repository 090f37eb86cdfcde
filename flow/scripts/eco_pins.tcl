# Fire pins on the north edge

source [file join [file dirname [file normalize [info script]]] eco_load.tcl]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M5]
set die [$eco_block getDieArea]
set north [$die yMax]

# Find the fire link's ports: valid, the data bits in order, then the credit
proc bit_order { a b } {
  regexp {\[([0-9]+)\]} $a -> first
  regexp {\[([0-9]+)\]} $b -> second
  return [expr { $first - $second }]
}
set names {}
foreach pattern { fire_valid fire_data* fire_credit } {
  set group {}
  foreach port [get_ports -quiet $pattern] {
    lappend group [get_full_name $port]
  }
  if { [llength $group] > 1 } {
    set group [lsort -command bit_order $group]
  }
  lappend names {*}$group
}
if { [llength $names] != 34 } {
  utl::error FLW 960 "eco_pins: found [llength $names] fire ports, not 34"
}

# Span the east strip on the north edge, which lies in the east half of the die
set from [expr { [$die xMax] - round(($::env(EAST_STRIP) - 0.5) * $eco_dbu) }]
set to [expr { [$die xMax] - round(0.5 * $eco_dbu) }]
if { $from < ([$die xMin] + [$die xMax]) / 2 } {
  utl::error FLW 961 "eco_pins: the east strip reaches into the west half"
}

# Keep 0.15 um clear of the M5 straps that reach the north edge
set clearance [expr { round(0.15 * $eco_dbu) }]
set straps {}
foreach net [$eco_block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box yMax] >= $north - $eco_dbu && [$box xMax] >= $from } {
        lappend straps [list [expr { [$box xMin] - $clearance }] [expr { [$box xMax] + $clearance }]]
      }
    }
  }
}
puts "eco_pins: [llength $straps] M5 straps reach the north edge of the east strip"

# Place the pins three M5 tracks apart from the west end of the strip
set half_width [expr { [$layer getWidth] / 2 }]
set next $from
set placed 0
foreach track [lsort -integer [[$eco_block findTrackGrid $layer] getGridX]] {
  if { $placed == [llength $names] } {
    break
  }
  if { $track - $half_width < $next } {
    continue
  }
  set blocked 0
  foreach strap $straps {
    if { $track + $half_width > [lindex $strap 0] && $track - $half_width < [lindex $strap 1] } {
      set blocked 1
      break
    }
  }
  if { $blocked } {
    continue
  }
  if { $track + $half_width > $to } {
    utl::error FLW 962 "eco_pins: [llength $names] pins do not fit in the east strip"
  }
  set name [lindex $names $placed]
  place_pin -pin_name $name -layer M5 -location [list [expr { double($track) / $eco_dbu }] [expr { double($north) / $eco_dbu }]] \
    -force_to_die_boundary
  incr placed
  set next [expr { $track + 3 * [$layer getPitch] }]
}

# Check each pin's edge and take the wires off its net
foreach name $names {
  set bterm [$eco_block findBTerm $name]
  set box [$bterm getBBox]
  if { [$box yMax] != $north || [$box xMin] < $from || [$box xMax] > $to } {
    utl::error FLW 963 "eco_pins: $name ended at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  eco_touch [list [$bterm getNet]]
}
puts "eco_pins: $placed fire pins on M5 from x [format %.3f [expr { double([[[$eco_block findBTerm [lindex $names 0]] getBBox] xMin]) / $eco_dbu }]]\
  to [format %.3f [expr { double([[[$eco_block findBTerm [lindex $names end]] getBBox] xMax]) / $eco_dbu }]] um on the north edge"
eco_save
