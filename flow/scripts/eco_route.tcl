# Incremental route and fill

source [file join [file dirname [file normalize [info script]]] eco_load.tcl]

# Read the nets that the repair touched
set listed {}
foreach file $::env(ECO_TOUCHED) {
  set handle [open $file]
  foreach name [split [read $handle] \n] {
    if { $name ne "" && $name ni $listed } {
      lappend listed $name
    }
  }
  close $handle
}

# Route them again in a session of edits, with any old wires taken off
global_route -start_incremental
set nets {}
foreach name $listed {
  set net [$eco_block findNet $name]
  if { $net ne "NULL" } {
    lappend nets $net
  }
}
eco_touch $nets
global_route -end_incremental
puts "eco_route: [llength $nets] touched nets of [llength $listed] listed"
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fail on a touched net with pins that has no wire, and on faults in the wiring
set unrouted {}
foreach net $nets {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] } {
  utl::error FLW 980 "eco_route: [llength $unrouted] touched nets have no wire: [lrange $unrouted 0 9]"
}
set faults [check_wiring]
if { $faults } {
  utl::error FLW 981 "eco_route: check_wiring finds $faults faults"
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Keep the constraints as timed here for the final stage
write_sdc $::env(ECO_ROUTE_SDC)
eco_save
