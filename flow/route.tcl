source flow/setup.tcl
read_db $build_dir/5_2_global_route.odb
apply_layer_rc

# DETAILED ROUTE
# The router reads the guides that the global route stage saved in the database. Its result changes
# with its thread count, so the count is fixed here whatever THREADS says. At 14 threads it took
# 33 GB by 60% of its first iteration, and was killed once for memory while CI ran beside it.
set route_threads 14
set_thread_count $route_threads
detailed_route -verbose 1 \
  -output_drc $build_dir/reports/5_2_route_drc.rpt

set markers [llength [regexp -all -inline -line {^violation type} [exec cat $build_dir/reports/5_2_route_drc.rpt]]]
puts "route: $markers router violations left"

# ANTENNA CHECK
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

save_stage 5_2_route
