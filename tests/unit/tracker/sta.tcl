set out_dir $::env(TRACKER_SYNTH_DIR)
set top $::env(TRACKER_SYNTH_TOP)

# LIBRARIES
foreach lib [glob $out_dir/asap7sc7p5t_*_LVT_SS_*.lib] {
  read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $out_dir/$top.v
link_design $top

# MCLK
# Liberty time is in ps.
create_clock -name mclk -period 937 [get_ports clk]
set_clock_uncertainty 28 [get_clocks mclk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# NEIGHBOURS
# Inputs come from flops in the top, macro outputs after their 218 ps clock to output.
# Outputs are left to the top and only their arrival is reported.
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_input_delay 80 -clock mclk $data_inputs
foreach port {lookup_desc* table_rdesc* queue_rdata*} {
  if {[llength [get_ports -quiet $port]]} {
    set_input_delay 218 -clock mclk [get_ports $port]
  }
}
set_load 3.9 [all_outputs]
set_output_delay 0 -clock mclk [all_outputs]

# REPORTS
puts "REGISTER TO REGISTER"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout} -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -group_path_count 5 -digits 1
puts "INPUT TO REGISTER"
report_checks -path_delay max -from $data_inputs -to [all_registers -data_pins] -fields {fanout} -digits 1
if {$top eq "mdp_tracker"} {
  puts "COMPARE CYCLE"
  set state [get_cells {entry_* read_pending* write_pending* g_entry* alloc_slot* next_slot*}]
  report_checks -path_delay max -from [get_cells compare_address*] -to $state -fields {fanout} -digits 1
}
puts "OUTPUT ARRIVAL"
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 200 -digits 1
