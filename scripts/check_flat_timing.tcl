# Flat timing of the whole block

set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
set started [clock seconds]
puts "flat_timing: $mode mode at the $corner corner"

# Read the kit's cells at this corner, then the SRAMs' typical views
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

# Link every level's netlist under the top
foreach netlist $::env(NETLISTS) {
  puts "flat_timing: reading $netlist"
  read_verilog $netlist
}
link_design $top

# Read each level's parasitics, a partition's once for every copy
foreach { instance spef } $::env(SPEFS) {
  puts "flat_timing: parasitics of [expr { $instance eq "-" ? $top : $instance }] from $spef"
  if { $instance eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Fail when the parasitics miss many loaded drivers, which means they belong to another netlist
if { [llength $::env(SPEFS)] } {
  source [file join [file dirname [info script]] check_flat_timing_parasitics.tcl]
  set counts [count_unannotated]
  set cells [llength [get_cells -hierarchical *]]
  puts "flat_timing: [dict get $counts missing] drivers without parasitics and [dict get $counts partial] in part,\
    among $cells cells, besides [dict get $counts dangling] outputs that drive nothing"
  if { [dict get $counts missing] + [dict get $counts partial] > 0.01 * $cells } {
    puts "FAIL  flat_timing $mode $corner: the parasitics do not match the netlists"
    exit 1
  }
}
if { $::env(ESTIMATED) } {
  puts "note  parasitics are estimated from placement (set_wire_rc), not extracted"
}

# Read the top's constraints of this mode, with propagated clocks once every level has its tree
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
if { !$::clock_tree_built } {
  puts "note  clocks are ideal, because no clock tree is built yet"
}

# Derate the SRAMs by 10% as each partition's own constraints do, because the top's file names no SRAM
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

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
