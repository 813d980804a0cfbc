yosys -import
source flow/settings.tcl

set out_dir $build_dir/synth
set lib_dir $build_dir/lib
file mkdir $out_dir $lib_dir

# LIBERTY
# Yosys and ABC read no gzipped Liberty, so the slow corner is unpacked under build.
proc unpacked {path lib_dir} {
  if {[file extension $path] ne ".gz"} { return $path }
  set copy $lib_dir/[file rootname [file tail $path]]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $path]} {
    exec gzip -dc $path > $copy
  }
  return $copy
}

set nldm $platform_dir/lib/NLDM
set cell_libs {}
foreach vt $vt_flavors {
  set name [expr {$vt eq "L" ? "LVT" : "${vt}VT"}]
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend cell_libs [unpacked $nldm/asap7sc7p5t_[format $group $name] $lib_dir]
  }
}
set flop_lib [lsearch -inline $cell_libs *SEQ_LVT_SS*]
set macro_libs {}
dict for {group spec} $macro_groups {
  set lib $nldm/[dict get $spec master].lib
  if {$lib ni $macro_libs} { lappend macro_libs $lib }
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

set dont_use {}
foreach pattern $dont_use_cells { lappend dont_use -dont_use $pattern }
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }

# RTL
set rtl_files $::env(MDP_RTL)
# The GF helpers unroll nested loops far past slang's default budget of 4000 iterations.
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --unroll-limit=$unroll_limit --top $top {*}$rtl_files
# Initial values are dropped: the kit's flops power up unknown and the resets set every state.
setattr -unset init
hierarchy -check -top $top
design -save elaborated

# CELLS PER MODULE
# A quick mapping with the hierarchy kept, only to count cells by unit.
synth -top $top -noabc
dfflibmap -liberty $flop_lib {*}$dont_use
abc {*}$liberty_args {*}$dont_use
opt_clean
tee -o $out_dir/cells_by_module.txt stat {*}$liberty_args
design -load elaborated

# ARRAYS
# The RTL's arrays become one flop per word and bit before synthesis can merge their write ports
# or fold their registers into read ports. Merged ports gave wide words under new names (first_count[0][3]
# for first_count[1][1]), and the sign-off rtl check on run 010's netlist then left 129 registers
# unpaired and 5,028 unproved.
yosys proc
flatten
opt_clean
memory_collect
memory_map
opt_clean

# GENERIC GATES
# State machines keep their RTL encoding. Recoded to one-hot, u_drain.stage took the RTL's bit
# names with other meanings, and every register that reads it then failed the rtl check.
synth -top $top -flatten -noabc -nofsm
opt -purge

# FLOPS
# Registers take the names of the wires they drive, which equivalence matches on.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# LOGIC
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
setundef -zero
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped
set stat_args $liberty_args
foreach lib $macro_libs { lappend stat_args -liberty $lib }
tee -o $out_dir/stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
