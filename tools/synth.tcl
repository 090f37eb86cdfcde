# Synthesis of one level

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default eq "" } { error "synth.tcl: $name is not set" }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# Read the slow corner, standard cells before macros
set_thread_count [setting SYNTH_THREADS 8]
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]

# Keep every register the RTL writes, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -per_port -z_outputs

# Read the RTL; the partitions stay black boxes at the top
set options [list -top $top -include [setting SYNTH_INCLUDE rtl]]
foreach module [setting SYNTH_BLACKBOXES none] {
  if { $module ne "none" } { lappend options -blackbox $module }
}
read_rtl {*}$options {*}[setting SYNTH_FILES]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT high] -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/synth.v
