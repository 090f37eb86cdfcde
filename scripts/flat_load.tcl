# Flat block for a timing session

set platform $::env(FLOW_HOME)/platforms/asap7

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
  puts "$::flat_label: reading $netlist"
  read_verilog $netlist
}
link_design $top

# Read each level's parasitics, a partition's once for every copy
foreach { instance spef } $::env(SPEFS) {
  puts "$::flat_label: parasitics of [expr { $instance eq "-" ? $top : $instance }] from $spef"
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
  puts "$::flat_label: [dict get $counts missing] drivers without parasitics and [dict get $counts partial] in part,\
    among $cells cells, besides [dict get $counts dangling] outputs that drive nothing"
  if { [dict get $counts missing] + [dict get $counts partial] > 0.01 * $cells } {
    puts "FAIL  $::flat_label $mode $corner: the parasitics do not match the netlists"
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

