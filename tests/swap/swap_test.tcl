# A register-to-register path through a clock buffer fails setup at SS by about 15 ps. Every
# data cell on it must be picked for the SLVT swap, and the clock buffer never.
source flow/setup.tcl
source flow/eco_swap_pick.tcl
read_physical_libraries
read_verilog tests/cases/eco_swap/clock_path.v
link_design clock_path
apply_dont_use
read_sdc tests/cases/eco_swap/clock_path.sdc

lassign [swap_picks [ord::get_db_block] 10] chosen failing
set picked [lsort [dict keys $chosen]]
puts "swap test: $failing LVT cells on failing paths, picked: $picked"

set expected [list launch]
for {set i 0} {$i < 12} {incr i} { lappend expected chain_$i }
set faults {}
if {[dict exists $chosen clock_buffer]} { lappend faults "the clock buffer was picked" }
foreach name $expected {
  if {![dict exists $chosen $name]} { lappend faults "$name was not picked" }
}
if {$failing != [llength $expected] + 1} { lappend faults "$failing cells on failing paths, expected [expr {[llength $expected] + 1}]" }
if {[llength $faults]} {
  puts "swap test: FAIL, [join $faults {, }]"
  exit 1
}
puts "swap test: PASS"
