source flow/setup.tcl

set stage 5_1_cts
if {[info exists ::env(CLOCK_STAGE)]} { set stage $::env(CLOCK_STAGE) }

# TYPICAL CORNER
# Sign-off judges clock-pin slew at TT, which the flow never loads. The scene is defined before the
# database is read so that the layer RC and the parasitics cover it too. define_scene warns that
# its first library is not read yet (STA-1555); read_liberty then fills the scene.
set typical_libs [concat [corner_libs $vt_flavors TT] \
  [list $nldm/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz] \
  [lmap master $macro_masters {string cat $nldm/ $master .lib}]]
define_scene typical -mode [sta::cmd_mode_name] -liberty [lindex $typical_libs 0]
foreach lib $typical_libs { read_liberty -corner typical $lib }
set scenes {slow typical fast}

read_db $build_dir/$stage.odb
apply_layer_rc
set ::clock_tree_built 1
read_constraints constraints/mdp_func.sdc
set block [ord::get_db_block]

# PARASITICS
# A routed stage brings its extracted SPEF, a stage with global routes is estimated on them, and
# a placed one is estimated as the flow does.
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  foreach scene $scenes { read_spef -corner $scene $spef }
  set parasitics extracted
} elseif {[llength [[[$block findBTerm mclk] getNet] getGuides]]} {
  estimate_parasitics -global_routing
  set parasitics global
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}
report_wns > /dev/null

# TARGETS
# On routes the limits are sign-off's. On the placement estimate the tree must leave room for what
# routing added in run 021, between its clock tree database and its global and detailed routes.
set targets {
  estimated {slew 40.0 span 25.0 port 22.0 skew_slow 74.0 skew_fast 64.0 insertion 530.0}
  global    {slew 60.0 span {} port 46.85 skew_slow 93.7 skew_fast 93.7 insertion 580.0}
  extracted {slew 60.0 span {} port 46.85 skew_slow 93.7 skew_fast 93.7 insertion 580.0}
}
set target [dict get $targets $parasitics]

# Early and late arrival of the rising clock edge at a clock pin, in ps.
proc rise_arrival {scene pin clock} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in: $text"
  }
  return [list $early $late]
}

# Worst late slew of either edge at a pin, in ps.
proc pin_slew {scene pin} {
  sta::redirect_string_begin
  report_slews -scenes $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew at [get_full_name $pin] in: $text"
  }
  return [expr {max($rise, $fall)}]
}

set results {}
proc judge {name value limit unit where} {
  global results
  if {$limit eq ""} {
    set verdict "-"
  } elseif {$value <= $limit} {
    set verdict pass
  } else {
    set verdict FAIL
  }
  set shown "-"
  if {$limit ne ""} { set shown [format "%.2f" $limit] }
  lappend results [format "%-44s %10.2f %10s %-3s  %-5s %s" $name $value $shown $unit $verdict $where]
}

set lines {}
lappend lines "Clock tree of $stage, parasitics $parasitics. Insertion is the late arrival of the rising edge at"
lappend lines "each register clock pin, and skew is the spread of those arrivals."
lappend lines ""
lappend lines [format "%-8s %-8s %6s %10s %10s %10s %10s" clock corner sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]

# REGISTERS
set register_pins {}
foreach clock {mclk cfg_clk} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {![llength $pins]} { error "clock $clock reaches no register" }
  dict set register_pins $clock $pins
  foreach scene $scenes {
    set arrivals {}
    foreach pin $pins {
      lassign [rise_arrival $scene $pin $clock] early late
      lappend arrivals $late
      dict set middle $clock $scene [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set spread $clock $scene [list $low $mean $high]
    lappend lines [format "%-8s %-8s %6d %10.1f %10.1f %10.1f %10.1f" $clock $scene [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  }
}
lassign [dict get $spread mclk slow] low mean high
judge "mclk insertion, latest register at SS" $high [dict get $target insertion] ps ""
judge "mclk skew at SS" [expr {$high - $low}] [dict get $target skew_slow] ps ""
lassign [dict get $spread mclk fast] low mean high
judge "mclk skew at FF" [expr {$high - $low}] [dict get $target skew_fast] ps ""

# PORT REGISTERS
# A register on a path from or to a port must be clocked within 5% of the period (30 ps at least)
# of the mean arrival that the port budgets count from. As at sign-off, its arrival is the middle
# of the early and the late one. Clock, reset, scan and test ports are left out.
set data_inputs [lmap port [all_inputs] {
  expr {[regexp {^(mclk|cfg_clk|mrst_n|cfg_rst_n|scan_en|test_mode|scan_in.*)$} [get_full_name $port]] ? [continue] : $port}
}]
set data_outputs [lmap port [all_outputs] {
  expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}
}]
set port_cells {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                     [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}
lappend lines ""
lappend lines [format "%-8s %-8s %6s %12s %16s  %s" clock corner ports "mean (ps)" "worst off (ps)" register]
foreach clock {mclk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  if {$clock eq "mclk"} { set limit [tcl::mathfunc::min $limit [dict get $target port]] }
  set port_pins [lmap pin [dict get $register_pins $clock] {
    expr {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}
  }]
  if {![llength $port_pins]} { error "no $clock register on a port path" }
  foreach scene $scenes {
    set mean [mean_clock_arrival $clock $scene]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $port_pins {
      set offset [expr {[dict get $middle $clock $scene [get_full_name $pin]] - $mean}]
      if {abs($offset) > $limit} { incr over }
      if {abs($offset) > abs($worst)} { set worst $offset; set worst_pin [get_full_name $pin] }
    }
    lappend lines [format "%-8s %-8s %6d %12.1f %16.1f  %s" $clock $scene [llength $port_pins] $mean $worst $worst_pin]
    judge "$clock port registers off the mean at [dict get {slow SS typical TT fast FF} $scene]" \
      [expr {abs($worst)}] $limit ps "$over over, worst $worst_pin"
  }
}

# CLOCK PIN SLEW AND LEAF SPAN
# Run 021's routed leaves reached 178.65 ps at TT where the estimate read 42.5 ps, and every one
# over 60 ps spanned more than 30 um. So on the estimate each leaf net's span is held as well.
set slew_pins [concat {*}[dict values $register_pins]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slew_pins [get_pins [$inst getName]/clk] }
}
set worst_slew 0.0
set over 0
foreach pin $slew_pins {
  set slew [pin_slew typical $pin]
  if {$slew > 60.0} { incr over }
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
}
judge "clock pin slew at TT" $worst_slew [dict get $target slew] ps \
  "$over of [llength $slew_pins] over 60 ps, worst $worst_pin"

set leaf_nets {}
foreach pin $slew_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set leaf_nets [$net getName] $net
}
set widest 0
set wide 0
foreach net [dict values $leaf_nets] {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    set box [$pin getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > round(25.0 * [$block getDbUnitsPerMicron])} { incr wide }
  if {$span > $widest} { set widest $span; set widest_net [$net getName] }
}
judge "clock leaf span, half-perimeter" [expr {double($widest) / [$block getDbUnitsPerMicron]}] \
  [dict get $target span] um "$wide of [dict size $leaf_nets] leaf nets over 25 um, widest $widest_net"

# SRAMS
# Each SRAM hangs on a leaf of the register tree, so its clock should arrive near the mean.
lappend lines ""
lappend lines [format "%-24s %-8s %12s %16s" SRAM corner "arrival (ps)" "from mean (ps)"]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set pin [get_pins $inst/clk]
  foreach scene {slow fast} {
    set arrival [lindex [rise_arrival $scene $pin mclk] 1]
    lappend lines [format "%-24s %-8s %12.1f %16.1f" $inst $scene $arrival [expr {$arrival - [lindex [dict get $spread mclk $scene] 1]}]]
  }
}

# VERDICT
lappend lines ""
lappend lines [format "%-44s %10s %10s %-3s  %-5s %s" target measured limit "" "" ""]
lappend lines {*}$results
set missed [llength [lsearch -all $results "* FAIL *"]]
lappend lines "" "clock report: $missed of [llength $results] targets missed ($parasitics)"

set report $build_dir/reports/${stage}_clocks.txt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
# The flow's own stages only report, so that a missed target does not stop a release pass before
# sign-off; the sign-off runner calls the report on the final database without CLOCK_REPORT_ONLY.
if {$missed && ![info exists ::env(CLOCK_REPORT_ONLY)]} { error "clock report: $missed targets missed, see $report" }
