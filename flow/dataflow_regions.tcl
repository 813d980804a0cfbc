# DATA FLOW AROUND THE KEEP-OUT
# Global placement put the encoder in the west pocket and the DFI input registers with the
# decoder in the east one, so runs 018 and 021 had about 426 nets with pins low on both sides of
# the keep-out, all routed round its north-west corner. Each cell in the DFI cones is therefore
# given the side of the pins it serves, found through the netlist:
# - forward from each dfi_rddata pin to the input register and on to the next registers;
# - backward from each dfi_wrdata pin to the output register and on to the registers before it;
# - from the pins of macros that face the core below the keep-out's top, to the nearest registers.
# The DFI registers are fenced by their pins, and the cells that both sides reach are fenced just
# north of the keep-out. The fences hold only through global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# KEEP-OUT AND POCKETS
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [[$block getDieArea] yMin]} {
    set keepout $box
    set keepout_blockage $blockage
  }
}
if {$keepout eq ""} { error "data flow regions: no keep-out blockage on the south edge" }
set core [$block getCoreArea]
set keepout_left [$keepout xMin]
set keepout_right [$keepout xMax]
set keepout_top [$keepout yMax]

proc pin_side {x y} {
  global keepout_left keepout_right keepout_top
  if {$y >= $keepout_top} { return "" }
  if {$x <= $keepout_left} { return W }
  if {$x >= $keepout_right} { return E }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  if {[$master isSequential]} { return 1 }
  foreach pattern {DFF* SDF* DHL* DLL* ICG*} {
    if {[string match $pattern [$master getName]]} { return 1 }
  }
  return 0
}

# Scan and clock pins carry no data of the pocket's devices.
proc is_data_pin {iterm} {
  expr {[[$iterm getMTerm] getName] ni {CLK SE SI}}
}

# SIDE LABELS
# Walks from a net through logic in one direction. A register ends the walk, and with
# registers_left above zero it is labelled and the walk goes on behind it.
array set side_of {}
proc label {inst side} {
  global side_of
  set name [$inst getName]
  if {![info exists side_of($name)]} {
    set side_of($name) $side
    return 1
  }
  if {[string first $side $side_of($name)] >= 0} { return 0 }
  append side_of($name) $side
  return 1
}

set dfi_registers [dict create W [dict create] E [dict create]]
proc walk {net side direction registers_left {from_pin 0}} {
  global dfi_registers
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![is_data_pin $iterm]} continue
    if {$direction eq "forward" && ![$iterm isInputSignal]} continue
    if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
    set left $registers_left
    if {[is_register $inst]} {
      if {$left == 0} {
        label $inst $side
        continue
      }
      incr left -1
      if {$from_pin} { dict set dfi_registers $side [$inst getName] $inst }
    }
    if {![label $inst $side]} continue
    foreach pin [$inst getITerms] {
      if {![is_data_pin $pin]} continue
      if {$direction eq "forward" && [$pin isOutputSignal]} { walk [$pin getNet] $side forward $left $from_pin }
      if {$direction eq "backward" && [$pin isInputSignal]} { walk [$pin getNet] $side backward $left $from_pin }
    }
  }
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach bterm [$block getBTerms] {
  set side [pin_side {*}[box_center [$bterm getBBox]]]
  if {$side eq ""} continue
  switch -glob [$bterm getName] {
    dfi_rddata* { walk [$bterm getNet] $side forward 1 1 }
    dfi_wrdata* { walk [$bterm getNet] $side backward 1 1 }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set side [pin_side $x $y]
    if {$side eq ""} continue
    if {[$iterm isOutputSignal]} { walk $net $side forward 0 } else { walk $net $side backward 0 }
  }
}

# FENCES
# The DFI registers of each side are fenced in a strip along the south edge of their pocket, as
# tall as they need at fence_density, and the cells that both sides reach in a strip just north
# of the keep-out, across its width. Every other cell is free. Trials t3b and t4 fenced the
# whole pockets with their sides' cones instead: the rest of the core rose to 73%, placement's
# wirelength grew by a third (1,154,692 um against run 021's 869,986 um), and the global route
# overflowed on every layer. A fence's own placement sees only blockages, not macros, so the
# pocket strips stop at the macro columns' halos.
set fence_density 0.5
set members [dict create W [dict values [dict get $dfi_registers W]] E [dict values [dict get $dfi_registers E]] EW {}]
foreach {name side} [array get side_of] {
  if {[join [lsort [split $side ""]] ""] eq "EW"} { dict lappend members EW [$block findInst $name] }
}
set member_area [dict create]
foreach side {W E EW} {
  set area 0.0
  foreach inst [dict get $members $side] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict set member_area $side $area
}

set halo [expr {round($macro_halo * $dbu)}]
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $keepout_top} continue
  if {[$box xMax] <= $keepout_left} { set west_edge [expr {max($west_edge, [$box xMax] + $halo)}] }
  if {[$box xMin] >= $keepout_right} { set east_edge [expr {min($east_edge, [$box xMin] - $halo)}] }
}

set row_dbu [expr {round($row_height * $dbu)}]
proc fence_top {bottom left right area} {
  global fence_density row_dbu dbu row_height
  set rows [expr {int(ceil($area / $fence_density / (($right - $left) / double($dbu)) / $row_height))}]
  expr {$bottom + $rows * $row_dbu}
}
set fences [dict create \
  W [list $west_edge [$core yMin] $keepout_left \
    [fence_top [$core yMin] $west_edge $keepout_left [dict get $member_area W]]] \
  E [list $keepout_right [$core yMin] $east_edge \
    [fence_top [$core yMin] $keepout_right $east_edge [dict get $member_area E]]] \
  EW [list $keepout_left $keepout_top $keepout_right \
    [fence_top $keepout_top $keepout_left $keepout_right [dict get $member_area EW]]]]
set fence_names [dict create W dfi_west E dfi_east EW dfi_join]

foreach side {W E EW} {
  set region [odb::dbRegion_create $block [dict get $fence_names $side]]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dict get $fences $side]
  set group [odb::dbGroup_create $region [dict get $fence_names $side]]
  foreach inst [dict get $members $side] { $group addInst $inst }
  lassign [dict get $fences $side] x0 y0 x1 y1
  puts [format "data flow fence %-8s %6d cells %7.1f um2 in (%.3f %.3f %.3f %.3f) um" \
    [dict get $fence_names $side] [llength [dict get $members $side]] [dict get $member_area $side] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# A fence's own placement counts every placement blockage of the die against its area, so the
# keep-out's blockage would leave the fences a negative density (GPL-0302, then GPL-0307). It is
# taken away for global placement and put back after. The keep-out has no rows, so the rest of
# the die still sees it as blocked.
set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
odb::dbBlockage_destroy $keepout_blockage

proc remove_dataflow_fences {} {
  global keepout_box
  set block [ord::get_db_block]
  odb::dbBlockage_create $block {*}$keepout_box
  foreach region [$block getRegions] {
    if {[$region getName] ni {dfi_west dfi_east dfi_join}} continue
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] { $group removeInst $inst }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# POCKET NETS
# A net driven north of the keep-out may still have loads in both pockets, and a net driven in one
# pocket may have loads in the other (mostly buffers that repair placed where the nets ran). Each
# far group of loads gets a buffer of its own, placed four rows north of its pocket above
# the loads, so that no net keeps pins low on both sides.
set pocket_buffer BUFx4_ASAP7_75t_L
set pocket_split_count 0

proc pocket_side {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [box_center [[$iterm getInst] getBBox]] x y
  }
  pin_side $x $y
}

proc split_pocket_nets {} {
  global pocket_buffer pocket_split_count keepout_left keepout_right keepout_top west_edge east_edge row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $pocket_buffer]
  if {$master eq "NULL"} { error "pocket nets: no master $pocket_buffer" }
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_register_clock_net $net]} continue
    set loads [dict create W {} E {}]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set side [pocket_side $iterm]
      if {$side ne ""} { dict lappend loads $side $iterm }
    }
    set driver_side [pocket_side $driver]
    if {$driver_side ne ""} { dict lappend loads $driver_side $driver }
    if {![llength [dict get $loads W]] || ![llength [dict get $loads E]]} continue

    foreach side {W E} {
      if {$side eq $driver_side} continue
      set pins [dict get $loads $side]
      set x 0
      foreach pin $pins { incr x [lindex [$pin getAvgXY] 1] }
      set x [expr {$x / [llength $pins]}]
      if {$side eq "W"} {
        set x [expr {max($west_edge, min($x, $keepout_left - 2 * $dbu))}]
      } else {
        set x [expr {min($east_edge, max($x, $keepout_right + 2 * $dbu))}]
      }
      while {[$block findInst pocket_split_$pocket_split_count] ne "NULL"} { incr pocket_split_count }
      set name pocket_split_$pocket_split_count
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x [expr {$keepout_top + 4 * round($row_height * $dbu)}]
      $buffer setPlacementStatus PLACED
      set far [odb::dbNet_create $block ${name}_net]
      foreach pin $pins {
        $pin disconnect
        $pin connect $far
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $far
      incr split
    }
  }
  puts "pocket nets: $split far groups of loads buffered north of their pocket"
  return $split
}

proc is_register_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} { return 1 }
  }
  return 0
}
