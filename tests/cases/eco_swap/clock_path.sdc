create_clock -name clk -period 150 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 20 -clock clk [get_ports d]
set_output_delay 20 -clock clk [get_ports q]
