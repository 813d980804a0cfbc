source flow/setup.tcl
source flow/slack.tcl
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
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/5_2_congestion.rpt \
  -guide_file $build_dir/5_2_route.guide

# REPAIR ON GLOBAL ROUTES
# The wires of the global routes load drivers far above the placement estimate (a scan flop of the
# hazard compare drove 41 fF at a 530 ps slew), so slew, load and timing are repaired again on
# those parasitics, and the changed nets are routed again incrementally.
estimate_parasitics -global_routing
write_slack_report $build_dir/reports/5_2_global_route_slack.txt

# Hold is left to the ECO stage on the extracted routes. On the global routes of run 009 it read
# -188.6 ps at FF on 2,784 endpoints, the one leaf looked at taken round an SRAM for 172 ps of wire
# delay, and the incremental hold repair had not printed its first line after twelve minutes.
global_route -start_incremental

# CLOCK BALANCE
# The register tree's detour (see flow/clock_balance.tcl) shows first on these wires. Run 013 left
# the balance to the ECO stage, whose round is off, so the routed design kept a gap of 90.6 ps at
# SS and 77.2 ps at FF. The gate tree's chain is now lengthened here, ahead of the repair.
set report [open $build_dir/reports/5_2_clock_balance.txt w]
puts $report [join [balance_gate_tree] \n]
close $report

# The new buffers came in outside the resizer, which stops on stale parasitics (EST-0104) unless
# they are estimated again.
estimate_parasitics -global_routing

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
