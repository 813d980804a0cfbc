source flow/setup.tcl
source scripts/kit_update.tcl
set eco_dir $build_dir/eco
file mkdir $eco_dir
read_db [expr {[info exists ::env(ECO_FROZEN)] ? $::env(ECO_FROZEN) : "$build_dir/6_final.odb"}]
apply_dont_use
kit_update_dont_use $build_dir/kit/banned_cells.txt
set block [ord::get_db_block]
set db [ord::get_db]
set banned [kit_banned $build_dir/kit/banned_cells.txt]

# FILLERS
# Every filler comes out, so that the larger cells and the new ones find room; eco/kit_merge.tcl
# puts them back once nothing moves any more.
remove_fillers

# REPLACEMENTS
# resize: a larger size of the same family, same pins, in place.
# equal: a function-equal cell; a delay cell becomes a chain of such buffers of about its delay.
# complement: the cell of the inverse function, followed by an inverter on the old output net.
# The first cell of a replacement keeps the instance name; the cells behind it take the old
# output net in turn, and each gets a new net ahead of it.
proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "kit replace: no master $name in the database" }
  return $master
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  error "kit replace: [$inst getName] has no output"
}

set records {}
set changed_nets {}
set added 0
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![dict exists $banned $old]} continue
  lassign [dict get $banned $old] kind cells
  if {$kind eq "none"} { error "kit replace: [$inst getName] is $old, which has no replacement" }
  set name [$inst getName]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
  }
  if {![$inst swapMaster [master_of [lindex $cells 0]]]} {
    error "kit replace: $name cannot take [lindex $cells 0] in place of $old"
  }
  set new_names {}
  lassign [$inst getLocation] x y
  set last $inst
  set chain [lrange $cells 1 end]
  set index 0
  foreach cell $chain {
    incr index
    set output [output_term $last]
    set load_net [$output getNet]
    set link [odb::dbNet_create $block ${name}_kit_$index]
    $output disconnect
    $output connect $link
    set next [odb::dbInst_create $block [master_of $cell] ${name}_kit_$index]
    $next setLocation $x $y
    $next setOrient [$inst getOrient]
    $next setPlacementStatus PLACED
    [$next findITerm A] connect $link
    [output_term $next] connect $load_net
    lappend new_names [$next getName]
    dict set changed_nets [$link getName] 1
    set last $next
    incr added
  }
  lappend records [list $name $old $kind [join $cells " "] [join $new_names " "]]
}
global_connect
puts "kit replace: [llength $records] cells replaced, $added cells added"

# PLACEMENT OF THE CHANGED CELLS
# Every other cell is locked, so that legalization moves only the replaced and the new cells.
# Cells stay out of a strip along the keep-out's west and east edges, as in the ECO stage.
set touched {}
foreach record $records {
  dict set touched [lindex $record 0] 1
  foreach name [lindex $record 4] { dict set touched $name 1 }
}
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {[[$inst getMaster] isBlock] || [dict exists $touched [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set keepout [[lindex [$block getBlockages] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.216 * $dbu)}]
set strip_top [expr {[$keepout yMax] + round($row_height * $dbu)}]
set strips [list \
  [odb::dbBlockage_create $block [expr {[$keepout xMin] - $clearance}] [$keepout yMin] [$keepout xMin] $strip_top] \
  [odb::dbBlockage_create $block [$keepout xMax] [$keepout yMin] [expr {[$keepout xMax] + $clearance}] $strip_top]]
detailed_placement
foreach blockage $strips { odb::dbBlockage_destroy $blockage }
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose -report_file_name $build_dir/reports/7_1_check_placement.txt

set moved 0
set displacement 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} continue
  if {![dict exists $touched $name]} { error "kit replace: $name moved but was not replaced" }
  lassign [dict get $before $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set displacement [expr {max($displacement, abs($x1 - $x0) + abs($y1 - $y0))}]
  incr moved
}
puts [format "kit replace: %d replaced or new cells moved in legalization, at most %.3f um" \
  $moved [expr {double($displacement) / $dbu}]]

# WIRES OF THE CHANGED NETS
# Every net on a replaced cell loses its wires, since the pins moved or changed shape; the rest of
# the routing stays for the incremental route.
set unrouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "kit replace: [dict size $changed_nets] nets changed, $unrouted of them lost their wires"

set channel [open $eco_dir/replacements.tsv w]
puts $channel "# instance\tfrozen master\tkind\tmasters\tadded instances"
foreach record $records { puts $channel [join $record \t] }
close $channel

write_db $build_dir/7_1_kit_replace.odb
