# Cluster partition, scan shift

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Propagate it once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they take twice the derate of the cells.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# Hold scan shift on, because this mode times the chains.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port delays from the mean register arrival
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]
set boundary 6000

# Every port against the shift clock
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max $boundary $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max $boundary [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
