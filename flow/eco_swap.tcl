source flow/setup.tcl
source flow/slack.tcl
source flow/eco_swap_pick.tcl

# THRESHOLD SWAP ON THE ROUTES
# After the ECO round (flow/eco.tcl), this session repairs the setup left on the detailed routes
# without touching a wire: each LVT cell on a failing setup path at SS becomes its
# SLVT twin of the same name, which has the same outline and pin shapes, so the routing and the
# extracted parasitics stay valid. The resizer's own flavour swap is not used: it also picks
# function-equal cells of another outline (HB4xp67 LVT to BUFx4 SLVT in a trial on run 013's
# routes), and every swap it makes marks nets for the global router, whose incremental session then
# strips their detailed wires. Here the swap is `replace_cell` alone, and no router runs.
#
# The session reads the database that the ECO stage passed on and the parasitics extracted from
# it (named in 5_3_eco.parasitics), and writes the stage's database again. The picks are made in
# flow/eco_swap_pick.tcl, which leaves out clock cells and cells with little hold slack.
# The swap stops when setup is met, after swap_passes passes, or when a pass finds nothing to
# swap. A pass that leaves setup at SS worse than before it (worst slack by more than 0.5 ps, or
# the total), or that makes or deepens a hold miss at either corner, is undone and ends the swap: in run 018 the second pass of 82 cells took the worst
# slack from -71.8 to -81.2 ps and the total from -9.70 to -11.54 ns, since each twin loads its
# driver more. Any change of cell count, location, orientation, outline or pins, any change of the
# wiring, any hold miss made or deepened by more than 0.5 ps, and any rise in the count of endpoints
# failing hold stop the stage. Hold that stays met may fall: run 018's first call stopped here on
# hold at SS going from +9.2 to +7.3 ps, when the check still asked for no fall at all.
set swap_passes 3
set swap_hold_guard 10              ;# ps, as get_property returns slack
if {[info exists ::env(ECO_SWAP_PASSES)]} { set swap_passes $::env(ECO_SWAP_PASSES) }   ;# for the checks' trials

read_db $build_dir/5_3_eco.odb
apply_dont_use
apply_layer_rc
set ::clock_tree_built 1
set spef $build_dir/[string trim [exec cat $build_dir/5_3_eco.parasitics]]
read_constraints constraints/mdp_func.sdc
foreach scene {slow fast} { read_spef -corner $scene $spef }
read_constraints_again constraints/mdp_func.sdc [list foreach scene {slow fast} "read_spef -corner \$scene $spef"]
set block [ord::get_db_block]

proc pin_shapes {master} {
  lsort [lmap mterm [$master getMTerms] {
    list [$mterm getName] [lsort [lmap mpin [$mterm getMPins] {
      lmap box [$mpin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }]]
  }]
}
proc cell_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
# Routed nets and the steps of their wire encodings (segments, vias and patches).
proc wiring {block} {
  set nets 0
  set steps 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} { incr steps }
  }
  list $nets $steps
}
proc scene_slack {scene delay} { sta::worst_slack_scene [sta::find_scene $scene] $delay }

write_slack_report $build_dir/reports/5_3_swap_before_slack.txt
set cells_before [cell_state $block]
set wiring_before [wiring $block]
set hold_before [list [scene_slack slow min] [scene_slack fast min]]
proc hold_misses {scene} {
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property [get_property $path endpoint] direction] eq "input"} { incr count }
  }
  return $count
}
set misses_before [list [hold_misses slow] [hold_misses fast]]

proc scene_tns {scene} { sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max }

set swapped 0
for {set pass 1} {$pass <= $swap_passes && [scene_slack slow max] < 0} {incr pass} {
  set wns_before [scene_slack slow max]
  set tns_before [scene_tns slow]
  set hold_pass [list [scene_slack slow min] [scene_slack fast min]]
  set misses_pass [list [hold_misses slow] [hold_misses fast]]
  lassign [swap_picks $block $swap_hold_guard] chosen failing
  set originals {}
  dict for {name twin} $chosen {
    dict set originals $name [get_full_name [get_lib_cells -of_objects [get_cells $name]]]
    replace_cell $name $twin
  }
  incr swapped [dict size $chosen]
  puts [format "eco swap: pass %d, %d LVT cells on failing paths, %d swapped; setup at SS %.1f ps, TNS %.1f ps" \
    $pass $failing [dict size $chosen] [expr {[scene_slack slow max] * 1e12}] [expr {[scene_tns slow] * 1e12}]]
  if {![dict size $chosen]} break
  set hold_worse 0
  foreach scene {slow fast} before $hold_pass misses $misses_pass {
    if {[scene_slack $scene min] < min($before, 0.0) - 0.5e-12 || [hold_misses $scene] > $misses} { set hold_worse 1 }
  }
  if {[scene_slack slow max] < $wns_before - 0.5e-12 || [scene_tns slow] < $tns_before || $hold_worse} {
    dict for {name original} $originals { replace_cell $name $original }
    incr swapped -[dict size $originals]
    puts [format "eco swap: pass %d undone, setup at SS back to %.1f ps, TNS %.1f ps, hold %s" \
      $pass [expr {[scene_slack slow max] * 1e12}] [expr {[scene_tns slow] * 1e12}] [expr {$hold_worse ? "worse" : "kept"}]]
    break
  }
}

# CHECKS
# ECO_SWAP_FAULT makes one bad change here, so that each check below can be seen to fail: outline
# (a cell takes a master of another width), move (a cell moves by one site), wire (a net loses its
# wires) or hold (each corner's hold limit is set 1 ps above its hold after the swap, and one more
# endpoint is counted as failing hold).
if {[info exists ::env(ECO_SWAP_FAULT)]} {
  set fault $::env(ECO_SWAP_FAULT)
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_L"} { set victim $inst; break }
  }
  switch $fault {
    outline { replace_cell [$victim getName] [get_full_name [lindex [get_lib_cells */INVx2_ASAP7_75t_SL] 0]]; incr swapped }
    move { lassign [$victim getLocation] x y; $victim setLocation [expr {$x + 54}] $y }
    wire {
      foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; break } }
    }
    hold { set hold_fault 1 }
    default { error "eco swap: unknown ECO_SWAP_FAULT $fault" }
  }
  puts "eco swap: fault $fault made for the checks"
}
set cells_after [cell_state $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
  error "eco swap: cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
set changed 0
dict for {name before} $cells_before {
  if {![dict exists $cells_after $name]} { error "eco swap: $name was removed" }
  set after [dict get $cells_after $name]
  if {[lrange $after 1 end] ne [lrange $before 1 end]} { error "eco swap: $name moved" }
  set old [lindex $before 0]
  set new [lindex $after 0]
  if {$old eq $new} continue
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
      [pin_shapes $old] ne [pin_shapes $new]} {
    error "eco swap: $name went from [$old getName] to [$new getName], whose outline or pins differ"
  }
  incr changed
}
if {$changed != $swapped} { error "eco swap: $swapped swaps made but $changed cells changed master" }
set wiring_after [wiring $block]
if {$wiring_after ne $wiring_before} {
  error "eco swap: routed nets and wire steps went from $wiring_before to $wiring_after"
}
foreach scene {slow fast} before $hold_before {
  set after [scene_slack $scene min]
  set limit [expr {min($before, 0.0) - 0.5e-12}]
  if {[info exists hold_fault]} { set limit [expr {$after + 1e-12}] }
  if {$after < $limit} {
    error [format "eco swap: hold at %s went from %.1f to %.1f ps" $scene [expr {$before * 1e12}] [expr {$after * 1e12}]]
  }
}
foreach scene {slow fast} before $misses_before {
  set after [hold_misses $scene]
  if {[info exists hold_fault]} { incr after }
  if {$after > $before} {
    error "eco swap: endpoints failing hold at $scene went from $before to $after"
  }
}
puts "eco swap: $swapped cells took their SLVT twin; outline, pins, places and wiring kept ([lindex $wiring_after 0] routed nets)"
write_slack_report $build_dir/reports/5_3_swap_slack.txt
save_stage 5_3_eco
