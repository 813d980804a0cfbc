# GLOBAL ROUTE SETTINGS
# Read by both sessions of the global route stage, so that a change restarts the stage alone.
# Share of nets, worst slack first, that the global router routes ahead of the rest. Probed on the
# balanced global route database of run 018 (10ee11b) at 3 threads: 10 gave the same routes and
# slack as the router's default (setup at SS -300.0 ps, TNS -115.8 ns before repair), 0 gave
# -513.4 ps, 30 gave -267.2 ps and TNS -79.1 ns with 14% more guide area on M7, and 60 gave -231.5
# ps but TNS -107.6 ns. After the setup repair of the second session, 30 read -56.6 ps (TNS -6.72
# ns) against the run's -68.2 ps (TNS -6.91 ns); its hold repair was not run to the end.
# Run 019 carried 30 through a full repair session: setup after repair read -40.9 ps, but the
# incremental route that follows the repair ended with overflow (GRT-0116) and stopped the stage,
# so the router's default is back until an incremental route with 30 has been seen to pass.
set critical_nets_percentage 10

# ROUTING HALO AT THE KEEP-OUT
# Every marker that run 027's detailed route left (six, after 20 iterations) sat on the monitor
# keep-out's west edge or north-west corner, spacing on M2, M4 and M5 against its obstruction, where
# wires that go round the keep-out meet the pins of the cells beside it. The global router counts
# full capacity in the gcells along its edges, so M2 to M5 lose part of it in a band round the
# west, north and east edges, and routes spread before they reach the detailed router.
set keepout_halo_width 2.16                ;# um
set keepout_halo_adjustment 0.5
proc keepout_halo {} {
  global keepout_halo_width keepout_halo_adjustment
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [$block getBlockages] 0] getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  set width $keepout_halo_width
  set bands [list \
    [list [expr {$left - $width}] 0 $left [expr {$top + $width}]] \
    [list $right 0 [expr {$right + $width}] [expr {$top + $width}]] \
    [list $left $top $right [expr {$top + $width}]]]
  foreach band $bands {
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $band -layer $layer -adjustment $keepout_halo_adjustment
    }
  }
  puts [format "keep-out halo: %.2f um bands at %.3f, %.3f and y %.3f um, adjustment %.2f on M2 to M5" \
    $width $left $right $top $keepout_halo_adjustment]
}
