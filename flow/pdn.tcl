source flow/setup.tcl
read_db $build_dir/2_floorplan.odb
apply_layer_rc

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND MESH
# Cells are fed by M1 and M2 rails, joined by via stacks wherever an M9 strap crosses a rail.
# M3 to M7 carry only the stacks' landing pads. M8 runs parallel to the rails, so a wide M8
# strap would cut off every rail of the other net beneath it. Narrow M8 straps therefore sit
# between each pair of rails, clear of the stacks' pads, and join the M9 straps as the mesh.
# Run 014's sign-off found the grid's via arrays too dense: the stacks' V6 and V8 cuts stood 34 and
# 38 nm apart, and each stack's 80 nm M8 pad 15 nm from the strap beside it (V6.S.1-2-3, V8.S.1-2,
# M8.S.1; 38,126 markers). Runs 015 and 016 spaced the stacks' two cuts 0.1 um apart, which widened
# the pads of M2 to M7 by about 45 nm; against run 013 the detailed route's M3 and M4 markers
# doubled (iteration 1: M3 5,175 to 10,816, M4 2,129 to 4,527), and the crowded corner north of the
# keep-out did not converge. Each stack now has one cut on every via layer: no cut array is left to
# space, and its pads are the smallest that the cut allows. Each M8 strap stands 55 nm clear of the
# pads on both sides. The M9 straps are twice as wide as run 013's, whose drop of 5.4% exceeded the
# limit of 3%, since M9's sheet resistance binds the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {2 * $row_height}] \
  -spacing [expr {$row_height - $m8_width}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_cuts \
  -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# MACROS
# The SRAMs have their supply stripes on M4 under the mesh, which reaches them by via stacks.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M9} -max_columns $stack_cuts \
  -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

# KEEP-OUT FEEDS
# pdngen holds the 1.6 um M9 straps 1 um clear of the keep-out's M9 obstruction, so over the
# keep-out's width they end at 59.59 um and the three rails below (58.86, 59.13 and 59.40 um) got
# no stack (run 021: 3.51% on VSS there). A few straps of each net are let down to just above the
# keep-out through notches in a stand-in obstruction, so their stacks feed those rails at spans of
# at most keepout_feed_span. Every strap reaching the rails drops one stack on each rail of its
# net, and these stacks stand in the corridor that the keep-out's crossing nets share, so the count
# is kept to what the span needs. The keep-out's obstruction is put back after pdngen.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
proc dbu {microns} { expr {round($microns * $::dbu)} }

set keepout_box {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m9} continue
  lappend keepout_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  odb::dbObstruction_destroy $obstruction
}
if {[llength $keepout_box] != 4} { error "expected the keep-out as the only M9 obstruction" }
lassign $keepout_box keep_left keep_bottom keep_right keep_top
set strap_end [expr {$keep_top + [dbu $keepout_m9_clearance]}]
set notch_bottom [expr {$strap_end - [dbu $m9_obstruction_spacing]}]
set clear [dbu [expr {$m9_obstruction_spacing + $m9_width / 2}]]   ;# strap centre to a blocked edge
set core_left [[$block getCoreArea] xMin]

# Straps that reach the die's bottom on either side, and the feeds between them
set notches {}
foreach {net shift} [list VSS 0.0 VDD [expr {$m9_pitch / 2}]] {
  set first [expr {$core_left + [dbu [expr {$m9_offset + $shift}]]}]
  set pitch [dbu $m9_pitch]
  set west [expr {$first + (($keep_left - $clear - $first) / $pitch) * $pitch}]
  set east [expr {$west + $pitch * int(ceil(double($keep_right + $clear - $west) / $pitch))}]
  set feeds [expr {int(ceil(double($east - $west) / [dbu $keepout_feed_span])) - 1}]
  for {set i 1} {$i <= $feeds} {incr i} {
    set target [expr {$west + ($east - $west) * $i / ($feeds + 1)}]
    lappend notches [expr {$west + round(double($target - $west) / $pitch) * $pitch}]
  }
}
set walls [list $keep_left]
foreach centre [lsort -integer $notches] {
  lappend walls [expr {$centre - $clear - [dbu 0.05]}] [expr {$centre + $clear + [dbu 0.05]}]
}
lappend walls $keep_right
odb::dbObstruction_create $block $m9 $keep_left $keep_bottom $keep_right $notch_bottom
foreach {left right} $walls {
  if {$right > $left} { odb::dbObstruction_create $block $m9 $left $notch_bottom $right $keep_top }
}

# Rows that no M9 strap of a net crosses are only reported here, since the stock repair would
# add straps. check_power_grid below fails the stage on any rail left unconnected.
pdn::allow_repair_channels 1
pdngen

foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m9} { odb::dbObstruction_destroy $obstruction }
}
odb::dbObstruction_create $block $m9 {*}$keepout_box

# SRAM EDGES
# An M9 strap that overlaps an SRAM's edge by a sliver (0.098 um at u_region_table) crosses the
# ends of its M4 pins, and the macro grid drops a stack there. The stack's M8 pad is stretched to
# the M8 minimum area (0.188 um long), so it sticks out of the SRAM and ends 19 nm from the mesh
# strap that pdngen cuts 40 nm short of the SRAM, which the kit deck flags as M8.S.5 (run 021:
# three markers at x 46.30 um). Every stack on such a strap is removed, and the straps further
# over the SRAM feed it.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set small [dbu 0.3]                             ;# stack cuts and pads are smaller
set removed 0
foreach net {VDD VSS} {
  set grazing {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      foreach macro $macros {
        lassign $macro left bottom right top
        set inside [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
        if {$inside > 0 && $inside < [dbu $sram_graze_width]} {
          lappend grazing [list [expr {max([$box xMin], $left)}] $bottom [expr {min([$box xMax], $right)}] $top]
        }
      }
    }
  }
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getDX] >= $small || [$box getDY] >= $small} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach strip $grazing {
        lassign $strip left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed shapes of stacks on straps at SRAM edges removed"

# M8 ACROSS THE SRAMS
# pdngen also cuts the mesh's M8 straps at each SRAM, so the M9 straps over an SRAM met the mesh
# only at their ends (run 021: 13.59% on u_capture_log, whose VDD straps get no bump). Each M8
# strap that clears every stack pad over the SRAM by the mesh's own strap-to-pad gap is carried
# across it, with mesh vias on the M9 straps of its net. About three in ten qualify.
set m8 [$tech findLayer M8]
set strap_height [dbu $m8_width]
set clearance [dbu $sram_pad_clearance]
set overlap [dbu 0.2]                           ;# into the cut strap on each side
set reach [dbu 8.0]                             ;# beyond the SRAM, past the cut strap ends

# Straps, pads and mesh via near each SRAM
set mesh_via ""
foreach macro $macros { set nearby($macro) {} }
foreach net {VDD VSS} {
  dict set straps $net {}
  dict set m9_straps $net {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![string match {via[78]_*} [$via getName]]} continue
        if {[$box getDX] == [dbu $m9_width] && [$box getDY] == $strap_height
            && [string match "*_1_*_[dbu $mesh_cut_pitch]_*" [$via getName]]} {
          set mesh_via $via
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq $m8} {
            set corners [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m9} {
        dict lappend m9_straps $net $corners
        continue
      } elseif {[$box getTechLayer] ne $m8} {
        continue
      } elseif {[$box getDY] == $strap_height && [$box getDX] > $small} {
        dict lappend straps $net [list [$box yMin] [$box xMin] [$box xMax]]
      }
      lassign $corners x1 y1 x2 y2
      foreach macro $macros {
        lassign $macro left bottom right top
        if {$x2 > $left - $reach && $x1 < $right + $reach && $y2 > $bottom - $reach && $y1 < $top + $reach} {
          lappend nearby($macro) $corners
        }
      }
    }
  }
}
if {$mesh_via eq ""} { error "no M8-M9 mesh via found" }

# Straps carried across
set bridges 0
set skipped 0
foreach net {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set levels [dict create]
  foreach strap [dict get $straps $net] {
    lassign $strap y x1 x2
    dict lappend levels $y [list $x1 $x2]
  }
  foreach macro $macros {
    lassign $macro left bottom right top
    dict for {y segments} $levels {
      if {$y < $bottom || $y + $strap_height > $top} continue
      set west ""
      set east ""
      foreach segment $segments {
        lassign $segment x1 x2
        if {$x2 <= $left && ($west eq "" || $x2 > $west)} { set west $x2 }
        if {$x1 >= $right && ($east eq "" || $x1 < $east)} { set east $x1 }
      }
      if {$west eq "" && $east eq ""} continue

      # An SRAM against the core edge is crossed as far as its outermost strap of the net.
      set inner {}
      foreach strap [dict get $m9_straps $net] {
        lassign $strap x1 y1 x2 y2
        if {$x1 >= $left - $reach && $x2 <= $right + $reach && $y1 <= $y && $y2 >= $y + $strap_height} {
          lappend inner [list $x1 $x2]
        }
      }
      if {$west eq ""} {
        set start [lindex [lsort -integer -index 0 $inner] 0 0]
        set west_overlap 0
      } else {
        set start $west
        set west_overlap $overlap
      }
      if {$east eq ""} {
        set end [lindex [lsort -integer -index 1 $inner] end 1]
        set east_overlap 0
      } else {
        set end $east
        set east_overlap $overlap
      }

      set clear 1
      foreach shape $nearby($macro) {
        lassign $shape x1 y1 x2 y2
        if {$y1 == $y && $y2 == $y + $strap_height} continue
        if {$x2 > $start - $clearance && $x1 < $end + $clearance
            && $y2 > $y - $clearance && $y1 < $y + $strap_height + $clearance} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        incr skipped
        continue
      }
      odb::dbSBox_create $wire $m8 [expr {$start - $west_overlap}] $y [expr {$end + $east_overlap}] \
        [expr {$y + $strap_height}] STRIPE
      foreach strap $inner {
        lassign $strap x1 x2
        if {$x1 >= $start && $x2 <= $end} {
          odb::dbSBox_create $wire $mesh_via [expr {($x1 + $x2) / 2}] [expr {$y + $strap_height / 2}] STRIPE
        }
      }
      incr bridges
    }
  }
}
puts "pdn: $bridges M8 straps carried across the SRAMs, $skipped left cut beside stack pads"

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/3_pdn_$net.txt
}

set faults {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMax] > $keep_left && [$box xMin] < $keep_right && [$box yMin] < $keep_top} {
        lappend faults "$net shape in the keep-out at ([$box xMin], [$box yMin])"
      }
    }
  }
}

# Each rail across the keep-out's width must meet a stack at least every keepout_feed_span.
set via23 [$tech findVia VIA23]
set rails 0
foreach net {VDD VSS} {
  set feeds [dict create]
  set crossing {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        if {[$box getTechVia] eq $via23} { dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [lindex [$box getViaXY] 0] }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box xMin] < $keep_left && [$box xMax] > $keep_right} {
        lappend crossing [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  foreach y $crossing {
    incr rails
    set points {}
    if {[dict exists $feeds $y]} { set points [lsort -integer [dict get $feeds $y]] }
    set span 0
    set last ""
    foreach x $points {
      if {$x <= $keep_left} { set last $x; continue }
      if {$last eq ""} break
      set span [expr {max($span, $x - $last)}]
      set last $x
      if {$x >= $keep_right} break
    }
    if {$last eq "" || $last < $keep_right} {
      lappend faults [format "%s rail at y %.3f um has no stack on one side of the keep-out" $net [expr {$y / double($dbu)}]]
    } elseif {$span > [dbu $keepout_feed_span]} {
      lappend faults [format "%s rail at y %.3f um runs %.1f um between stacks above the keep-out" $net \
        [expr {$y / double($dbu)}] [expr {$span / double($dbu)}]]
    }
  }
}
puts "pdn: $rails rails across the keep-out's width checked for stacks every $keepout_feed_span um"

# No stack may stand on a strap that only grazes an SRAM.
set grazing_stacks 0
foreach net {VDD VSS} {
  set strips {}
  set vias {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        if {[$box getDX] < $small} { lappend vias [$box getViaXY] }
        continue
      }
      if {[$box getTechLayer] ne $m9} continue
      foreach macro $macros {
        lassign $macro left bottom right top
        set inside [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
        if {$inside > 0 && $inside < [dbu $sram_graze_width]} {
          lappend strips [list [expr {max([$box xMin], $left)}] $bottom [expr {min([$box xMax], $right)}] $top]
        }
      }
    }
  }
  foreach point $vias {
    lassign $point x y
    foreach strip $strips {
      lassign $strip left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { incr grazing_stacks }
    }
  }
}
if {$grazing_stacks} { lappend faults "$grazing_stacks stack vias on M9 straps that only graze an SRAM" }

if {[llength $faults]} {
  puts [join $faults \n]
  error "power grid: [llength $faults] faults"
}

save_stage 3_pdn
