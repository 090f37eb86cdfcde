# Port timing of the top, from its timing model or from the flat block

set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set started [clock seconds]
puts "port_timing: $side, $mode mode at the $corner corner"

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

if { $side eq "model" } {
  # Wrap the model in a module with the top's own port declarations
  read_liberty $::env(MODEL_LIB)
  set handle [open $::env(TOP_NETLIST)]
  set text [read $handle]
  close $handle
  if { ![regexp {module trg_top \(([^;]*)\);(.*?)\n\s*\n} $text -> names declarations] } {
    puts "FAIL  port_timing: no module trg_top header in $::env(TOP_NETLIST)"
    exit 1
  }
  set names [regsub -all {\s+} $names ""]
  set harness [file join $::env(REPORT_DIR) harness.v]
  set handle [open $harness w]
  puts $handle "module trg_top_model ([join [split $names ,] {, }]);"
  puts $handle [string trim $declarations]
  puts $handle "  trg_top u_model ([join [lmap name [split $names ,] { format {.%s(%s)} $name $name }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $harness
  link_design trg_top_model
} else {
  # Link every level's netlist under the top and read each level's parasitics
  foreach netlist $::env(NETLISTS) {
    puts "port_timing: reading $netlist"
    read_verilog $netlist
  }
  link_design trg_top
  foreach { instance spef } $::env(SPEFS) {
    puts "port_timing: parasitics of [expr { $instance eq "-" ? "trg_top" : $instance }] from $spef"
    if { $instance eq "-" } {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
  source [file join [file dirname [info script]] check_flat_timing_parasitics.tcl]
  set counts [count_unannotated]
  set cells [llength [get_cells -hierarchical *]]
  puts "port_timing: [dict get $counts missing] drivers without parasitics among $cells cells"
  if { [dict get $counts missing] + [dict get $counts partial] > 0.01 * $cells } {
    puts "FAIL  port_timing: the parasitics do not match the netlists"
    exit 1
  }
}

# Read the top's constraints of this mode with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Derate the SRAMs in the flat block as each partition's constraints do. The constraints' 5% derate also
# falls on the model's delay arcs, which were written without it; its check arcs already hold it.
if { $side eq "flat" } {
  set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

# Write the worst setup and hold path at every port: the arrival and required time at the port itself
set clocks {clk hclk}
set report [open $::env(REPORT) w]
puts $report "# port direction check arrival_ps required_ps slack_ps other_end"
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if { $name in $clocks } {
    continue
  }
  set direction [get_property $port direction]
  foreach { check delay } { setup max hold min } {
    if { $direction eq "input" } {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    set path [lindex $paths 0]
    if { $path eq "" || [get_property $path slack] eq "INF" } {
      puts $report "$name $direction $check - - - -"
      continue
    }
    # Take the arrival at the port's own point of the path; the slack holds along the whole path
    set slack [get_property $path slack]
    set points [get_property $path points]
    if { $direction eq "input" } {
      set arrival [get_property [lindex $points 0] arrival]
      set other [get_full_name [get_property $path endpoint]]
    } else {
      set arrival [get_property [lindex $points end] arrival]
      set other [get_full_name [get_property $path startpoint]]
    }
    set required [expr { $check eq "setup" ? $arrival + $slack : $arrival - $slack }]
    puts $report [format "%s %s %s %.1f %.1f %.1f %s" $name $direction $check $arrival $required $slack $other]
    incr timed
  }
}
close $report
puts "port_timing: $timed port checks timed in [expr { [clock seconds] - $started }] s, written to $::env(REPORT)"
