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

# Rows that no M9 strap of a net crosses are only reported here, since the stock repair would
# add straps. check_power_grid below fails the stage on any rail left unconnected.
pdn::allow_repair_channels 1
pdngen

# SRAM EDGES
# An M9 strap that overlaps an SRAM's edge by a sliver (0.098 um at u_region_table) crosses the
# ends of its M4 pins, and the macro grid drops a stack there. The stack's M8 pad is stretched to
# the M8 minimum area (0.188 um long), so it sticks out of the SRAM and ends 19 nm from the mesh
# strap that pdngen cuts 40 nm short of the SRAM, which the kit deck flags as M8.S.5 (run 021:
# three markers at x 46.30 um). Every stack on such a strap is removed, and the straps further
# over the SRAM feed it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
proc dbu {microns} { expr {round($microns * $::dbu)} }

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

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/3_pdn_$net.txt
}

set faults {}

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
