source flow/setup.tcl
read_db $build_dir/7_2_kit_repair.odb
apply_layer_rc
set block [ord::get_db_block]
read_guides $build_dir/7_2_kit.guide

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
proc markers {} { drt::detailed_route_num_drvs }

set wires_before [wire_state $block]
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr to_route }
}
puts "kit route: $to_route nets to route, [dict size $wires_before] routed nets kept"

# DETAILED ROUTE OF THE CHANGED NETS
# The router runs pass by pass, as in the flow's ECO round (flow/eco_route.tcl). The first pass
# routes only the nets without wires, in tiles of 30 gcells: with the standard tiles of 7 gcells
# each tile's copy of the shapes around it covers the die about once over on a routed database,
# and run 022 held 13.5 GB at 4 threads before its first 10%. The marker passes rip up only the
# nets at markers, in tiles of KIT_MARKER_TILE gcells, until the markers stop falling or
# KIT_MARKER_PASSES have run.
set route_threads [expr {[info exists ::env(KIT_ROUTE_THREADS)] ? $::env(KIT_ROUTE_THREADS) : 4}]
set marker_tile [expr {[info exists ::env(KIT_MARKER_TILE)] ? $::env(KIT_MARKER_TILE) : 30}]
set marker_passes [expr {[info exists ::env(KIT_MARKER_PASSES)] ? $::env(KIT_MARKER_PASSES) : 4}]
set first_tile 30                          ;# gcells
set_thread_count $route_threads
detailed_route -verbose 1 -single_step_dr -output_drc $build_dir/reports/7_3_route_drc.rpt

# Arguments of a pass: tile size, offset, maze iterations, DRC cost, marker cost, fixed shape cost,
# marker decay, rip-up mode (3 routes only the nets without wires, 0 only the nets at markers) and
# whether the guides bind.
set start [clock seconds]
drt::step_dr $first_tile 0 3 8 0 8 0.95 3 1
puts "kit route: first pass, [markers] markers, [rss_gb] GB, [expr {[clock seconds] - $start}] s"

# The offsets shift the tiles so that markers on a tile's edge come inside the next pass's tile.
set offsets {0 -2 -5 -1 -3 -4}
for {set pass 1} {$pass <= $marker_passes && [markers] > 0} {incr pass} {
  set before [markers]
  set start [clock seconds]
  drt::step_dr $marker_tile [lindex $offsets [expr {$pass % [llength $offsets]}]] 8 8 32 16 0.95 0 0
  puts "kit route: marker pass $pass, [markers] markers, [rss_gb] GB, [expr {[clock seconds] - $start}] s"
  if {[markers] >= $before} break
}
drt::step_end
set_thread_count $threads
set left [llength [regexp -all -inline -line {^violation type} [exec cat $build_dir/reports/7_3_route_drc.rpt]]]

# WIRING KEPT
# Every net that had wires must still have them, and every net with two or more pins must now be
# routed.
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
puts [format "kit route: %d router violations left, %d routed nets, %d kept nets with moved wires" \
  $left [dict size $wires_after] $rewired]
check_antennas -report_file $build_dir/reports/7_3_antennas.rpt

# FILLERS AND SUPPLY
# The netlist is written ahead of the fillers, which have no Liberty view.
write_verilog $build_dir/7_kit.v
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose -report_file_name $build_dir/reports/7_3_check_placement.txt
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/7_3_$net.txt
}
save_stage 7_3_kit_route
write_def $build_dir/7_3_kit_route.def

# The database is saved first, so that an hour of routing can be looked at when the check fails.
if {[llength $lost] || [llength $open]} {
  error "kit route: [llength $lost] nets lost their wires and [llength $open] nets are left unrouted ([lrange [concat $lost $open] 0 9])"
}
