set out_dir $::env(TRACKER_BUILD)
set top $::env(TRACKER_TOP)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
foreach lib [glob $out_dir/asap7sc7p5t_*_LVT_SS_*.lib] {
  read_liberty $lib
}
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $out_dir/$top.v
link_design $top

# MCLK
create_clock -name mclk -period 937 [get_ports clk]
set_clock_uncertainty 28 [get_clocks mclk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.9 [all_outputs]

# NEIGHBOURS
# Inputs come from flops in the top, the table output from its macro (clock to output 218 ps). Liberty time is in ps.
# Outputs go to logic in the top and are given half the cycle.
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 80 -clock mclk $data_inputs
if {[llength [get_ports -quiet lookup_desc*]]} {
  set_input_delay 218 -clock mclk [get_ports lookup_desc*]
}
if {[llength [get_ports -quiet table_rdesc*]]} {
  set_input_delay 218 -clock mclk [get_ports table_rdesc*]
}
if {[llength [get_ports -quiet queue_rdata*]]} {
  set_input_delay 218 -clock mclk [get_ports queue_rdata*]
}
set_output_delay 468 -clock mclk [all_outputs]

# REPORTS
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 3
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -format full -digits 3
report_checks -path_delay max -to [all_outputs] -format full -digits 3
report_tns
report_wns
