# Fire port cells next to their pins

source [file join [file dirname [file normalize [info script]]] eco_load.tcl]
remove_fillers

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The cell that feeds a register's D pin alone, such as the enable multiplexer of fire_data
proc data_cell { register } {
  set pin [$register findITerm D]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    return {}
  }
  set net [$pin getNet]
  set cells {}
  foreach iterm [$net getITerms] {
    if { $iterm ne $pin && [$iterm isInputSignal] } {
      return {}
    }
    if { [$iterm isOutputSignal] } {
      lappend cells [$iterm getInst]
    }
  }
  if { [llength $cells] != 1 || [[[lindex $cells 0] getMaster] isSequential] || [[[lindex $cells 0] getMaster] isBlock] } {
    return {}
  }
  return $cells
}

# Walk from a port to its register through the cells between them: the port buffer, an inverter on an
# output, and on an input the reset gate and hold buffers. Each net on the way has one cell on the
# register's side. An output register brings the cell that feeds its D pin alone.
proc port_chain { bterm } {
  set net [$bterm getNet]
  set chain {}
  while { [llength $chain] < 16 } {
    set next {}
    foreach iterm [$net getITerms] {
      if { [$bterm getIoType] eq "OUTPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
        lappend next [$iterm getInst]
      }
    }
    if { [llength $next] != 1 } {
      utl::error FLW 970 "eco_place: [$bterm getName] meets [llength $next] cells on net [$net getName]"
    }
    set inst [lindex $next 0]
    lappend chain $inst
    if { [[$inst getMaster] isSequential] && [$bterm getIoType] eq "OUTPUT" } {
      return [concat $chain [data_cell $inst]]
    } elseif { [[$inst getMaster] isSequential] } {
      return $chain
    }
    if { [$bterm getIoType] eq "OUTPUT" } {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend inputs [$iterm getNet]
        }
      }
      if { [llength $inputs] != 1 } {
        utl::error FLW 971 "eco_place: [$bterm getName] reaches [$inst getName] with [llength $inputs] inputs"
      }
      set net [lindex $inputs 0]
    } else {
      set net [output_of $inst]
    }
  }
  utl::error FLW 972 "eco_place: no register within 16 cells of [$bterm getName]"
}

# Stack each chain under its pin, the port cell in the top row and the others in the rows below
set rows [$eco_block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set top_row 0
foreach row $rows {
  set top_row [expr { max($top_row, [lindex [$row getOrigin] 1]) }]
}
set moved {}
set origins [dict create]
set targets [dict create]
foreach port [get_ports fire_*] {
  set bterm [$eco_block findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y $top_row
  set full_chain [port_chain $bterm]

  # Leave the register, and an output register's data cell, on the register's clock leaf where the base put it.
  # The clock tree is frozen, and registers moved 60 um north of their leaf buffer broke the clock slew limit.
  set chain {}
  set group NULL
  foreach inst $full_chain {
    if { [[$inst getMaster] isSequential] } {
      set group [$inst getGroup]
      break
    }
    lappend chain $inst
  }

  # Let the chain's other cells into the register's region, which holds out cells outside its group
  foreach inst $chain {
    if { $group ne "NULL" && [$inst getGroup] eq "NULL" } {
      $group addInst $inst
    }
  }
  foreach inst $chain {
    dict set origins [$inst getName] [$inst getLocation]
    dict set targets [$inst getName] [list [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y]
    $inst setLocation {*}[dict get $targets [$inst getName]]
    $inst setPlacementStatus PLACED
    lappend moved $inst
    set y [expr { $y - $row_height }]
  }
}

# Legalize the moved cells alone, within the fire port's region
eco_legalize $moved
set registers 0
set distance 0
foreach inst $moved {
  if { [[$inst getMaster] isSequential] } {
    incr registers
  }
  lassign [dict get $origins [$inst getName]] old_x old_y
  lassign [$inst getLocation] x y
  set distance [expr { $distance + abs($x - $old_x) + abs($y - $old_y) }]
  eco_touch [eco_signal_nets $inst]

  # Fail on a cell that the legalizer put far from its pin, as it does with a cell kept out of a region
  lassign [dict get $targets [$inst getName]] target_x target_y
  if { abs($x - $target_x) + abs($y - $target_y) > 10 * $eco_dbu } {
    utl::error FLW 973 "eco_place: [$inst getName] ended [format %.1f [expr { double(abs($x - $target_x) + abs($y - $target_y)) / $eco_dbu }]] um from its place under the pin"
  }
}
puts "eco_place: [llength $moved] cells moved, $registers of them registers, [format %.0f [expr { double($distance) / $eco_dbu }]] um in all"
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts "  moved [$inst getName] [[$inst getMaster] getName] to [format %.3f [expr { double($x) / $eco_dbu }]] [format %.3f [expr { double($y) / $eco_dbu }]]"
}
eco_save
