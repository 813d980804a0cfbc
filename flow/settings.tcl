set top mdp
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# SYNTHESIS
set unroll_limit 1000000
set vt_flavors {L SL}                      ;# the first gives flops and clock buffers
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set abc_delay_ps 850                        ;# mclk less room for wires and setup
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set slvt_share_max 0.25
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# MACROS
# Each group is found by master and by the wrapper instance name in the macro's path.
set macro_groups {
  wbuf    {master fakeram7_64x256 count 3 match *wbuf*}
  rmbuf   {master fakeram7_64x256 count 3 match *rmbuf*}
  region  {master fakeram7_256x32 count 1 match *region*}
  clientq {master fakeram7_128x64 count 1 match *clientq*}
  capture {master fakeram_256x128 count 1 match *capture*}
}

# FLOORPLAN
set die_outline {234.144 180.36}           ;# um, fixed at RTL freeze
set utilization 0.54                       ;# starting target, held by the floorplan check
set aspect_ratio 1.3                       ;# die width over height
set core_margin 1.08                       ;# die edge to core, four rows
set keepout_fraction 0.25                  ;# of the south edge, width and depth
set pin_face_clearance 12.0                ;# free strip in front of a macro's pins
set macro_halo 2.0                         ;# rows cut around macros
set keepout_row_gap 4                      ;# sites between a row's end and the keep-out
set site_width 0.054
set row_height 0.27
set scan_flop_map {DFFHQNx1 SDFHx1}

# PINS
set pin_layer_horizontal M4                ;# west and east edges
set pin_layer_vertical M5                  ;# south and north edges
set pin_length 0.2
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set all_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# POWER GRID
set rail_width 0.018
set m8_width 0.08                          ;# one strap between each pair of rails
set m8_offset 0.135                         ;# um, each M8 strap 55 nm clear of the stack pads beside it
set m9_width 1.6
set m9_pitch 5.4                           ;# each net
set m9_offset 1.35
set mesh_cut_pitch 0.114
set stack_cuts 1                           ;# cut columns of a via stack: one keeps its pads small
set stack_cut_pitch 0.1                    ;# um, V8 cuts of 40 nm need 57 nm between them
set sram_graze_width 0.2                   ;# um, a strap overlapping an SRAM by less gets no stacks
set sram_pad_clearance 0.075               ;# um, M8 strap over an SRAM to a stack pad, as in the mesh
set keepout_m9_clearance 0.2               ;# um, feed strap ends above the keep-out
set m9_obstruction_spacing 1.0             ;# um, pdngen's spacing of the 1.6 um straps to an obstruction
set keepout_feed_span 22.0                 ;# um, longest rail run between stacks above the keep-out

# PLACEMENT
set threads 8
set dataflow_fences 0                      ;# fences round the keep-out, off after run 025's trials
set place_density 0.62
