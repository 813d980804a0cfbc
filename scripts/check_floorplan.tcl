source flow/settings.tcl
source flow/macro_groups.tcl

set floorplan_db $build_dir/2_floorplan.odb
set placed_db $build_dir/4_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} { set floorplan_db $::env(FLOORPLAN_DB) }
if {[info exists ::env(PLACED_DB)]} { set placed_db $::env(PLACED_DB) }
set utilization_tolerance 0.01
set final_utilization_max 0.65
set aspect_tolerance 0.02
set pad_size_max 1.0                        ;# longest shape a via stack may leave on M3 to M7

# Rows of signoff/pending keyed floorplan:NAME list a known miss of this check. The item is
# still judged and printed, as OPEN, and a row whose item passes fails the check.
set open_rows {}
set pending_file signoff/pending
if {[info exists ::env(FLOORPLAN_PENDING)]} { set pending_file $::env(FLOORPLAN_PENDING) }
set pending [open $pending_file]
foreach row [split [read $pending] \n] {
  if {[regexp {^floorplan:(\S+)\s+(.*)$} $row -> name reason]} { dict set open_rows $name $reason }
}
close $pending
set opened 0

set failures 0
proc verdict {name ok detail} {
  global failures open_rows opened
  if {[dict exists $open_rows $name]} {
    if {$ok} {
      puts "FAIL $name: $detail, and signoff/pending still lists it"
      incr failures
    } else {
      puts "OPEN $name: $detail (pending: [dict get $open_rows $name])"
      incr opened
    }
    dict unset open_rows $name
    return
  }
  if {$ok} { puts "PASS $name: $detail" } else { puts "FAIL $name: $detail"; incr failures }
}

read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}
}
proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 + 1e-6 && $oy0 <= $iy0 + 1e-6 && $ox1 >= $ix1 - 1e-6 && $oy1 >= $iy1 - 1e-6}
}
proc box_text {box} { format "(%.3f %.3f %.3f %.3f)" {*}$box }

lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

# Layer and box of every routed shape of a net, vias aside.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      lappend shapes [[odb::dbWirePathShape_layer_get $path_shape] getName] \
        [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
    }
  }
  return $shapes
}

# KEEP-OUT AS SPECIFIED
set keepout_width [expr {$keepout_fraction * $die_width}]
set keepout [list [expr {$die_left + ($die_width - $keepout_width) / 2}] $die_bottom \
  [expr {$die_left + ($die_width + $keepout_width) / 2}] [expr {$die_bottom + $keepout_width}]]
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top

# OUTLINE
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance}] \
  [format "die %.3f x %.3f um, aspect %.3f, long side south" $die_width $die_height $aspect]

# UTILIZATION
# Standard-cell area over the core less macros and the keep-out, taps and endcaps aside.
proc utilization {block keepout} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      set cells [expr {$cells + $area}]
    }
  }
  lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
  lassign $keepout kx0 ky0 kx1 ky1
  set keepout_core [expr {max(0, min($kx1, $x1) - max($kx0, $x0)) * max(0, min($ky1, $y1) - max($ky0, $y0))}]
  expr {$cells / (($x1 - $x0) * ($y1 - $y0) - $macros - $keepout_core)}
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set start [utilization [[$start_db getChip] getBlock] $keepout]
verdict start_utilization [expr {abs($start - $utilization) <= $utilization_tolerance}] \
  [format "%.2f%% at the floorplan, target %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
set placed [utilization $block $keepout]
verdict placed_utilization [expr {$placed <= $final_utilization_max}] \
  [format "%.2f%% after placement, at most %.0f%%" [expr {100 * $placed}] [expr {100 * $final_utilization_max}]]

# KEEP-OUT
set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [box_um [$blockage getBBox]] $keepout]} { set blocked 1 }
}
verdict keepout_placement_blockage $blocked "placement blockage over [box_text $keepout]"

foreach layer_name $all_layers {
  set obstructed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers [box_um $box] $keepout]} { set obstructed 1 }
  }
  verdict keepout_obstruction_$layer_name $obstructed "routing obstruction over the keep-out"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlap [box_um [$inst getBBox]] $keepout]} { lappend intruders [$inst getName] }
}
verdict keepout_cells [expr {![llength $intruders]}] "[llength $intruders] instances inside [lrange $intruders 0 4]"

set rows {}
foreach row [$block getRows] {
  if {[overlap [box_um [$row getBBox]] $keepout]} { lappend rows [$row getName] }
}
verdict keepout_rows [expr {![llength $rows]}] "[llength $rows] rows inside [lrange $rows 0 4]"

set metal {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlap [box_um $box] $keepout]} { lappend metal "[$net getName] [box_text [box_um $box]]" }
    }
  }
  foreach {layer box} [wire_shapes $net] {
    if {[overlap $box $keepout]} { lappend metal "[$net getName] on $layer" }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap [box_um $box] $keepout]} { lappend metal "pin [$bterm getName]" }
    }
  }
}
verdict keepout_metal [expr {![llength $metal]}] "[llength $metal] shapes inside [lrange $metal 0 2]"

# PINS
proc pin_place {bterm} {
  global die_left die_bottom die_right die_top
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} { return {} }
  set box [lindex [$bpin getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  set layer [[$box getTechLayer] getName]
  set edge ""
  if {abs($y0 - $die_bottom) < 1e-6} { set edge south }
  if {abs($y1 - $die_top) < 1e-6} { set edge north }
  if {abs($x0 - $die_left) < 1e-6} { set edge west }
  if {abs($x1 - $die_right) < 1e-6} { set edge east }
  list $edge $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc expected_edge {name} {
  switch -regexp -- $name {
    {^(dfi_|mclk$|mrst_n$)} { return south }
    {^(host_|clt_)} { return north }
    {^(sch_|reg_|cfg_clk$|cfg_rst_n$)} { return west }
    {^(scan_|test_mode$)} { return east }
  }
  return ""
}

set misplaced {}
set wrong_layer {}
set places {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set place [pin_place $bterm]
  dict set places $name $place
  lassign $place edge layer x y
  set expected [expected_edge $name]
  if {$expected eq "" || $edge ne $expected} { lappend misplaced "$name ($edge, expected $expected)" }
  set want [expr {$edge in {south north} ? $pin_layer_vertical : $pin_layer_horizontal}]
  if {$layer ne $want} { lappend wrong_layer "$name on $layer" }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] ports off their interface's edge [lrange $misplaced 0 4]"
verdict pin_layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] ports off $pin_layer_horizontal/$pin_layer_vertical [lrange $wrong_layer 0 4]"

# DFI by device: devices 0 to 4 west of the keep-out and 5 to 9 east, in order, read and write
# bits of one device side by side.
set device_faults {}
set previous_right -1e9
for {set device 0} {$device < 10} {incr device} {
  set xs {}
  for {set beat 0} {$beat < 8} {incr beat} {
    for {set lane 0} {$lane < 4} {incr lane} {
      set bit [expr {40 * $beat + 4 * $device + $lane}]
      set read_x [lindex [dict get $places "dfi_rddata\[$bit\]"] 2]
      set write_x [lindex [dict get $places "dfi_wrdata\[$bit\]"] 2]
      lappend xs $read_x $write_x
      set between 0
      foreach {name place} $places {
        lassign $place edge layer x
        if {$edge eq "south" && $x > min($read_x, $write_x) + 1e-6 && $x < max($read_x, $write_x) - 1e-6} { incr between }
      }
      if {$between} { lappend device_faults "bit $bit: $between pins between read and write" }
    }
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  if {$device < 5 && $right >= $keepout_left} { lappend device_faults "device $device reaches x $right, keep-out at $keepout_left" }
  if {$device >= 5 && $left <= $keepout_right} { lappend device_faults "device $device reaches x $left, keep-out ends at $keepout_right" }
  if {$left <= $previous_right} { lappend device_faults "device $device overlaps the device before it" }
  set previous_right $right
}
verdict dfi_devices [expr {![llength $device_faults]}] "[llength $device_faults] faults [lrange $device_faults 0 2]"

set clock_faults {}
foreach name {mclk mrst_n} {
  set x [lindex [dict get $places $name] 2]
  set gap [expr {min(abs($x - $keepout_left), abs($x - $keepout_right))}]
  if {$gap > 0.05 * $die_width} { lappend clock_faults [format "%s %.1f um from the keep-out" $name $gap] }
}
verdict clock_reset_pins [expr {![llength $clock_faults]}] "mclk and mrst_n beside the keep-out [join $clock_faults {, }]"

# MACROS
proc pin_face {inst} {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set faces {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {abs($px0 - $x0) < 1e-6} { dict incr faces west }
    if {abs($px1 - $x1) < 1e-6} { dict incr faces east }
    if {abs($py0 - $y0) < 1e-6} { dict incr faces south }
    if {abs($py1 - $y1) < 1e-6} { dict incr faces north }
  }
  if {[dict size $faces] != 1} { return mixed }
  return [lindex [dict keys $faces] 0]
}

proc face_strip {box face depth} {
  lassign $box x0 y0 x1 y1
  switch $face {
    west  { list [expr {$x0 - $depth}] $y0 $x0 $y1 }
    east  { list $x1 $y0 [expr {$x1 + $depth}] $y1 }
    south { list $x0 [expr {$y0 - $depth}] $x1 $y0 }
    north { list $x0 $y1 $x1 [expr {$y1 + $depth}] }
  }
}

set groups [macro_group_instances $block]
set expected_face {wbuf east rmbuf west region east capture west clientq west}
set macros {}
dict for {group insts} $groups { foreach inst $insts { lappend macros $inst } }

# North macros stand flush with the core's top edge, or up to one M4 pitch below it to put
# their pins on the tracks.
set track_slack 0.048
set macro_faults {}
set face_faults {}
foreach inst $macros {
  set name [$inst getName]
  set group ""
  dict for {candidate insts} $groups { if {$inst in $insts} { set group $candidate } }
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "$name is [$inst getPlacementStatus]" }
  if {![covers [list $core_left $core_bottom $core_right $core_top] $box]} { lappend macro_faults "$name leaves the core" }
  if {[overlap $box $keepout]} { lappend macro_faults "$name enters the keep-out" }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box_um [$other getBBox]]]} { lappend macro_faults "$name overlaps [$other getName]" }
  }
  switch $group {
    wbuf    { if {abs($x0 - $core_left) > 1e-6} { lappend macro_faults "$name is off the west edge" } }
    rmbuf   { if {abs($x1 - $core_right) > 1e-6} { lappend macro_faults "$name is off the east edge" } }
    region  { if {abs($y1 - $core_top) > $track_slack || $x0 + $x1 > $core_left + $core_right} { lappend macro_faults "$name is not north-west" } }
    capture - clientq { if {abs($y1 - $core_top) > $track_slack || $x0 + $x1 < $core_left + $core_right} { lappend macro_faults "$name is not north-east" } }
  }

  set face [pin_face $inst]
  if {$face ne [dict get $expected_face $group]} {
    lappend face_faults "$name ([$inst getOrient]) has its pins $face, expected [dict get $expected_face $group]"
    continue
  }
  set strip [face_strip $box $face $pin_face_clearance]
  if {![covers [list $core_left $core_bottom $core_right $core_top] $strip]} { lappend face_faults "$name faces the die edge" }
  if {[overlap $strip $keepout]} { lappend face_faults "$name faces the keep-out" }
  foreach other $macros {
    if {$other ne $inst && [overlap $strip [box_um [$other getBBox]]]} {
      lappend face_faults "[$other getName] stands in front of the pins of $name"
    }
  }
}
# An SRAM pin between two M4 tracks has no on-track access for the detailed router.
set m4_tracks [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set track_faults {}
set macro_pins 0
foreach inst $macros {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    incr macro_pins
    set box [$pin getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch} {
      lappend track_faults "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
verdict macro_pins_on_tracks [expr {$macro_pins > 0 && ![llength $track_faults]}] \
  "$macro_pins pins, [llength $track_faults] off the M4 tracks [lrange $track_faults 0 2]"
verdict macro_legality [expr {![llength $macro_faults]}] "[llength $macro_faults] faults [lrange $macro_faults 0 2]"
verdict macro_pin_faces [expr {![llength $face_faults]}] "pins face the core with $pin_face_clearance um clear, [llength $face_faults] faults [lrange $face_faults 0 2]"

# LAYERS
set supply_faults {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M1 M2 M8 M9}} continue
      if {max([um [$box getDX]], [um [$box getDY]]) > $pad_size_max} {
        lappend supply_faults "[$net getName] strap on $layer [box_text [box_um $box]]"
      }
    }
  }
}
verdict supply_layers [expr {![llength $supply_faults]}] "straps on M1, M2, M8 and M9 only, [llength $supply_faults] faults [lrange $supply_faults 0 2]"

set signal_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach {layer box} [wire_shapes $net] {
    if {$layer ni $signal_layers} { lappend signal_faults "[$net getName] on $layer" }
  }
}
verdict signal_layers [expr {![llength $signal_faults]}] "signal wires on [lindex $signal_layers 0] to [lindex $signal_layers end], [llength $signal_faults] faults [lrange $signal_faults 0 2]"

# THRESHOLD VOLTAGE
set all 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
  incr all
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {double($slvt) / $all}]
verdict slvt_share [expr {$share <= $slvt_share_max}] [format "%d of %d cells SLVT, %.1f%%, at most %.0f%%" $slvt $all [expr {100 * $share}] [expr {100 * $slvt_share_max}]]

# SCAN
# Scan enable and scan data may reach the flops through buffers that placement inserted. Once
# scan_en was timed with two periods to spare (commit 6345695), repair_design strung its buffers
# up to more than 32 deep, so the walk only guards against a loop.
proc source_of_net {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 1024} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "none" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "pin [$inst getName]/[[$driver getMTerm] getName]" }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}
proc source_of {iterm} { source_of_net [$iterm getNet] }

# Port of a clock pin, through buffers, inverters and clock gates.
proc clock_domain {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "inverted [$bterm getName]" : [$bterm getName]}] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "undriven" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    switch -regexp -- $master_name {
      {^ICG}         { set net [[$inst findITerm CLK] getNet] }
      {^(BUF|HB)}    { set net [[$inst findITerm A] getNet] }
      {^(INV|CKINV)} { set net [[$inst findITerm A] getNet]; set inverted [expr {!$inverted}] }
      default        { return "logic [$inst getName]" }
    }
  }
  return "none"
}

# The synchronizer modules call their first stage stage1.
proc is_first_stage {name} { regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$|$)} $name }

lassign $scan_flop_map plain_flop scan_flop
set plain {}
set loose_enable {}
set scan_flops {}
set successors {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} { lappend plain [$inst getName] }
  if {![string match ${scan_flop}_* $master_name]} continue
  if {[source_of [$inst findITerm SE]] ne "port scan_en"} { lappend loose_enable [$inst getName] }
  dict set scan_flops [$inst getName] $inst
  dict lappend successors [source_of [$inst findITerm SI]] [$inst getName]
}
verdict scan_flops [expr {![llength $plain]}] "[llength $plain] flops without scan [lrange $plain 0 4]"
verdict scan_enable [expr {![llength $loose_enable]}] "[llength $loose_enable] scan flops with SE off scan_en [lrange $loose_enable 0 4]"

# Each chain is followed from scan_in[k] through the flop whose SI each QN drives.
set scan_chain_count 16
set cfg_chain 15
set chains {}
set path_faults {}
set domain_faults {}
set end_faults {}
set on_chain {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order {}
  set key "port scan_in\[$chain\]"
  while {[dict exists $successors $key]} {
    set next [dict get $successors $key]
    if {[llength $next] > 1} { lappend path_faults "$key drives the SI of [llength $next] flops"; break }
    set name [lindex $next 0]
    if {[dict exists $on_chain $name]} { lappend path_faults "$name is reached twice"; break }
    dict set on_chain $name $chain
    lappend order $name
    set key "pin $name/QN"
  }
  dict set chains $chain $order
  if {![llength $order]} { lappend path_faults "scan_in\[$chain\] reaches no SI"; continue }

  set out [source_of_net [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$out ne $key} { lappend path_faults "scan_out\[$chain\] comes from $out, chain ends at $key" }

  set clocks {}
  foreach name $order {
    set clock [clock_domain [[[dict get $scan_flops $name] findITerm CLK] getNet]]
    if {$clock ni $clocks} { lappend clocks $clock }
  }
  set expected [expr {$chain == $cfg_chain ? "cfg_clk" : "mclk"}]
  if {$clocks ne [list $expected]} { lappend domain_faults "chain $chain on [join $clocks {, }], expected $expected" }

  if {[is_first_stage [lindex $order end]]} { lappend end_faults "chain $chain ends on [lindex $order end]" }
}
set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
verdict scan_chain_paths [expr {![llength $path_faults]}] \
  "$scan_chain_count chains from scan_in to scan_out of the same bit, lengths $lengths, [llength $path_faults] faults [lrange $path_faults 0 2]"
verdict scan_chain_domains [expr {![llength $domain_faults]}] \
  "one clock a chain, chain $cfg_chain on cfg_clk, [llength $domain_faults] faults [lrange $domain_faults 0 2]"
verdict scan_chain_ends [expr {![llength $end_faults]}] \
  "no chain ends on a synchronizer's first stage, [llength $end_faults] faults [lrange $end_faults 0 2]"

set missing {}
dict for {name inst} $scan_flops {
  if {![dict exists $on_chain $name]} { lappend missing $name }
}
verdict scan_chain_coverage [expr {![llength $missing]}] \
  "[dict size $on_chain] of [dict size $scan_flops] scan flops on a chain, missing [lrange $missing 0 4]"

# The chain report gives the order and parity that the shift simulation expects. Past the clock
# tree, scan_chains.txt holds the chains stitched again by leaf, and 4_place.odb keeps the order of
# 4_scan_chains.txt until placement runs again.
set chain_report $build_dir/reports/scan_chains.txt
set placed_report $build_dir/reports/4_scan_chains.txt
if {[file tail $placed_db] eq "4_place.odb" && [file exists $placed_report] && [file mtime $placed_report] > [file mtime $placed_db]} {
  set chain_report $placed_report
}
if {[info exists ::env(SCAN_CHAINS)]} { set chain_report $::env(SCAN_CHAINS) }
set report_faults {}
if {![file exists $chain_report]} {
  lappend report_faults "$chain_report is missing"
} else {
  set channel [open $chain_report]
  set listed {}
  gets $channel
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position name parity]} {
      lappend report_faults "unread line: $line"
      continue
    }
    dict lappend listed $chain $name
    if {$parity != ($position + 1) % 2} { lappend report_faults "$name has parity $parity at position $position" }
  }
  close $channel
  dict for {chain order} $chains {
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne $order} { lappend report_faults "chain $chain differs from the layout" }
  }
}
verdict scan_chain_report [expr {![llength $report_faults]}] \
  "$chain_report matches the layout, [llength $report_faults] faults [lrange $report_faults 0 2]"

foreach name [dict keys $open_rows] {
  puts "FAIL $name: listed in signoff/pending, but this check has no such item"
  incr failures
}
if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
if {$opened} {
  puts "FLOORPLAN CHECK OPEN ($opened listed in signoff/pending)"
} else {
  puts "FLOORPLAN CHECK PASS"
}
