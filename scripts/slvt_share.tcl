source flow/settings.tcl

set netlist [lindex $argv 0]
set channel [open $netlist]
set cells 0
set slvt 0
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(\S+)_ASAP7_75t_([A-Z]+)\s+\S+\s*\(} $line -> cell flavor]} continue
  if {[string match TAPCELL* $cell] || [string match FILLER* $cell]} continue
  incr cells
  if {$flavor eq "SL"} { incr slvt }
}
close $channel

if {!$cells} {
  puts "FAIL slvt_share: no standard cells found in $netlist"
  exit 1
}
set share [expr {double($slvt) / $cells}]
set line [format "slvt_share: %d of %d cells SLVT, %.1f%%, at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
if {$share > $slvt_share_max} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
