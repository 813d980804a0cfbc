# Routing test case: keeps the cells of one window of a placed database, rebuilds the power grid
# with the flow's settings or a variant, routes globally and in detail, and writes the markers.
# Env: DB, OUT, WIN "x0 y0 x1 y1" (um), VARIANT (base, norail2, ongrid, onecut, adj), ITERS, THREADS;
# CLOCKS=1 keeps the clock nets, MACROS=1 the SRAMs inside the window. Run from the project root:
# openroad -no_init -exit scripts/route_test_case.tcl
source flow/setup.tcl
read_db $::env(DB)
apply_layer_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(WIN) wx0 wy0 wx1 wy1
set variant $::env(VARIANT)
set x0 [expr {round($wx0*$dbu)}]; set y0 [expr {round($wy0*$dbu)}]
set x1 [expr {round($wx1*$dbu)}]; set y1 [expr {round($wy1*$dbu)}]
set kept 0
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  if {[$b xMin] >= $x0 && [$b xMax] <= $x1 && [$b yMin] >= $y0 && [$b yMax] <= $y1 && ([info exists ::env(MACROS)] || ![[$inst getMaster] isBlock])} {
    incr kept; continue
  }
  odb::dbInst_destroy $inst
}
# Clock nets are left out: unbuffered at placement, they would be one net of hundreds of sinks.
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {(![info exists ::env(CLOCKS)] && [$net getSigType] eq "CLOCK") || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net; incr dropped; continue
  }
}
puts "clip: kept $kept cells, dropped $dropped nets"

# POWER GRID, rebuilt for the variant. This repeats the grid of flow/pdn.tcl, which it must follow;
# pdn.tcl is left as it is so that a pass carried in the build folder keeps its stamps.
foreach net {VDD VSS} { foreach sw [[$block findNet $net] getSWires] { odb::dbSWire_destroy $sw } }
pdngen -reset
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
set base M2
if {[string match *norail2* $variant]} {
  set base M1
} else {
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_connect -grid core -layers {M1 M2}
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {2 * $row_height}] \
  -spacing [expr {$row_height - $m8_width}] -offset $m8_offset
set pitch $m9_pitch
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $pitch -offset $m9_offset
set ongrid {}
if {[string match *ongrid* $variant]} { set ongrid {-ongrid {M3 M4 M5 M6 M7}} }
set cuts $stack_cuts
if {[string match *onecut* $variant]} { set cuts 1 }
add_pdn_connect -grid core -layers [list $base M9] -max_columns $cuts {*}$ongrid \
  -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch
if {[info exists ::env(MACROS)]} {
  define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid sram -layers {M4 M9} -max_columns $stack_cuts \
    -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
}
pdn::allow_repair_channels 1
pdngen

# ROUTING
set_routing_layers -signal M2-M7 -clock M4-M7
if {[string match *adj* $variant]} {
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.15
} else {
  set_global_routing_layer_adjustment M2-M7 0.25
}
set_thread_count $::env(THREADS)
set t0 [clock seconds]
global_route -congestion_iterations 50 -allow_congestion -verbose
puts "clip: global route [expr {[clock seconds]-$t0}] s"
set t0 [clock seconds]
detailed_route -droute_end_iter $::env(ITERS) \
  -output_drc $::env(OUT)/drc.rpt -drc_report_iter_step 1 -verbose 1
puts "clip: detailed route [expr {[clock seconds]-$t0}] s"
