source flow/settings.tcl
source flow/macro_groups.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set nldm $platform_dir/lib/NLDM
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }
set_thread_count $threads

# LIBRARIES OF ONE CORNER
# One corner is loaded, so that each model carries its own clock-to-output.
foreach vt $vt_flavors {
  set name [expr {$vt eq "L" ? "LVT" : "${vt}VT"}]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $nldm/asap7sc7p5t_${group}_${name}_${corner}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]
foreach master [lsort -unique [lmap {group spec} $macro_groups { dict get $spec master }]] {
  read_liberty $nldm/$master.lib
}

read_db $::env(HANDOFF_DB)
read_sdc $handoff/mdp_func_model.sdc
read_spef $handoff/mdp_$corner.spef
write_timing_model -library_name mdp_$corner -cell_name mdp $handoff/mdp_$corner.lib
puts "handoff: timing model at $corner written"
