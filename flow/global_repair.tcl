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
# Hold is repaired after setup, in an incremental session of its own (see HOLD below).
estimate_parasitics -global_routing
read_constraints_again constraints/mdp_func.sdc {estimate_parasitics -global_routing}
write_slack_report $build_dir/reports/5_2_balanced_slack.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 5
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $build_dir/reports/5_2_congestion_repair.rpt

estimate_parasitics -global_routing
write_slack_report $build_dir/reports/5_2_repaired_slack.txt

# HOLD
# The ECO round on the routed design is off (flow/eco.tcl), so hold is mended here, ahead of the one
# detailed route. On run 015's repaired global routes hold read -57.3 ps at SS and -69.4 ps at FF
# (TNS -13.5 ns). A probe of this step on that database at 3 threads, with a 5 ps margin, added
# 1,048 buffers in 5 minutes, met hold at both corners (+4.8 and +4.4 ps) and left setup at SS
# at -50.1 ps. The margin here is that of the clock tree stage, for the flat view at sign-off.
# In run 009, with the roots unbalanced (-188.6 ps at FF on 2,784 endpoints), this repair had not
# printed its first line after twelve minutes; the balance above removed most of that skew.
set hold_margin 10                         ;# ps
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $build_dir/reports/5_2_congestion_hold.rpt

estimate_parasitics -global_routing
write_slack_report $build_dir/reports/5_2_hold_slack.txt

# ANTENNAS
# The kit has no antenna rules and no diode, so this repair finds nothing to do.
repair_antennas -iterations 5

save_stage 5_2_global_route
