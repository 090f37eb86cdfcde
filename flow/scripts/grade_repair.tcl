# Repair of a routed level against its extracted wires

source [file join [file dirname [file normalize [info script]]] eco_load.tcl]

# Note every cell as it stands, to find what the repairs add and resize
set before [dict create]
foreach inst [$eco_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take the fill out, so that new cells find room
remove_fillers

# Time the routed wires as the final stage extracts them. Read the constraints again once the wires are
# extracted, because port delays count from the register nearest the mean clock arrival, and the one
# found on the database's own estimates put the fast corner's port paths 5.6 ps off sign-off's.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_sdc $::env(ECO_SDC)
eco_report_slack "routed"

# Freeze the clock network, so that only data cells change
lassign [eco_clock_network] clock_nets clock_cells
set frozen {}
foreach object [concat $clock_nets $clock_cells] {
  if { ![$object isDoNotTouch] } {
    $object setDoNotTouch 1
    lappend frozen $object
  }
}
puts "grade_repair: [llength $clock_cells] clock cells and [llength $clock_nets] clock nets held"

# Repair the ends that miss setup, then those that miss hold, by the margins, without cell moves or changes
# of the tree. Sign-off extracts again and times each level alone, so the margins cover the difference.
# Hold repair pads only the ends that miss, and no more than the margin, because many port paths have
# little setup slack at the slow corner to give.
repair_timing -setup -setup_margin $::env(GRADE_SETUP_MARGIN) -skip_last_gasp -skip_cell_moves -skip_placing_again \
  -skip_buffer_removal
repair_timing -hold -hold_margin $::env(GRADE_HOLD_MARGIN) -hold_missed_only -skip_last_gasp -skip_cell_moves \
  -skip_placing_again

# Resize the buffers on the worst hold path of each end that is still under the hold margin. On a scan or
# port path with a narrow window one more buffer costs more setup at the slow corner than the path has, but
# another buffer or hold cell in the same place can gain the last few ps. Each buffer drives one pin, so a
# size is judged at its end alone: the most hold gained while setup keeps its margin.
set candidates {}
foreach family { BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f HB1xp67 HB2xp67 HB3xp67 } {
  foreach vt { R L SL } {
    set master [[ord::get_db] findMaster ${family}_ASAP7_75t_$vt]
    if { $master ne "NULL" } {
      lappend candidates $master
    }
  }
}
proc grade_slacks { pin } {
  list [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack] \
    [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
}
set resized_for_hold 0
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(GRADE_HOLD_MARGIN)] {
  set endpoint [get_property $end endpoint]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [$eco_block findInst [get_full_name [get_property $pin instance]]]
    if { $inst eq "NULL" || [$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    if { [llength [[[$inst findITerm Y] getNet] getITerms]] != 2 } {
      continue
    }
    lassign [grade_slacks $endpoint] setup hold
    if { $hold >= $::env(GRADE_HOLD_MARGIN) } {
      break
    }
    set best [$inst getMaster]
    set best_hold $hold
    foreach master $candidates {
      $inst swapMaster $master
      lassign [grade_slacks $endpoint] trial_setup trial_hold
      if { $trial_setup >= $::env(GRADE_SETUP_MARGIN) && $trial_hold > $best_hold } {
        set best $master
        set best_hold $trial_hold
      }
    }
    $inst swapMaster $best
    if { $best_hold > $hold } {
      puts [format "grade_repair: %s to %s for hold at %s, %.1f to %.1f ps" [$inst getName] [$best getName] \
        [get_full_name $endpoint] $hold $best_hold]
      incr resized_for_hold
    }
  }
}
puts "grade_repair: $resized_for_hold buffers resized for hold"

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
puts "grade_repair: $added cells added, $resized resized, $moved moved"
eco_report_slack "after repair, before routing"
foreach object $frozen {
  $object setDoNotTouch 0
}
eco_save
