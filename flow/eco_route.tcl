source flow/setup.tcl
read_db $build_dir/5_3_eco_repaired.odb
apply_layer_rc
set block [ord::get_db_block]

# ROUTE OF THE ROUND
# The repair session (flow/eco.tcl) destroyed the wires of every net that it changed and gave those
# nets new guides; every other net keeps its wires and the guides of the global route stage. On a
# database that still holds wires, the router reads each wired net as routed, yet its passes visit
# every tile of the die and each tile keeps a copy of the shapes around it, so its memory follows the
# die's area, not the change (run 022: 13.5 GB at 4 threads for five nets before the first 10%;
# run 013's round: 45.6 GB at 12 threads). In tiles of 30 gcells the first pass fitted, but left
# 4,502 markers for 2,331 nets, and each marker pass took over an hour. Here every wire is destroyed
# instead, and the whole block is routed again from its guides, as in the route stage (flow/route.tcl):
# the same thread count, since the result changes with it, and the same bound on iterations.
set route_threads 12
set wired 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
# A net without guides would be left open by the router, so the stage stops on one.
if {[llength $unguided]} {
  error "eco route: [llength $unguided] nets have no guides ([lrange $unguided 0 9])"
}
puts "eco route: wires of $wired nets destroyed, every net with two or more pins has guides"

set_thread_count $route_threads
detailed_route -verbose 1 -drc_report_iter_step 1 -droute_end_iter 20 \
  -output_drc $build_dir/reports/5_3_route_drc.rpt
set_thread_count $threads
set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build_dir/reports/5_3_route_drc.rpt]]]

# Every net with two or more pins must now be routed.
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { lappend open [$net getName] }
}
puts "eco route: $markers router violations left"
if {[llength $open]} {
  error "eco route: [llength $open] nets are left unrouted ([lrange $open 0 9])"
}

check_antennas -report_file $build_dir/reports/5_3_antennas.rpt
global_connect
save_stage 5_3_eco
