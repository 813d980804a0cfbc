# KEEP-OUT CROSSINGS
# The keep-out holds no metal, so a net with pins low on both sides of it is routed round its
# north edge, often 100 um longer than the placement estimate. On run 018's global routes 426 such
# nets took setup at SS from -54 ps on placement parasitics to -300 ps. Each such net gets a buffer
# just above the keep-out's top edge, driving the pins on the far side from its driver, so that the
# detour shows in every estimate from here on and the repairs can size and buffer it.
proc buffer_keepout_crossings {} {
  global crossing_buffer
  lassign $crossing_buffer buffer_cell buffer_in buffer_out
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} { error "keep-out buffers: no master $buffer_cell" }
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  set left [$keepout xMin]
  set right [$keepout xMax]
  set top [$keepout yMax]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set middle [expr {($left + $right) / 2}]
  set buffer_x $middle
  set buffer_y [expr {$top + $row_height}]

  set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] keepout_buffer_*]]
  set first $added
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set sides {W {} E {}}
    set north 0
    set driver_side ""
    set port_sides {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= $top} {
        incr north
        continue
      }
      set side [expr {$x < $middle ? "W" : "E"}]
      dict lappend sides $side $iterm
      if {[$iterm isOutputSignal]} { set driver_side $side }
    }
    foreach bterm [$net getBTerms] {
      set side [expr {[[$bterm getBBox] xMin] < $middle ? "W" : "E"}]
      dict lappend sides $side $bterm
      lappend port_sides $side
      if {[$bterm getIoType] eq "INPUT"} { set driver_side $side }
    }
    if {$north || ![llength [dict get $sides W]] || ![llength [dict get $sides E]] || $driver_side eq ""} continue
    set far_side [expr {$driver_side eq "W" ? "E" : "W"}]
    if {$far_side in $port_sides} continue
    set far [dict get $sides $far_side]

    set buffer [odb::dbInst_create $block $master keepout_buffer_$added]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block keepout_buffer_net_$added]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm $buffer_in] connect $net
    [$buffer findITerm $buffer_out] connect $far_net
    incr added
  }
  puts "keep-out buffers: [expr {$added - $first}] nets low on both sides of the keep-out buffered above it"
  return [expr {$added - $first}]
}
