# Flat timing of the whole block

set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set started [clock seconds]
set flat_label flat_timing
puts "flat_timing: $mode mode at the $corner corner"
source [file join [file dirname [info script]] flat_load.tcl]

# Shorten the wires' early delay when asked, as a stand-in for a minimum-RC extraction that the kit lacks
if { [info exists ::env(NET_DELAY_EARLY)] && $::env(NET_DELAY_EARLY) != 1.0 } {
  set_timing_derate -net_delay -early $::env(NET_DELAY_EARLY)
  puts "note  wire delays derated by $::env(NET_DELAY_EARLY) for early (hold) paths"
}

# Time the block
report_checks -path_delay max -group_path_count 5 -fields { cap slew fanout } -digits 1 > $::env(REPORT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields { cap slew fanout } -digits 1 > $::env(REPORT_DIR)/hold.rpt
puts "flat_timing: timed in [expr { [clock seconds] - $started }] s"

# Sort each endpoint's worst path by the levels it leaves and enters
proc level { name } {
  if { [regexp {^(u_dispatch|u_cluster_[0-9]+)/} $name -> instance] } {
    return $instance
  }
  return top
}

set worst [dict create]
set crossings {}
foreach { check delay } { setup max hold min } {
  set count 0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if { $slack eq "INF" } {
      continue
    }
    set from [level [get_full_name [get_property $end startpoint]]]
    set to [level [get_full_name [get_property $end endpoint]]]
    set crossing "$from > $to"
    if { $crossing ni $crossings } {
      lappend crossings $crossing
    }
    if { ![dict exists $worst $check $crossing] || $slack < [dict get $worst $check $crossing] } {
      dict set worst $check $crossing $slack
    }
    incr count
  }
  puts "flat_timing: $count $check endpoints"
  if { $count == 0 } {
    puts "FAIL  flat_timing $mode $corner: no $check path found"
    exit 1
  }
}

# Report the worst slack of every crossing
puts [format "%-28s %12s %12s" "crossing (worst path)" "setup (ps)" "hold (ps)"]
foreach crossing [lsort $crossings] {
  set row {}
  foreach check { setup hold } {
    lappend row [expr { [dict exists $worst $check $crossing] ? [format %.1f [dict get $worst $check $crossing]] : "-" }]
  }
  puts [format "%-28s %12s %12s" $crossing {*}$row]
}

# Judge each check; a miss must stand in signoff/pending under its own key
set pending {}
if { [file exists signoff/pending] } {
  set handle [open signoff/pending]
  set pending [split [read $handle] \n]
  close $handle
}
set failed 0
set summary {}
foreach check { setup hold } {
  set slack [tcl::mathfunc::min {*}[dict values [dict get $worst $check]]]
  set key "flat_timing $check $mode $corner"
  set listed [llength [lsearch -all -regexp $pending "^[string map {" " "\\s+"} $key](\\s|$)"]]
  set note ""
  if { $slack < 0 && $listed } {
    set note ", listed in signoff/pending"
  } elseif { $slack < 0 } {
    set failed 1
  }
  lappend summary "$check [format %.1f $slack] ps$note"
}
puts "[expr { $failed ? {FAIL} : {PASS} }]  flat_timing $mode $corner [join $summary {, }]"
exit $failed
