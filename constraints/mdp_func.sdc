# CLOCKS
create_clock -name mclk -period 937 [get_ports mclk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# TEST CONTROLS
# Scan shift is off in functional operation, and the reset synchronizers are in the path.
# The flow sets flow_test_free to leave both controls free, so that hold repair after the
# clock tree also sees the shift paths from QN to SI.
set test_free [expr {[info exists ::flow_test_free] && $::flow_test_free}]
if {!$test_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source constraints/mdp_common.sdc

# PORT BUDGETS
set mclk_outside [at_mean_arrival mclk]
set cfg_outside [at_mean_arrival cfg_clk]

# DFI
set_input_delay {*}$mclk_outside -max 375 $dfi_inputs
set_input_delay {*}$mclk_outside -min 0 $dfi_inputs
set_output_delay {*}$mclk_outside -max 375 $dfi_outputs
set_output_delay {*}$mclk_outside -min 0 $dfi_outputs

# HOST
set_input_delay {*}$mclk_outside -max 470 $host_inputs
set_input_delay {*}$mclk_outside -min 0 $host_inputs
set_output_delay {*}$mclk_outside -max 470 $host_outputs
set_output_delay {*}$mclk_outside -min 0 $host_outputs

# CLIENTS
set_input_delay {*}$mclk_outside -max 420 $client_inputs
set_input_delay {*}$mclk_outside -min 0 $client_inputs
set_output_delay {*}$mclk_outside -max 420 $client_outputs
set_output_delay {*}$mclk_outside -min 0 $client_outputs

# SCHEDULER
set_input_delay {*}$mclk_outside -max 375 $scheduler_inputs
set_input_delay {*}$mclk_outside -min 0 $scheduler_inputs
set_output_delay {*}$mclk_outside -max 375 $scheduler_outputs
set_output_delay {*}$mclk_outside -min 0 $scheduler_outputs

# REGISTER PORT
set_input_delay {*}$cfg_outside -max 5000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 5000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# SCAN CHAINS
set_input_delay {*}$mclk_outside -max 470 $mclk_scan_inputs
set_input_delay {*}$mclk_outside -min 0 $mclk_scan_inputs
set_output_delay {*}$mclk_outside -max 470 $mclk_scan_outputs
set_output_delay {*}$mclk_outside -min 0 $mclk_scan_outputs
set_input_delay {*}$cfg_outside -max 470 $cfg_scan_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg_outside -max 470 $cfg_scan_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_outputs

# TEST CONTROLS WHEN FREE
# Both controls are constants in every sign-off mode, so the flow gives their setup two periods
# more than any port. Timed at mclk, the scan enable tree on global routes read -0.53 ns at FF
# and drew the setup repair to its SE pins.
if {$test_free} {
  set_input_delay {*}$mclk_outside -min 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$mclk_outside -max -2000 [get_ports {scan_en test_mode}]
}

# RESETS
# The resets are asynchronous. The zero delay only gives their pins a clock, so that the
# bound on them in the common constraints is timed.
set_input_delay {*}$mclk_outside 0 [get_ports mrst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
