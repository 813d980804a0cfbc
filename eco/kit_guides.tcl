source flow/setup.tcl
read_db $build_dir/7_2_kit_repair.odb
set ::clock_tree_built 1
read_constraints constraints/mdp_func.sdc
set block [ord::get_db_block]

# GUIDES FOR THE CHANGED NETS
# The global router counts every detailed wire as a blockage of the tracks it crosses and routes
# only the nets without wires. On the repaired database that left the changed nets too few tracks:
# with the incremental route opened before the edits, its closing route of 22,287 nets was still
# in maze routing after 13 minutes. This session therefore drops every signal wire in memory and
# routes all nets, so that the changed nets are routed among the global routes of the others. It
# saves the guides to a file for the route session and no database.
set to_route {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend to_route $net
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "kit guides: [llength $to_route] nets without wires"

# The ECO adds about 12,000 cells to the frozen rows, and with the flow's adjustment of 0.25 this
# route was still in its extra iterations (16 of 50) after 8 minutes. At 0.10 it ends without
# overflow in about a minute. The guides steer only the nets that the detailed route routes again.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
global_route -congestion_iterations 50 -critical_nets_percentage 0 -verbose \
  -congestion_report_file $build_dir/reports/7_2_congestion.rpt
write_guides $build_dir/7_2_kit.guide

set unguided {}
foreach net $to_route {
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
  error "kit guides: [llength $unguided] nets without wires have no guide ([lrange $unguided 0 9])"
}
