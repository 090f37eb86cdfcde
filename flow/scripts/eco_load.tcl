# ECO session

# Read the flow's libraries, the stage's database and the revision's constraints with the tree built
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_touched {}

proc eco_is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc eco_signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
      lappend nets $net
    }
  }
  return $nets
}

# Take the wires off nets whose pins moved or changed, and note them for the route stage
proc eco_touch { nets } {
  global eco_touched
  foreach net $nets {
    set name [$net getName]
    if { $name in $eco_touched } {
      continue
    }
    lappend eco_touched $name
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# Find the clock network from the clock ports: its nets, its buffers, inverters and gates, and its sinks
proc eco_clock_network { } {
  global eco_block
  set nets {}
  set cells {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$eco_block findBTerm [get_full_name $source]]
      if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
        lappend queue [$bterm getNet]
      }
    }
  }
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net in $nets } {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || ![regexp {^(BUF|INV|ICG|CKINV)} [$master getName]] } {
        continue
      }
      if { $inst ni $cells } {
        lappend cells $inst
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $nets $cells]
}

# Hold every placed cell but the given ones where it stands while the rows are legalized
proc eco_legalize { movable } {
  global eco_block
  set held {}
  foreach inst [$eco_block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $movable } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc eco_report_slack { label } {
  set figures {}
  foreach { check delay } { setup max hold min } {
    lappend figures "$check WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]] ps\
      TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]] ps"
  }
  puts "eco: $label [join $figures {, }]"
}

# Save the stage's database and the nets that it touched
proc eco_save { } {
  global eco_touched
  write_db $::env(ECO_OUT)
  set handle [open $::env(ECO_NETS) w]
  foreach name [lsort $eco_touched] {
    puts $handle $name
  }
  close $handle
  puts "eco: [llength $eco_touched] nets touched, written to $::env(ECO_NETS)"
}
