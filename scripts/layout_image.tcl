read_db $::env(DB)

# A window that was never opened has no size, so the die is given as the area.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
               [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]

# LAYERS
# Every layer is hidden unless SHOW_LAYERS names it (for example "M2 M3 M4 M5 M6 M7" for the
# signal wires of a routed database).
set shown [expr {[info exists ::env(SHOW_LAYERS)] ? $::env(SHOW_LAYERS) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} { lappend options -display_option [list "Layers/$layer" false] }
}

# UNITS
# Highlight group of each unit, by the first part of the instance name. Synthesis leaves only
# the registers with names, so every unnamed cell takes the group of the first named cell that
# it feeds, found by a walk back from the registers through data pins.
set unit_groups {
  0 {^u_codec\.}
  1 {^u_correct\.}
  2 {^u_tracker\.}
  3 {^u_host_write\.}
  4 {^u_drain\.|^drain_}
  5 {^u_read_path\.}
  6 {^u_host_read\.|^host_rrsp_}
  7 {^rd_half_|^dfi_wrdata}
}

if {[info exists ::env(UNITS)] && $::env(UNITS)} {
  set queue {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {group pattern} $unit_groups {
      if {[regexp $pattern $name]} {
        set unit($name) $group
        lappend queue $inst
        break
      }
    }
  }
  set named [llength $queue]

  # Clock tree cells and clock pins stay out of the walk, so that no unit claims the tree.
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set group $unit([$inst getName])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK clk}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set output [$net getFirstOutput]
      if {$output eq "NULL"} continue
      set driver [$output getInst]
      set driver_name [$driver getName]
      if {[info exists unit($driver_name)] || [regexp {^(clk|delaybuf|mclk_)} $driver_name]} continue
      if {[[$driver getMaster] getType] ne "CORE"} continue
      set unit($driver_name) $group
      lappend queue $driver
    }
  }
  puts [format "layout_image: %d named cells, %d coloured in all" $named [llength $queue]]

  foreach name [array names unit] {
    gui::highlight_inst $name $unit($name)
  }

  # With the layers hidden the keep-out is only an empty square, so it gets a label.
  set keepout [lindex [$block getBlockages] 0]
  set box [$keepout getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  add_label -position $centre -anchor center -color white -size 24 "keep-out"

  foreach control {{Instances/Physical/Fill cell} Instances/Physical/Welltap Misc/Instances/Pins} {
    lappend options -display_option [list $control false]
  }
}

save_image -area $area -width 1200 {*}$options $::env(IMG)
exit
