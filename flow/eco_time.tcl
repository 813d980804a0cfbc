source flow/setup.tcl
source flow/slack.tcl

# The make rule names the database to time: 5_2_route before the round, 5_3_eco after it.
set stage $::env(ECO_TIME_STAGE)
read_db $build_dir/$stage.odb
apply_layer_rc
set ::clock_tree_built 1
read_constraints constraints/mdp_func.sdc

# EXTRACTION
# extract_parasitics drops the router's patches (the small rectangles that give short wires their
# minimum area) from the database it runs on: run 013's first sign-off found 22,903 M2 minimum-area
# markers after the ECO stage had saved an extracted database. This session therefore writes the
# parasitics and its reports and never saves the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach scene {slow fast} { read_spef -corner $scene $build_dir/$stage.spef }
read_constraints_again constraints/mdp_func.sdc \
  [list foreach scene {slow fast} "read_spef -corner \$scene $build_dir/$stage.spef"]

# TIMING AND ELECTRICAL CHECKS
write_slack_report $build_dir/reports/${stage}_slack.txt
set report [open $build_dir/reports/${stage}_slack.txt a]
foreach scene {slow fast} {
  foreach delay {max min} {
    set count [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts $report "$scene $delay failing endpoints $count"
  }
}
puts $report "slew violations [sta::max_slew_violation_count]"
puts $report "capacitance violations [sta::max_capacitance_violation_count]"
close $report
puts [exec cat $build_dir/reports/${stage}_slack.txt]

# HOLD AT FF BY KIND
# Each endpoint within hold_watch of a miss at FF is counted by what it is: an SRAM input, a
# register fed straight from an input port, or any other register. Each hold cell (a delay cell,
# or a buffer named by the hold repair) is counted by what drives its chain and what the chain
# feeds, since the repair logs undercount them (149 and 122 for run 021's 10,559 cells).
set hold_watch 10                         ;# ps, in the library's time unit
proc endpoint_kind {pin from_port} {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} { return sram }
  if {$from_port} { return port_register }
  return register
}
set kinds {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $hold_watch \
    -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[get_property $end direction] ne "input"} continue
  set start [get_property $path startpoint]
  set from_port [get_property $start is_port]
  dict incr kinds [endpoint_kind $end $from_port]
}
set block [ord::get_db_block]
proc is_hold_cell {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}
proc pin_kind {inst} {
  set master [$inst getMaster]
  if {[string match fakeram* [$master getName]]} { return sram }
  if {[$master isSequential]} { return register }
  if {[string match port_buffer* [$inst getName]]} { return port }
  return logic
}
# What drives a chain of hold cells, and what the chain feeds.
proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return none }
    if {![is_hold_cell $driver]} { return [pin_kind $driver] }
    set inst $driver
  }
}
proc chain_sinks {inst} {
  set kinds {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} { lappend kinds port }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold_cell $load]} { lappend next [[$load findITerm Y] getNet] } else { lappend kinds [pin_kind $load] }
      }
    }
    set nets $next
  }
  foreach kind {sram register port logic} { if {$kind in $kinds} { return $kind } }
  return none
}
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  dict incr chains "[chain_source $inst]->[chain_sinks $inst]"
}
set report [open $build_dir/reports/${stage}_hold_kinds.txt w]
puts $report "endpoints within $hold_watch ps of a hold miss at FF: $kinds"
puts $report "hold cells by what drives and what ends their chain: [lsort -stride 2 -integer -decreasing -index 1 $chains]"
close $report
puts [exec cat $build_dir/reports/${stage}_hold_kinds.txt]
