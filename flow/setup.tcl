source flow/settings.tcl
source flow/macro_groups.tcl

set nldm $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }
set_thread_count $threads

# LIBRARIES
proc vt_name {vt} { expr {$vt eq "L" ? "LVT" : "${vt}VT"} }

proc corner_libs {vts corner} {
  global nldm
  set libs {}
  foreach vt $vts {
    set name [vt_name $vt]
    lappend libs $nldm/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
      $nldm/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $libs
}

set macro_masters {}
dict for {group spec} $macro_groups {
  if {[dict get $spec master] ni $macro_masters} { lappend macro_masters [dict get $spec master] }
}

# The port driver of the constraints is an RVT buffer, so that one library is read and never used.
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach lib [corner_libs $vt_flavors $kit] { read_liberty -corner $corner $lib }
  read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_220122.lib.gz
  foreach master $macro_masters { read_liberty -corner $corner $nldm/$master.lib }
}

# A stage that starts from a netlist reads the LEFs; later stages find them in the database.
proc read_physical_libraries {} {
  global lef_dir vt_flavors macro_masters
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach master $macro_masters { read_lef $lef_dir/$master.lef }
}

proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells { set_dont_use [get_lib_cells -quiet */$pattern] }
  set_dont_use [get_lib_cells */*_ASAP7_75t_R]
}

# PARASITICS
# The platform leaves M8 and M9 without resistance, which stops the drop analysis.
proc apply_layer_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# CONSTRAINTS
# The flow leaves scan_en and test_mode free, so that repair_design buffers their nets (case
# analysis would leave a 13,900-pin scan_en net unbuffered) and hold repair sees the shift
# paths from QN to SI. Sign-off holds both by case analysis in each mode.
set ::flow_test_free 1

# Read a mode's SDC and stop on any object that it names and the design lacks.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id msg} {
    if {[string match "*not found*" $msg]} { error "STA-$id $msg" }
    ::sta::sta_warn_plain $id $msg
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} { error "constraints $sdc: $message" }
}

# The port budgets count from the register whose clock arrives nearest the mean, and
# at_mean_arrival picks it from the timing loaded when the SDC is read. Once a stage has its
# parasitics, the SDC is therefore read again, and the parasitics loaded again after it, since
# a load set after them is timed wrongly until then. On run 016's global routes the register
# picked at the first read arrived 62 ps after the mean at SS, and the second read took setup
# at SS from -50.1 to -42.6 ps and hold at FF from +0.5 to -3.2 ps.
proc read_constraints_again {sdc parasitics} {
  read_constraints $sdc
  uplevel #0 $parasitics
}

proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "check_setup found unconstrained or unclocked objects, see $report"
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
