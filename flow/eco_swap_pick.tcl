# SWAP PICKS
# The SLVT twin of a cell's master, or "" where the master is not LVT or the twin is barred.
proc slvt_twin {inst} {
  global dont_use_cells
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} { return "" }
  foreach pattern $dont_use_cells { if {[string match $pattern $twin]} { return "" } }
  set cells [get_lib_cells -quiet */$twin]
  if {![llength $cells]} { return "" }
  return [get_full_name [lindex $cells 0]]
}

# Each LVT cell with an output on a failing setup path at SS, and its twin. A cell stays when
# any output has less than guard of hold slack, or carries a clock. A faster clock buffer moves
# the clock of every register and port budget behind it, and the hold of those paths is not
# seen at its own outputs.
proc swap_picks {block guard} {
  set chosen {}
  set failing 0
  foreach inst [$block getInsts] {
    set twin [slvt_twin $inst]
    if {$twin eq ""} continue
    set fails 0
    set keep 1
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$setup ne "" && $setup < 0} { set fails 1 }
      if {$hold ne "" && $hold < $guard} { set keep 0 }
      if {[llength [get_property $pin clocks]]} { set keep 0 }
    }
    incr failing $fails
    if {$fails && $keep} { dict set chosen [$inst getName] $twin }
  }
  list $chosen $failing
}
