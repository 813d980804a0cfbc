# PORT BUFFERS AND TIE CELLS
# Run 013's sign-off found 23 ports whose nets meet logic with no buffer between, and a slew of
# 4.32 ns on one tie cell's net: synthesis gives each tie value one cell, which drove 173 loads.
# Each tie load now gets its own tie cell, and each data port a buffer of its own.

# Each load of a tie net beyond the first gets a tie cell of its own, placed at the load's cell;
# legalisation moves it into a row. repair_tie_fanout left the 189 loads of run 013's tie-low net
# on the one cell.
proc split_tie_nets {} {
  global tie_low tie_high
  set block [ord::get_db_block]
  set added 0
  foreach spec [list $tie_low $tie_high] {
    lassign $spec cell port
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "port buffers: no master $cell" }
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} continue
      set net [[$inst findITerm $port] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads [lmap pin [$net getITerms] { expr {[$pin getInst] ne $inst ? $pin : [continue]} }]
      foreach load [lrange $loads 1 end] {
        set tie [odb::dbInst_create $block $master tie_split_$added]
        $tie setLocation {*}[[$load getInst] getLocation]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block tie_split_net_$added]
        [$tie findITerm $port] connect $tie_net
        $load disconnect
        $load connect $tie_net
        incr added
      }
    }
  }
  puts "port buffers: $added tie cells added, one for each tie load"
  return $added
}

# A port meets logic when its net holds a pin of any cell other than a buffer. Such a port gets a
# buffer of its own: an input's buffer drives every load, an output's is driven by every driver.
proc buffer_bare_ports {} {
  global pass_buffer
  lassign $pass_buffer buffer_cell buffer_in buffer_out
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} { error "port buffers: no master $buffer_cell" }

  # Clock ports are left to the clock tree.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }

  set buffered {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue

    # The buffer stands at the port; legalisation moves it into a row.
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index [llength $buffered]
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block port_buffer_net_$index]
    set pins [$net getITerms]
    foreach iterm $pins { $iterm disconnect }
    foreach iterm $pins { $iterm connect $inner }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm $buffer_in] connect $net
      [$buffer findITerm $buffer_out] connect $inner
    } else {
      [$buffer findITerm $buffer_in] connect $inner
      [$buffer findITerm $buffer_out] connect $net
    }
    lappend buffered $name
  }
  puts "port buffers: [llength $buffered] ports buffered: [join $buffered {, }]"
  return $buffered
}
