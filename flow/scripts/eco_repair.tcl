# Data path repair against the revision's budgets

source [file join [file dirname [file normalize [info script]]] eco_load.tcl]

# Note every cell as it stands, to find what the repairs add, resize or move
set before [dict create]
foreach inst [$eco_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Route the nets that the moves touched, in a session of edits, and time the extracted wires. The
# routed base met its margins on extraction, so only what the moves broke is repaired.
global_route -start_incremental
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
eco_report_slack "before repair"

# Freeze the clock network, so that only data cells change
lassign [eco_clock_network] clock_nets clock_cells
set frozen {}
foreach object [concat $clock_nets $clock_cells] {
  if { ![$object isDoNotTouch] } {
    $object setDoNotTouch 1
    lappend frozen $object
  }
}
puts "eco_repair: [llength $clock_cells] clock cells and [llength $clock_nets] clock nets held"

# Repair slew and load, then the ends that miss setup or hold, without cell moves or changes of the tree
repair_design
repair_timing -setup -setup_margin 0 -few_cells -skip_last_gasp -skip_cell_moves -skip_placing_again -skip_buffer_removal
repair_timing -hold -hold_margin 0 -hold_missed_only -skip_last_gasp -skip_cell_moves -skip_placing_again

# Legalize the new and resized cells alone
set changed {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
eco_legalize $changed

# Take the wires off every net of a cell that the repairs added, resized or moved
set added 0
set resized 0
set moved 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } else {
    lassign [dict get $before $name] master location orient
    if { $master ne [[$inst getMaster] getName] } {
      incr resized
    } elseif { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
      incr moved
    } else {
      continue
    }
  }
  eco_touch [eco_signal_nets $inst]
}
set removed 0
dict for { name state } $before {
  if { [$eco_block findInst $name] eq "NULL" } {
    incr removed
  }
}
puts "eco_repair: $added cells added, $resized resized, $moved moved, $removed removed"
eco_report_slack "after repair, before routing"
foreach object $frozen {
  $object setDoNotTouch 0
}
eco_save
