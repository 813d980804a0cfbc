source flow/setup.tcl
source flow/slack.tcl
source scripts/kit_update.tcl
set eco_dir $build_dir/eco
file mkdir $eco_dir
read_db [expr {[info exists ::env(ECO_FROZEN)] ? $::env(ECO_FROZEN) : "$build_dir/6_final.odb"}]
kit_update_layer_rc
set ::clock_tree_built 1
read_constraints constraints/mdp_func.sdc

# EXTRACTION WITH THE KIT'S RULES
# The repair session times every net that keeps its wires on these parasitics. Extraction drops
# the router's patches from the database in memory, so this session saves no database.
set spef $eco_dir/frozen_kit.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $build_dir/kit/rcx_patterns.rules
write_spef $spef
foreach scene {slow fast} { read_spef -corner $scene $spef }
read_constraints_again constraints/mdp_func.sdc [list foreach scene {slow fast} "read_spef -corner \$scene $spef"]

# FROZEN TIMING UNDER THE KIT
set report $build_dir/reports/7_1_frozen_kit_slack.txt
write_slack_report $report
set channel [open $report a]
puts $channel "slew violations [sta::max_slew_violation_count]"
puts $channel "capacitance violations [sta::max_capacitance_violation_count]"
close $channel
puts [exec tail -n 2 $report]
