source flow/setup.tcl
source flow/slack.tcl
source flow/global_route_settings.tcl
source scripts/kit_update.tcl
read_db $build_dir/7_1_kit_replace.odb
apply_dont_use
kit_update_dont_use $build_dir/kit/banned_cells.txt
kit_update_layer_rc
set ::clock_tree_built 1
read_constraints constraints/mdp_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc cell_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc pin_nets {block} {
  set pins {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set pins [list [$inst getName] [[$term getMTerm] getName]] [$net getName]
    }
  }
  return $pins
}

proc electrical_report {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set counts [format "slew %d capacitance %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts "kit repair: misses of $counts"
  set channel [open $file a]
  puts $channel $counts
  close $channel
}

# GLOBAL ROUTES WITH THE KIT'S RC
# The global router leaves out every net that has detailed wires, counts those wires as blockage,
# and the estimate then gives such nets no parasitics: a first session on the replaced database
# routed only the 34,653 unwired nets and stopped on overflow (GRT-0116), and marking the wired
# nets FIXED changed nothing. So this session drops every signal wire, routes all nets globally
# and saves no database. Its edits go to a file, and eco/kit_merge.tcl makes them on the replaced
# database, whose unchanged nets keep their detailed wires.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unwired
}
puts "kit repair: wires of $unwired nets dropped for the session"
global_route -congestion_iterations 50 -critical_nets_percentage $critical_nets_percentage -verbose \
  -congestion_report_file $build_dir/reports/7_2_congestion.rpt
estimate_parasitics -global_routing
read_constraints_again constraints/mdp_func.sdc {estimate_parasitics -global_routing}
write_slack_report $build_dir/reports/7_2_replaced_slack.txt
electrical_report $build_dir/reports/7_2_replaced_electrical.txt

# REPAIR
# ECO_ROUND names a Tcl file that repairs the loaded design on its global routes and leaves it in
# memory (the shared ECO round, once it can run on its own). Without it the session repairs here.
# Only sizes and buffers change: pin swaps and gate clones would change connections that the
# instance count below does not see, and buffer removal would take out frozen cells.
set hold_margin 5                          ;# ps
set hold_iterations 1000
set hold_buffer_percent 3.5                ;# of the instances, which leaves the 5% of changed cells room for setup and load repair
set cells_before [cell_state $block]
set pins_before [pin_nets $block]
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne ""} {
  source $::env(ECO_ROUND)
} else {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  global_route -end_incremental -congestion_report_file $build_dir/reports/7_2_congestion_setup.rpt

  # Hold is repaired on placement parasitics with the kit's wire RC, outside the incremental router.
  # On the global routes each hold buffer started the incremental router again on the whole dirty
  # set, and the first session had not reached its tenth iteration after 25 minutes at 2 threads.
  # With the router's incremental session held open over the hold repair instead, its closing
  # route of the 4,548 buffers' nets was still in maze routing after 50 minutes. All nets are
  # therefore routed afresh after the legalization, and the figures come from those routes.
  # The repair stops with RSZ-0060 once the buffer bound is reached, which ends it here and not the
  # session: at 2% it placed 2,601 buffers and left hold at -29.4 ps (TNS -20.9 ns) on these
  # parasitics, from -57.8 ps (TNS -39.1 ns).
  estimate_parasitics -placement
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
      -max_iterations $hold_iterations -skip_pin_swap -skip_gate_cloning -skip_buffer_removal} message]} {
    if {![string match "*RSZ-0060*" $message] && ![string match "*Max buffer count*" $message]} { error $message }
    puts "kit repair: hold repair ended at its buffer bound ($hold_buffer_percent%)"
  }

  # Cells that the repair left alone are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  # The 4,548 hold buffers crowd this route: with 50 congestion iterations it was at its 24th
  # after 30 minutes at 2 threads. With 10 the router still starts its iterations again each time
  # it takes the non-default rule off a clock net, and on run 021's database that session had not
  # ended either when the trial stopped. Overflow left is reported (GRT-0115).
  global_route -congestion_iterations 10 -critical_nets_percentage $critical_nets_percentage -verbose \
    -allow_congestion -congestion_report_file $build_dir/reports/7_2_congestion_repair.rpt
}

estimate_parasitics -global_routing
write_slack_report $build_dir/reports/7_2_repaired_slack.txt
electrical_report $build_dir/reports/7_2_repaired_electrical.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded > $build_dir/reports/7_2_setup_path.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded > $build_dir/reports/7_2_hold_path.txt

# EDITS
# One line for each new, resized or moved cell and for each pin whose net changed.
set added 0
set resized 0
set moved 0
set edits [open $build_dir/eco/repair_edits.tsv w]
set cells_after [cell_state $block]
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} { error "kit repair: the repair removed $name" }
}
dict for {name state} $cells_after {
  lassign $state master x y orient
  if {![dict exists $cells_before $name]} {
    puts $edits [join [list add $name $master $x $y $orient] \t]
    incr added
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne $master} {
    puts $edits [join [list resize $name $master $x $y $orient] \t]
    incr resized
  } elseif {$old ne $state} {
    puts $edits [join [list move $name $master $x $y $orient] \t]
    incr moved
  }
}
set connected 0
set pins_after [pin_nets $block]
dict for {pin net} $pins_after {
  if {[dict exists $pins_before $pin] && [dict get $pins_before $pin] eq $net} continue
  puts $edits [join [list connect {*}$pin $net] \t]
  incr connected
}
dict for {pin net} $pins_before {
  if {[dict exists $pins_after $pin]} continue
  puts $edits [join [list disconnect {*}$pin $net] \t]
  incr connected
}
close $edits
puts "kit repair: $added cells added, $resized resized, $moved moved, $connected pins connected anew by the repair"

# The netlist is the ECO's; the fillers that come later have no Liberty view anyway.
write_verilog $build_dir/7_kit.v
