# Clock insertion delay and skew

set corner $::env(CORNER)
set clock_name $::env(CLOCK)
set latency_limit $::env(LATENCY_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "clock_tree: $clock_name at the $corner corner"

proc fail { text } {
  global corner
  puts "FAIL  clock_tree $corner: $text"
  exit 1
}

# Read the kit's cells at this corner, the SRAMs and any partition views
foreach flavour { LVT RVT SLVT } {
  foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                  OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach sram { fakeram_256x128 fakeram_256x64 fakeram7_64x28 } {
  read_liberty $platform/lib/NLDM/$sram.lib
}
foreach lib [expr { [info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : "" }] {
  read_liberty $lib
}

# Read one level's database, or link every level's netlist under the top
if { [info exists ::env(ODB)] && $::env(ODB) ne "" } {
  if { ![file exists $::env(ODB)] } {
    fail "no database $::env(ODB); the clock tree is not built yet"
  }
  read_db $::env(ODB)
} else {
  foreach netlist $::env(NETLISTS) {
    if { ![file exists $netlist] } {
      fail "no netlist $netlist"
    }
    read_verilog $netlist
  }
  link_design $::env(TOP)
}

# Read the parasitics, or estimate them from a database's placement
set spefs [expr { [info exists ::env(SPEFS)] ? $::env(SPEFS) : "" }]
foreach { instance spef } $spefs {
  if { $instance eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Fail when the parasitics miss many loaded drivers, which means they belong to another netlist
if { [llength $spefs] } {
  source [file join [file dirname [info script]] check_flat_timing_parasitics.tcl]
  set counts [count_unannotated]
  set cells [llength [get_cells -hierarchical *]]
  puts "clock_tree: [dict get $counts missing] drivers without parasitics and [dict get $counts partial] in part,\
    among $cells cells, besides [dict get $counts dangling] outputs that drive nothing"
  if { [dict get $counts missing] + [dict get $counts partial] > 0.01 * $cells } {
    fail "the parasitics do not match the netlists"
  }
}

if { [llength $spefs] == 0 && [info exists ::env(ODB)] && $::env(ODB) ne "" } {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "note  parasitics are estimated from placement (set_wire_rc)"
} elseif { [llength $spefs] == 0 } {
  puts "note  no parasitics: cell delays only"
}

# Fail where one net still drives hundreds of register clock pins, since the tree is then not built
set sinks_on_net [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr sinks_on_net [get_full_name [get_nets -of_objects $pin]]
}
if { [dict size $sinks_on_net] == 0 } {
  fail "no register clock pin found"
}
set fanout [tcl::mathfunc::max {*}[dict values $sinks_on_net]]
puts "clock_tree: register clock pins on [dict size $sinks_on_net] nets, at most $fanout on one net"
if { $fanout > 200 } {
  fail "no clock tree: $fanout register clock pins on one net"
}

# Read the constraints as after the tree, with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet $clock_name]
if { [llength $clock] == 0 } {
  fail "the constraints define no clock $clock_name"
}

# Collect the clock pins of every flop and SRAM; clock gates pass the clock on and are no sinks
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  if { ![string match ICG* [get_property [$pin instance] ref_name]] } {
    lappend sinks $pin
  }
}
if { [llength $sinks] == 0 } {
  fail "$clock_name reaches no flop or SRAM"
}
puts "clock_tree: [llength $sinks] flop and SRAM clock pins on $clock_name"

# Measure the late arrival of the rising edge at every sink
set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    fail "no clock arrives at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
puts "clock_tree: earliest [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 1]"
puts "clock_tree: latest [format %.1f [lindex $latest 0]] ps at [lindex $latest 1]"

# Report the spread inside each level
set levels [dict create]
foreach sink $arrivals {
  lassign $sink arrival name
  set level [expr { [regexp {^(u_dispatch|u_cluster_[0-9]+)/} $name -> instance] ? $instance : $::env(TOP) }]
  dict lappend levels $level $arrival
}
puts [format "%-14s %7s %9s %9s %9s" level sinks "min (ps)" "max (ps)" "skew (ps)"]
dict for { level values } $levels {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-14s %7d %9.1f %9.1f %9.1f" $level [llength $values] $low $high [expr { $high - $low }]]
}

# Report where each partition's own tree starts, at the loads of its clk pin inside it
foreach level [dict keys $levels] {
  if { $level eq $::env(TOP) } {
    continue
  }
  set entry {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $level/clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if { [get_property $pin direction] eq "input" && [string is double -strict $arrival] } {
      lappend entry $arrival
    }
  }
  if { [llength $entry] } {
    puts [format "entry %-14s clk pin loads at %.1f ps to %.1f ps" $level \
      [tcl::mathfunc::min {*}$entry] [tcl::mathfunc::max {*}$entry]]
  }
}

# Write the expanded clock paths of the latest and the earliest sink. A hold check is reported, because its
# capture path carries the late arrival that is measured here.
if { [info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne "" } {
  set report $::env(REPORT_DIR)/$corner.paths.rpt
  file delete $report
  foreach sink [list $latest $earliest] {
    set instance [get_cells -of_objects [get_pins [lindex $sink 1]]]
    report_checks -to $instance -path_delay min -format full_clock_expanded -fields { cap slew fanout } -digits 1 >> $report
  }
  puts "clock_tree: clock paths of the latest and the earliest sink in $report"
}

set failed [expr { [lindex $latest 0] > $latency_limit || $skew > $skew_limit }]
puts [format "%s  clock_tree %s insertion %.1f ps (limit %s), skew %.1f ps (limit %s), %d sinks" \
  [expr { $failed ? "FAIL" : "PASS" }] $corner [lindex $latest 0] $latency_limit $skew $skew_limit [llength $arrivals]]
exit $failed
