# Core reset assertion across the block

set mode func
set corner $::env(CORNER)
set top $::env(TOP)
set flat_label reset_assertion
puts "reset_assertion: rst_n to every register it resets, in one clk period at the $corner corner"
source [file join [file dirname [info script]] flat_load.tcl]

# Time the clear and set arcs, which the timer leaves out by default
set sta_preset_clear_arcs_enabled 1

# Launch the fall of rst_n at the ideal clk edge that first samples it, and capture it at the next edge at each
# register, with the clock's latency there. clk enters beside rst_n, so its tree crosses the die as the reset does.
set_input_delay 0 -clock clk [get_ports rst_n]

# Leave out the hclk synchronizer of the core reset, whose latency the interface specification gives in hclk periods
set_false_path -from [get_ports rst_n] -to [get_clocks hclk]

# Collect the worst path into each register that rst_n reaches
set worst [dict create]
set reached 0
set ends {}
foreach path [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 10000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $path slack]
  if { $slack eq "INF" } {
    continue
  }
  set end [get_full_name [get_property $path endpoint]]
  if { ![string match */D $end] } {
    continue
  }
  lappend ends $end
  incr reached
  set level [expr { [regexp {^(u_dispatch|u_cluster_[0-9]+)/} $end -> instance] ? $instance : "top" }]
  if { ![dict exists $worst $level] || $slack < [lindex [dict get $worst $level] 0] } {
    dict set worst $level [list $slack $end]
  }
}
puts "reset_assertion: rst_n reaches $reached registers"
report_checks -from [get_ports rst_n] -path_delay max -group_path_count 3 -fields { cap slew fanout } -digits 1 \
  > $::env(REPORT_DIR)/reset_assertion.rpt

# Report the worst path of every level
puts [format "%-14s %12s  %s" level "slack (ps)" "register"]
foreach level [lsort [dict keys $worst]] {
  lassign [dict get $worst $level] slack end
  puts [format "%-14s %12.1f  %s" $level $slack $end]
}

# Fail where a required register is not reached, or a path misses setup
set failed 0
foreach pattern $::env(REQUIRED) {
  if { [lsearch -glob $ends $pattern] < 0 } {
    puts "FAIL  reset_assertion: no path from rst_n through a clear or set arc reaches $pattern"
    set failed 1
  }
}
if { $reached == 0 } {
  puts "FAIL  reset_assertion: rst_n reaches no register"
  exit 1
}
set least [tcl::mathfunc::min {*}[lmap entry [dict values $worst] { lindex $entry 0 }]]
if { $least < 0 } {
  set failed 1
}
puts "[expr { $failed ? {FAIL} : {PASS} }]  reset_assertion $corner setup [format %.1f $least] ps, $reached registers"
exit $failed
