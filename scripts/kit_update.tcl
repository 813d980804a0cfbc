# Kit update procs for sessions that already sourced flow/setup.tcl.

set kit_cap_scale 1.12
set kit_cap_layers {M1 M2 M3 M4 M5 M6 M7}

# The barred cells and their replacements, from the list that scripts/kit_update.py writes.
proc kit_banned {file} {
  set banned {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] cell reason kind replacement
    dict set banned $cell [list $kind $replacement]
  }
  close $channel
  if {![dict size $banned]} { error "kit update: no barred cell in $file" }
  return $banned
}

proc kit_update_dont_use {file} {
  set count 0
  dict for {cell entry} [kit_banned $file] {
    set cells [get_lib_cells -quiet */$cell]
    if {[llength $cells]} {
      set_dont_use $cells
      incr count [llength $cells]
    }
  }
  puts "kit update: $count library cells set dont_use"
}

# PARASITICS
# The platform's figures with wire capacitance raised on M1 to M7, resistance as it was. The
# averages of set_wire_rc cover the same layers, so they rise too. M8 and M9 get the flow's
# resistance, as in apply_layer_rc.
proc kit_update_layer_rc {} {
  global platform_dir kit_cap_scale kit_cap_layers
  set channel [open $platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set scaled 0
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
      if {$layer in $kit_cap_layers} {
        set cap [expr {$cap * $kit_cap_scale}]
        incr scaled
      }
      set_layer_rc -layer $layer -resistance $res -capacitance $cap
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
      set_wire_rc $kind -resistance $res -capacitance [expr {$cap * $kit_cap_scale}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via} $line]} {
      eval $line
    }
  }
  if {$scaled != [llength $kit_cap_layers]} {
    error "kit update: $scaled of [llength $kit_cap_layers] layers found in setRC.tcl"
  }
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  puts "kit update: capacitance of $kit_cap_layers scaled by $kit_cap_scale"
}
