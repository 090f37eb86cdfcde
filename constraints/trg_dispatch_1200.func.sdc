# Dispatch partition, 1200 MHz grade, functional mode

# Read the grade's budgets
source [file join [file dirname [file normalize [info script]]] grade_1200.tcl]

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Propagate it once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they take twice the derate of the cells.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# Hold scan shift off, because this mode times the functional paths only.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port delays from the mean register arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Reset and control from the top
set control [get_ports {core_reset run sweep_start table_*}]
set_input_delay {*}$core -max $boundary $control
set_input_delay {*}$core -min 0 $control
set_output_delay {*}$core -max $boundary [get_ports idle]
set_output_delay {*}$core -min 0 [get_ports idle]

# Events from the event port register
set events [get_ports {ev_valid ev_data*}]
set_input_delay {*}$core -max $boundary $events
set_input_delay {*}$core -min 0 $events
set_output_delay {*}$core -max $boundary [get_ports {ev_taken ev_dropped}]
set_output_delay {*}$core -min 0 [get_ports {ev_taken ev_dropped}]

# Issue buses to the clusters
set issue [get_ports {issue_valid* issue_word*}]
set_output_delay {*}$core -max $boundary $issue
set_output_delay {*}$core -min 0 $issue
set_input_delay {*}$core -max $boundary [get_ports issue_credit*]
set_input_delay {*}$core -min 0 [get_ports issue_credit*]

# Scan ports, at the base grade's budget
set_input_delay {*}$core -max $scan_boundary [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_boundary [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
