source flow/setup.tcl
source flow/slack.tcl
source scripts/kit_update.tcl
read_db $build_dir/7_3_kit_route.odb
kit_update_layer_rc
set ::clock_tree_built 1
read_constraints constraints/mdp_func.sdc

# EXTRACTION WITH THE KIT'S RULES
# Extraction drops the router's patches, so this session saves no database.
set spef $build_dir/7_3_kit_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $build_dir/kit/rcx_patterns.rules
write_spef $spef
foreach scene {slow fast} { read_spef -corner $scene $spef }
read_constraints_again constraints/mdp_func.sdc [list foreach scene {slow fast} "read_spef -corner \$scene $spef"]

# TIMING AND ELECTRICAL CHECKS
set report $build_dir/reports/7_4_kit_final_slack.txt
write_slack_report $report
set channel [open $report a]
foreach scene {slow fast} {
  foreach delay {max min} {
    set count [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts $channel "$scene $delay failing endpoints $count"
  }
}
puts $channel "slew violations [sta::max_slew_violation_count]"
puts $channel "capacitance violations [sta::max_capacitance_violation_count]"
close $channel
puts [exec cat $report]
report_checks -path_delay max -scenes slow -format full_clock_expanded > $build_dir/reports/7_4_setup_path.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded > $build_dir/reports/7_4_hold_path.txt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/7_4_electrical.txt
