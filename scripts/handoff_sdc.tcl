source flow/setup.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
read_db $::env(HANDOFF_DB)

# The flow leaves scan_en and test_mode free; the hand-off holds them by case analysis as sign-off
# does. The port budgets follow the extracted clock arrival, so the SDC is read again once the
# parasitics are in and then written out as plain constraints.
set ::flow_test_free 0
set ::clock_tree_built 1
read_constraints constraints/mdp_$mode.sdc
set parasitics [list foreach scene {slow fast} "read_spef -corner \$scene $handoff/mdp_SS.spef"]
uplevel #0 $parasitics
read_constraints_again constraints/mdp_$mode.sdc $parasitics
write_sdc -no_timestamp $handoff/mdp_$mode.sdc

# The timing models take the SDC without the port driver, which write_timing_model would count
# into every arc.
set reader [open $handoff/mdp_$mode.sdc]
set writer [open $handoff/mdp_${mode}_model.sdc w]
set dropped 0
foreach line [split [read $reader] \n] {
  if {[string match "set_driving_cell *" $line]} { incr dropped; continue }
  puts $writer $line
}
close $reader
close $writer
if {!$dropped} { error "handoff: no set_driving_cell found in $handoff/mdp_$mode.sdc" }
puts "handoff: $mode constraints written, $dropped set_driving_cell lines left out of the model's copy"
