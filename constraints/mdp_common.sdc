# CLOCK QUALITY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros come with a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS BY INTERFACE
set dfi_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid}]
set dfi_outputs [get_ports {dfi_wrdata[*] dfi_wrdata_en}]
set host_inputs [get_ports {host_wreq_valid host_wreq_addr[*] host_wreq_id[*] host_wreq_last
  host_wreq_data[*] host_wreq_strb[*] host_wreq_tag[*] host_wreq_key[*] host_wreq_dir[*]
  host_wrsp_ready host_rreq_valid host_rreq_addr[*] host_rreq_id[*] host_rrsp_ready}]
set host_outputs [get_ports {host_wreq_ready host_wrsp_valid host_wrsp_id[*] host_wrsp_err
  host_rreq_ready host_rrsp_valid host_rrsp_id[*] host_rrsp_addr[*] host_rrsp_last host_rrsp_data[*]
  host_rrsp_tag[*] host_rrsp_key[*] host_rrsp_dir[*] host_rrsp_status[*]}]
set client_inputs [get_ports {clt_tag_valid clt_tag_addr[*] clt_tag_value[*]
  clt_key_valid clt_key_addr[*] clt_key_value[*] clt_dir_valid clt_dir_addr[*] clt_dir_value[*]}]
set client_outputs [get_ports {clt_tag_ready clt_tag_done clt_key_ready clt_key_done clt_dir_ready clt_dir_done}]
set scheduler_inputs [get_ports {sch_req_ready sch_cmd_valid sch_cmd_write sch_cmd_tag[*]}]
set scheduler_outputs [get_ports {sch_req_valid sch_req_write sch_req_addr[*] sch_req_tag[*]}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err reg_irq}]
set mclk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set mclk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set cfg_scan_inputs [get_ports {scan_in[15]}]
set cfg_scan_outputs [get_ports {scan_out[15]}]

# CLOCK DOMAIN CROSSINGS
# The register bridge passes its request and acknowledge through two-flop synchronizers and holds
# address, data and read data stable meanwhile. Each direction is bounded to one mclk period, so
# held bits settle well before their synchronized qualifier, and carries no hold check.
# Request, address and write data into mclk.
set_max_delay 937 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks mclk]
# No hold check from cfg_clk to the asynchronous mclk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks mclk]
# Acknowledge, read data and interrupt into cfg_clk.
set_max_delay 937 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks cfg_clk]
# No hold check from mclk to the asynchronous cfg_clk.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks cfg_clk]

# ASYNCHRONOUS RESETS
# Each reset enters its domain through a two-flop synchronizer, and under test_mode reaches the
# reset logic directly. Both pins are bounded to one mclk period and have no hold check.
# mrst_n and cfg_rst_n, bounded from the pin.
set_max_delay 937 -ignore_clock_latency -from [get_ports {mrst_n cfg_rst_n}]
# No hold check on the asynchronous resets.
set_false_path -hold -from [get_ports {mrst_n cfg_rst_n}]

source /opt/signoff/sdc.tcl
