# Partition timing view of one corner

# Each corner is written in a session of its own. With several corners loaded, every view got the slow
# corner's clock-to-output, which hides hold misses at the top.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]
puts "write_views: $::env(VIEW_CORNER) corner of $design from $::env(VIEW_ODB)"

# Read the constraints without their driving cells, which the model would count into every arc
set ::clock_tree_built $::env(VIEW_TREE)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)] } {
  puts "write_views: parasitics from $::env(VIEW_SPEF)"
  read_spef $::env(VIEW_SPEF)
} else {
  puts "write_views: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Keep the tree's own delay in the model and nothing ahead of the clock pin
if { $::env(VIEW_TREE) } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the model, and the abstract with the slow corner
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_LIB)
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "write_views: wrote $::env(VIEW_LIB)"
