yosys -import

set out_dir $::env(TRACKER_SYNTH_DIR)
set top $::env(TRACKER_SYNTH_TOP)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBERTY
# Yosys reads no gzipped Liberty, so the LVT slow corner is unpacked under build.
set cell_libs {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  set copy $out_dir/asap7sc7p5t_$group.lib
  if {![file exists $copy]} {
    exec gzip -dc $nldm/asap7sc7p5t_$group.lib.gz > $copy
  }
  lappend cell_libs $copy
}
set flop_lib $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend cell_libs $flop_lib
foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}

# RTL
set parameters {}
if {$top eq "mdp_tracker"} {
  set parameters [list -G TRACKED_LINES=$::env(TRACKER_LINES)]
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$parameters {*}$::env(TRACKER_SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# MAPPING
synth -top $top -flatten -noabc -run :fine
opt -purge
techmap
opt -fast
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use
opt
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
setundef -zero
abc -D $::env(TRACKER_ABC_DELAY) -constr $constraints {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
check -assert -mapped
tee -o $out_dir/$top.stat stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
