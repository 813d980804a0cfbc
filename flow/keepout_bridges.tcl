# BRIDGES ROUND THE KEEP-OUT
# The keep-out holds no metal, so a net with pins beside it on both sides, below its top, is
# routed round its north edge. The placement estimate takes the straight line through it, and
# the repairs that follow size and buffer the net for a wire about half as long as its route.
# In run 032 (efd10db) the placement stage timed a path from the encoder to dfi_wrdata[237] at
# +287 ps of setup slack; on the global routes it read -525.8 ps, with two crossing wires of
# 38.7 and 42.7 fF where the estimate had 11.2 and 12.0 fF.
#
# A bridged net keeps its driver and the pins on the driver's side. The pins on the far side go
# behind a buffer at the keep-out's north corner on their side, so that each of the two nets runs
# one way round the keep-out and its estimate follows its route. For a driver that is not beside
# the keep-out, the far side is the one with fewer pins. Scan inputs stay on the driver's net,
# since the chains are stitched again by clock leaf after the tree (flow/scan_reorder.tcl).

# Side of the keep-out that a point stands beside, below its top: west, east or "". A cell that
# global placement or the tree builder left inside the keep-out, as some stay until legalisation,
# counts on the side of its nearest edge, or on neither if that edge is the top.
proc keepout_side {keepout x y} {
  if {$y >= [$keepout yMax]} { return "" }
  if {$x < [$keepout xMin]} { return west }
  if {$x > [$keepout xMax]} { return east }
  set west [expr {$x - [$keepout xMin]}]
  set east [expr {[$keepout xMax] - $x}]
  if {[$keepout yMax] - $y < min($west, $east)} { return "" }
  expr {$west <= $east ? "west" : "east"}
}

# Bridges every net of a list that needs one, with a buffer of the master named, and returns the
# number of bridges. Names are prefix_N for the buffers and prefix_net_N for their nets.
proc bridge_keepout_nets {nets master_name prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "keep-out bridges: no master $master_name" }
  set gap [expr {round(0.6 * $dbu)}]
  set bridge_y [expr {[$keepout yMax] + $gap}]
  set bridges 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sides [dict create west {} east {}]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [[$pin getMTerm] getName] in {SI SE}} continue
      set side [keepout_side $keepout {*}[[$pin getInst] getLocation]]
      if {$side ne ""} { dict lappend sides $side $pin }
    }
    set driver_side [keepout_side $keepout {*}[[$driver getInst] getLocation]]
    if {$driver_side eq "west"} {
      set far east
    } elseif {$driver_side eq "east"} {
      set far west
    } elseif {[llength [dict get $sides west]] && [llength [dict get $sides east]]} {
      set far [expr {[llength [dict get $sides east]] <= [llength [dict get $sides west]] ? "east" : "west"}]
    } else {
      continue
    }
    set pins [dict get $sides $far]
    if {![llength $pins]} continue

    if {$far eq "east"} {
      set bridge_x [expr {[$keepout xMax] + $gap}]
    } else {
      set bridge_x [expr {[$keepout xMin] - $gap - [$master getWidth]}]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$bridges]
    $buffer setLocation $bridge_x $bridge_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set bridge_net [odb::dbNet_create $block ${prefix}_net_$bridges]
    $bridge_net setSigType [$net getSigType]
    [$buffer findITerm Y] connect $bridge_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $bridge_net
    }
    incr bridges
  }
  return $bridges
}
