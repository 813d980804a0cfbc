source flow/setup.tcl
source flow/slack.tcl
source flow/global_route_settings.tcl
source flow/clock_balance.tcl
read_db $build_dir/5_1_cts.odb
apply_dont_use
apply_layer_rc
set ::clock_tree_built 1
read_constraints constraints/mdp_func.sdc

# LAYERS
# Signals stay on M2 to M7 and clocks on M4 to M7. M1 carries the rails and the cell pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# No -allow_congestion, so any overflow left after the congestion iterations stops the stage.
global_route -congestion_iterations 50 -critical_nets_percentage $critical_nets_percentage -verbose \
  -congestion_report_file $build_dir/reports/5_2_congestion.rpt \
  -guide_file $build_dir/5_2_route.guide

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_constraints_again constraints/mdp_func.sdc {estimate_parasitics -global_routing}
write_slack_report $build_dir/reports/5_2_global_route_slack.txt

# CLOCK BALANCE
# The register tree's detour (see flow/clock_balance.tcl) shows first on these wires. Run 013 left
# the balance to the ECO stage, whose round is off, so the routed design kept a gap of 90.6 ps at
# SS and 77.2 ps at FF. The gate tree's chain is now lengthened here, ahead of the repair. Its
# buffers are made outside the resizer, whose parasitics then stay stale in this session, and
# repair_design stops on EST-0104 even after a new estimate. The repair therefore runs in a
# session of its own (flow/global_repair.tcl) on the database saved here.
global_route -start_incremental
set report [open $build_dir/reports/5_2_clock_balance.txt w]
puts $report [join [balance_gate_tree] \n]
close $report
global_route -end_incremental

save_stage 5_2_balanced
