create_clock -name clk -period 952 [get_ports clk]
set_input_delay 0 -clock clk [get_ports ev_valid]
set_output_delay 0 -clock clk [get_ports {ev_credit fire_valid}]
