source flow/setup.tcl
source flow/slack.tcl
source flow/global_route_settings.tcl
source scripts/kit_update.tcl

# Times a database on fresh global routes, routed with the kit update's RC, then on the same routes
# with the platform's RC and with the kit's, so that the RC alone makes the difference.
set database $::env(KIT_TIME_DB)
set name $::env(KIT_TIME_NAME)
read_db $database
apply_dont_use
kit_update_layer_rc
set ::clock_tree_built 1
read_constraints constraints/mdp_func.sdc

# Every signal wire is dropped, so that the global router routes all nets (see eco/kit_repair.tcl).
# The database is not saved.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -critical_nets_percentage $critical_nets_percentage -verbose \
  -congestion_report_file $build_dir/reports/${name}_congestion.rpt

# The fanout count is left out: sta::max_fanout_violation_count stopped a session on a
# segmentation fault (signal 11 in CheckFanouts::check).
foreach rc {platform kit} {
  if {$rc eq "platform"} { apply_layer_rc } else { kit_update_layer_rc }
  estimate_parasitics -global_routing
  read_constraints_again constraints/mdp_func.sdc {estimate_parasitics -global_routing}
  write_slack_report $build_dir/reports/${name}_${rc}_slack.txt
  puts [format "kit time: %s RC, slew %d capacitance %d misses" $rc [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
