source flow/setup.tcl
read_physical_libraries

read_verilog $build_dir/synth/$top.v
link_design $top
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan.tcl

read_constraints constraints/mdp_func.sdc
check_constraints $build_dir/reports/1_check_setup.txt

# OUTLINE
# The outline was fixed at RTL freeze, when the die solved for the starting utilization came to
# 234.144 x 180.36 um. Later changes must fit inside it, so it is no longer solved again; the
# floorplan check holds the starting utilization to its tolerance.
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

lassign $die_outline die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
foreach {length step} [list $core_width $site_width $core_height [expr {2 * $row_height}]] {
  if {abs($length / $step - round($length / $step)) > 1e-6} { error "outline: $length um is off the $step um grid" }
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# MONITOR KEEP-OUT
# The monitor sits against the PHY in the middle of the south edge. Nothing of ours may enter,
# neither cells nor metal on any layer, power grid included.
set keepout_width [expr {$keepout_fraction * $die_width}]
set keepout_left [snap_down [expr {($die_width - $keepout_width) / 2}] $site_width]
set keepout_right [snap_up [expr {($die_width + $keepout_width) / 2}] $site_width]
set keepout_top [expr {$core_bottom + [snap_up [expr {$keepout_width - $core_bottom}] $row_height]}]
set keepout_box [lmap value [list $keepout_left 0 $keepout_right $keepout_top] {expr {round($value * $dbu)}}]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name $all_layers {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer_name] {*}$keepout_box
}

# Rows under the keep-out are split, so that no rail or tap enters it. The row just above it
# goes too, because its lower rail would straddle the edge. Each split row ends a few sites short
# of the keep-out: in runs 012 and 013 every marker left after detailed routing (nine M2 spacing
# markers and one short) stood at cells that abut its west edge, whose pins the router reached
# only past the obstruction on every layer.
lassign $keepout_box cut_left cut_bottom cut_right cut_top
set cut_top [expr {$cut_top + round($row_height * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $cut_top || [$row_box xMax] <= $cut_left || [$row_box xMin] >= $cut_right} continue
  set site [$row getSite]
  set site_step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set left_x [$row_box xMin]
  set right_x [$row_box xMax]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_left - $left_x) / $site_step - $keepout_row_gap}]
  set east_start [expr {$left_x + (int(ceil(double($cut_right - $left_x) / $site_step)) + $keepout_row_gap) * $site_step}]
  set east_sites [expr {($right_x - $east_start) / $site_step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $left_x $y $orient HORIZONTAL $west_sites $site_step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_step
  }
}

# MACROS
# Buffer columns stand on the west and east core edges with their pins, all on the macro's
# left edge, turned to the core. The region table, the client queue and the tall capture log
# stand on the north edge, each clear of the hold-buffer strip in front of another's pins.
set groups [macro_group_instances $block]

# Every SRAM pin is an M4 square one track high on the macro's left edge, one on each track.
# A pin between two tracks has no on-track access, and the detailed router then failed to reach
# some of them (DRT-0255 in front of the read/merge buffer's halves at y mod 48 nm of 24 and 12).
# Each macro therefore moves north by under one track pitch, or south where north would leave
# the core, until its pin centres lie on the M4 tracks.
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

proc pin_track_offset {inst} {
  global m4_origin m4_pitch
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$pin getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {($m4_origin - $centre) % $m4_pitch}]
  }
  error "[$inst getName] has no signal pin"
}

proc place_at {inst x y orient} {
  global dbu block m4_pitch
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x0 [expr {round($x * $dbu) - [$box xMin]}]
  set y0 [expr {round($y * $dbu) - [$box yMin]}]
  $inst setLocation $x0 $y0
  set shift [pin_track_offset $inst]
  if {[[$inst getBBox] yMax] + $shift > [[$block getCoreArea] yMax]} { set shift [expr {$shift - $m4_pitch}] }
  $inst setLocation $x0 [expr {$y0 + $shift}]
  if {[pin_track_offset $inst] != 0} { error "[$inst getName] pins are still off the M4 tracks" }
  $inst setPlacementStatus FIRM
}
proc macro_size {inst} {
  set master [$inst getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}

set y $core_bottom
foreach west [dict get $groups wbuf] east [dict get $groups rmbuf] {
  lassign [macro_size $west] width height
  place_at $west $core_left $y MY
  place_at $east [expr {$core_right - $width}] $y R0
  set column_top [um [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]]
  set y [expr {$core_bottom + [snap_up [expr {$column_top - $core_bottom}] $row_height]}]
}
set column_width $width
if {$column_top > $core_top} {
  error [format "buffer columns need %.1f um and the core is %.1f um high" [expr {$column_top - $core_bottom}] $core_height]
}

set region [lindex [dict get $groups region] 0]
lassign [macro_size $region] width height
place_at $region [snap_up [expr {$core_left + $column_width + $pin_face_clearance}] $site_width] [expr {$core_top - $height}] MY

set capture [lindex [dict get $groups capture] 0]
lassign [macro_size $capture] width height
set capture_x [snap_down [expr {$core_right - $column_width - $pin_face_clearance - $width}] $site_width]
place_at $capture $capture_x [expr {$core_top - $height}] R0

set queue [lindex [dict get $groups clientq] 0]
lassign [macro_size $queue] width height
place_at $queue [snap_down [expr {$capture_x - $pin_face_clearance - $width}] $site_width] [expr {$core_top - $height}] R0

# TAPS AND ENDCAPS
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_[lindex $vt_flavors 0]
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

# PINS
source flow/pins.tcl

# REPORT
set free [expr {$core_width * $core_height - $macro_area - (($keepout_right - $keepout_left) * ($keepout_top - $core_bottom))}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, keep-out %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area [expr {$keepout_right - $keepout_left}] $keepout_top [expr {100 * $cell_area / $free}]]

save_stage 2_floorplan
