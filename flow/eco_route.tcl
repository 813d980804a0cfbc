source flow/setup.tcl
read_db $build_dir/5_3_eco_repaired.odb
apply_layer_rc
set block [ord::get_db_block]

# Length and entry count of each routed net's wire.
proc wire_state {block} {
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set wires [$net getName] [list [$wire length] [$wire count]]
  }
  return $wires
}
proc rss_gb {} { format %.1f [expr {[lindex [exec ps -o rss= -p [pid]] 0] / 1048576.0}] }
set wires_before [wire_state $block]
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr to_route }
}
puts "eco route: $to_route nets to route, [dict size $wires_before] routed nets kept"

# DETAILED ROUTE OF THE CHANGED NETS
# The router reads every net that still has wires as routed, and in its first pass routes only the
# nets without wires. That pass still visits every tile of the die, and each tile keeps its copy of
# the shapes within 2 um around it until its quarter of the die is done. With the standard tiles of
# 7 gcells (4 um) those copies cover the die about once over, and a trial with five changed nets
# held 13.5 GB at 4 threads before its first 10%, still climbing; tiles of 3 gcells held 16.2 GB.
# The first pass therefore runs alone with tiles of 30 gcells, whose copies overlap far less. The
# passes after it work only where markers are, with the standard tiles, as in the route stage.
set route_threads 4
set first_tile 30                          ;# gcells
set_thread_count $route_threads
detailed_route -verbose 1 -single_step_dr -output_drc $build_dir/reports/5_3_route_drc.rpt

# Arguments of each pass: tile size, offset, maze iterations, DRC cost, marker cost, fixed shape
# cost, marker decay, rip-up mode (3 routes only the nets without wires, 0 only the nets at
# markers) and whether the guides bind. The first pass has the router's own first-pass costs.
drt::step_dr $first_tile 0 3 8 0 8 0.95 3 1
puts "eco route: first pass, [drt::detailed_route_num_drvs] markers, [rss_gb] GB"

# The marker pass has the costs of the router's own fourth pass. It also uses the large tiles:
# with the standard ones, in a trial after the first pass had left 498 markers spread over the
# die, the pass held 22.5 GB at its first 10%. Markers that the pass leaves stand in the report.
set marker_passes {{0 8 16}}
set pass 0
foreach step $marker_passes {
  if {[drt::detailed_route_num_drvs] == 0} break
  lassign $step offset drc_cost fixed_cost
  drt::step_dr $first_tile $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0
  incr pass
  puts "eco route: marker pass $pass, [drt::detailed_route_num_drvs] markers, [rss_gb] GB"
}
drt::step_end
set_thread_count $threads
set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build_dir/reports/5_3_route_drc.rpt]]]

# WIRING KEPT
# Every net that had wires must still have them, and every net with two or more pins must now be
# routed. The nets whose wires the router moved while clearing markers are counted.
set wires_after [wire_state $block]
set rewired 0
set lost {}
dict for {name state} $wires_before {
  if {![dict exists $wires_after $name]} { lappend lost $name; continue }
  if {[dict get $wires_after $name] ne $state} { incr rewired }
}
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { lappend open [$net getName] }
}
puts [format "eco route: %d router violations left, %d routed nets, %d kept nets with moved wires" \
  $markers [dict size $wires_after] $rewired]
if {[llength $lost] || [llength $open]} {
  error "eco route: [llength $lost] nets lost their wires and [llength $open] nets are left unrouted ([lrange [concat $lost $open] 0 9])"
}

check_antennas -report_file $build_dir/reports/5_3_antennas.rpt
global_connect
save_stage 5_3_eco
