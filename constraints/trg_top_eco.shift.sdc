# Bradawl-TRG top, late-change revision, scan shift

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

# Synchronizer first stages and held words
set core_release [get_pins {*u_core_reset*stage1*/RESETN *u_core_reset*stage2*/RESETN}]
set fabric_release [get_pins {*u_fabric_reset*u_sync*stage1*/D}]
set request_first [get_pins {*u_request_sync*stage1*/D}]
set core_first [get_pins {*u_acknowledge_sync*stage1*/D *u_core_reset_sync*stage1*/D}]
set command_words [get_pins {*u_ahb_slave*command_*/CLK}]
set response [get_pins {*u_control*response_*/CLK}]

# Raw rst_n clears the core reset's synchronizer and is released asynchronously to clk, so bound it into the
# clear pins and drop their removal check.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n] -to $core_release
set_false_path -hold -from [get_ports rst_n] -to $core_release

# Raw hresetn is asynchronous to hclk, so bound it into its synchronizer and drop its hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports hresetn] -to $fabric_release
set_false_path -hold -from [get_ports hresetn] -to $fabric_release

# The request crosses from hclk into a clk synchronizer, so bound it to one core period and drop its hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks hclk] -to $request_first
set_false_path -hold -from [get_clocks hclk] -to $request_first

# The command words are held from the request's rise and loaded two clk edges after the first synchronizer stage catches the request, so one core period of delay leaves them settled. Their hold check is dropped because the clocks are asynchronous.
set_max_delay 952 -ignore_clock_latency -from $command_words -to [get_clocks clk]
set_false_path -hold -from $command_words -to [get_clocks clk]

# The acknowledge and the core reset cross from clk into hclk synchronizers, so bound them to one core period and drop their hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to $core_first
set_false_path -hold -from [get_clocks clk] -to $core_first

# The response is held from no later than the acknowledge's rise and loaded two hclk edges after the first synchronizer stage catches the acknowledge, so one core period of delay leaves it settled. Its hold check is dropped because the clocks are asynchronous.
set_max_delay 952 -ignore_clock_latency -from $response -to [get_clocks hclk]
set_false_path -hold -from $response -to [get_clocks hclk]
