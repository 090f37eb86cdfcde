# Endpoints of a level or of the whole block, one line each

set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "endpoints: $top, $mode mode at the $corner corner"

# Read the kit's cells at this corner, the SRAMs' typical views and any partition views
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
foreach lib [expr { [info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {} }] {
  read_liberty $lib
}

# Link the netlists, or read a level's database as sign-off does, and read the parasitics, a
# partition's once for every copy
if { [info exists ::env(DEF)] } {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $top
}
foreach { instance spef } $::env(SPEFS) {
  if { $instance eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Read the constraints with the trees built, then a level's parasitics again, as sign-off does, since a
# load set after them is timed wrongly until they are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach { instance spef } $::env(SPEFS) {
  if { $instance eq "-" } {
    read_spef $spef
  }
}
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
if { [llength $srams] } {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

# Write every endpoint under the limit with its worst path's start, slack and depth
set limit [expr { [info exists ::env(SLACK_LIMIT_PS)] ? $::env(SLACK_LIMIT_PS) : 0 }]
set handle [open $::env(OUT) w]
foreach { check delay } { setup max hold min } {
  set count 0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max $limit] {
    set slack [get_property $end slack]
    if { $slack eq "INF" } {
      continue
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set points [llength [get_property $end points]]
    puts $handle [format "%s %.1f %s %s %d" $check $slack $start $finish $points]
    incr count
  }
  puts "endpoints: $count $check endpoints at or under $limit ps"
}
close $handle

# Write the worst setup paths in full
report_checks -path_delay max -group_path_count 20 -fields { cap slew fanout } -digits 1 > $::env(OUT).setup.rpt
report_checks -path_delay min -group_path_count 10 -fields { cap slew fanout } -digits 1 > $::env(OUT).hold.rpt
puts "endpoints: done"
