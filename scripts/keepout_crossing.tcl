source flow/settings.tcl

# Nets with pins low on both sides of the monitor keep-out must be routed round its north edge,
# a detour that neither placement nor its repair sees. Lists them and fails above the allowance.
set crossing_db $build_dir/4_place.odb
if {[info exists ::env(CROSSING_DB)]} { set crossing_db $::env(CROSSING_DB) }
set crossing_max [expr {[info exists ::env(CROSSING_MAX)] ? $::env(CROSSING_MAX) : 0}]
set report_file [expr {[info exists ::env(CROSSING_REPORT)] ? $::env(CROSSING_REPORT) : ""}]
set report_only [expr {[info exists ::env(CROSSING_REPORT_ONLY)] ? $::env(CROSSING_REPORT_ONLY) : 0}]
set count_clocks [expr {[info exists ::env(CROSSING_CLOCKS)] ? $::env(CROSSING_CLOCKS) : 1}]

if {![file exists $crossing_db]} {
  puts "FAIL keepout_crossing: no database $crossing_db"
  exit 1
}
read_db $crossing_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# KEEP-OUT
set die [$block getDieArea]
set die_left [um [$die xMin]]
set die_width [expr {[um [$die xMax]] - $die_left}]
set keepout_width [expr {$keepout_fraction * $die_width}]
set keepout_left [expr {$die_left + ($die_width - $keepout_width) / 2}]
set keepout_right [expr {$die_left + ($die_width + $keepout_width) / 2}]
set keepout_top [expr {[um [$die yMin]] + $keepout_width}]

proc side {x y} {
  global keepout_left keepout_right keepout_top
  if {$y >= $keepout_top} { return "" }
  if {$x <= $keepout_left} { return west }
  if {$x >= $keepout_right} { return east }
  return ""
}

# A net that reaches a register's or an SRAM's clock pin, or leaves a clock gate, is a clock net.
# Before the clock tree is built those nets span the die, so placement leaves them out.
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && $pin in {CLK clk}} { return 1 }
    if {[$iterm isOutputSignal] && [string match ICG* [$master getName]]} { return 1 }
  }
  return 0
}

# NETS
set crossing {}
set clock_crossing 0
set groups [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    switch [side [um $x] [um $y]] { west { incr west } east { incr east } }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch [side [um $x] [um $y]] { west { incr west } east { incr east } }
  }
  if {$west && $east} {
    set name [$net getName]
    if {[is_clock_net $net]} {
      incr clock_crossing
      if {!$count_clocks} continue
      set name "$name (clock)"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    lappend crossing [list $name $driver $west $east]
    regsub {[.\[].*$} [string trimleft $name \\] "" group
    dict incr groups $group
  }
}

# REPORT
set lines {}
lappend lines [format "keep-out x %.3f to %.3f um, top %.3f um, database %s" \
  $keepout_left $keepout_right $keepout_top $crossing_db]
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  lappend lines [format "group %-32s %5d" $group $count]
}
foreach entry $crossing {
  lappend lines [format "net %s driver %s west %d east %d" {*}$entry]
}
if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
}
puts [join [lrange $lines 0 20] \n]
set count [llength $crossing]
set counted [expr {$count_clocks ? "clock nets included" : "$clock_crossing clock nets left out"}]
if {$report_only} {
  puts "NOTE keepout_crossing: $count nets with pins low on both sides of the keep-out ($counted)"
  exit 0
}
if {$count > $crossing_max} {
  puts "FAIL keepout_crossing: $count nets with pins low on both sides of the keep-out, at most $crossing_max ($counted)"
  exit 1
}
puts "PASS keepout_crossing: $count nets with pins low on both sides of the keep-out, at most $crossing_max ($counted)"
