# CLOCKS
create_clock -name mclk -period 10000 [get_ports mclk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# TEST CONTROLS
# Every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed during scan.
set_case_analysis 1 [get_ports test_mode]

source constraints/mdp_common.sdc

# PORT BUDGETS
# Every port has 3 ns outside the block at the 100 MHz shift clock.
set mclk_outside [at_mean_arrival mclk]
set cfg_outside [at_mean_arrival cfg_clk]
set mclk_inputs [concat $dfi_inputs $host_inputs $client_inputs $scheduler_inputs $mclk_scan_inputs]
set mclk_outputs [concat $dfi_outputs $host_outputs $client_outputs $scheduler_outputs $mclk_scan_outputs]
set cfg_inputs [concat $register_inputs $cfg_scan_inputs]
set cfg_outputs [concat $register_outputs $cfg_scan_outputs]

set_input_delay {*}$mclk_outside -max 3000 $mclk_inputs
set_input_delay {*}$mclk_outside -min 0 $mclk_inputs
set_output_delay {*}$mclk_outside -max 3000 $mclk_outputs
set_output_delay {*}$mclk_outside -min 0 $mclk_outputs

set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# RESETS
# The resets are asynchronous. The zero delay only gives their pins a clock, so that the
# bound on them in the common constraints is timed.
set_input_delay {*}$mclk_outside 0 [get_ports mrst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
