source flow/setup.tcl
source flow/slack.tcl
read_db $build_dir/5_2_balanced.odb
apply_dont_use
apply_layer_rc
set ::clock_tree_built 1
read_constraints constraints/mdp_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# REPAIR ON GLOBAL ROUTES
# The wires of the global routes load drivers far above the placement estimate (a scan flop of the
# hazard compare drove 41 fF at a 530 ps slew), so slew, load and timing are repaired again on
# those parasitics, and the changed nets are routed again incrementally.
# Hold is left to the ECO stage on the extracted routes. On the global routes of run 009 it read
# -188.6 ps at FF on 2,784 endpoints, the one leaf looked at taken round an SRAM for 172 ps of wire
# delay, and the incremental hold repair had not printed its first line after twelve minutes.
estimate_parasitics -global_routing
write_slack_report $build_dir/reports/5_2_balanced_slack.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 5
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $build_dir/reports/5_2_congestion_repair.rpt

estimate_parasitics -global_routing
write_slack_report $build_dir/reports/5_2_repaired_slack.txt

# ANTENNAS
# The kit has no antenna rules and no diode, so this repair finds nothing to do.
repair_antennas -iterations 5

save_stage 5_2_global_route
