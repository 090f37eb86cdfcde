# Bradawl-TRG top, scan shift

# Shift clocks, one for each domain
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# Propagate them once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan shift on, because this mode times the chains.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port delays from the mean register arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core domain ports and chains 0 to 36
set inputs [get_ports {ev_valid ev_data* fire_credit scan_en scan_in[0:36]}]
set outputs [get_ports {ev_credit fire_valid fire_data* scan_out[0:36]}]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs

# Fabric domain ports and chain 37
set inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[37]}]
set outputs [get_ports {hrdata* hreadyout hresp scan_out[37]}]
set_input_delay {*}$fabric -max 2000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 2000 $outputs
set_output_delay {*}$fabric -min 0 $outputs
