# CLOCK BALANCE ON THE ROUTES
# The trunk ends at the core's centre in two roots: the clock gate tree's, behind the delay chain
# mclk_gate_delay_*, and the register tree's. The tree builder left the register tree's own delay
# buffers near the mclk pin, where it first rooted that tree, so after the trunk's rehanging the
# register tree runs from the centre south to them and north again, about 200 um. The placement
# estimate (M5's resistance) balanced both roots within about 15 ps. On run 012's global routes the
# register root's sinks arrived 95 ps after the gate root's at FF, which put 3,756 endpoints at FF
# into hold misses, 1,476 of them SRAM data inputs. This step measures both roots' sinks on the
# parasitics loaded, and lengthens the gate tree's delay chain while that brings the two closer at
# SS and at FF. On run 012's global routes eight buffers took the setup miss at SS from -180.6 to
# -83.0 ps and the hold miss at FF from -111.4 to -61.9 ps (TNS -171.5 to -16.8 ns).
# Since the tree stage sets the register root's delay buffers on their loads at the centre, the
# register root can arrive first: on run 033's global routes it led the gate root by 32.4 ps at SS
# and 19.9 ps at FF. When both gaps are negative, the step lengthens instead a chain of its own,
# mclk_regs_delay_*, between the trunk and the register root, at the root's place.

set balance_tolerance 5e-12    ;# s, both gaps within it end the step
set balance_max_buffers 16
set balance_sample 5           ;# every fifth sink is timed

# Clock pins below a pin's net: through buffers and inverters, and through clock gates if asked.
proc clock_sinks {from_pin through_gates} {
  set sinks {}
  set drivers [list $from_pin]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq "" || $net eq "NULL"} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master] || [string match INV* $master] || ($through_gates && [string match ICG* $master])} {
          if {[string match ICG* $master] && [get_property $load lib_pin_name] ne "CLK"} continue
          lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
        } elseif {[get_property $load is_clock] || [string match fakeram* $master]} {
          lappend sinks $load
        }
      }
    }
    set drivers $next
  }
  return $sinks
}

# Mean late arrival of the rising mclk edge over every n-th pin of a list, in s.
proc mean_arrival {scene pins step} {
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set pin [lindex $pins $i]
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(mclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock balance: no rising mclk arrival at [get_full_name $pin] in: $text"
    }
    set total [expr {$total + $late}]
    incr count
  }
  return [expr {$total / $count * 1e-12}]
}

proc balance_gate_tree {} {
  global balance_tolerance balance_max_buffers balance_sample
  set block [ord::get_db_block]

  # The chain's last buffer drives the gate tree's root; the trunk's last net feeds both roots.
  set chain [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match mclk_gate_delay_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {![llength $chain]} { error "clock balance: no mclk_gate_delay buffer" }
  set first [$block findInst [lindex $chain 0]]
  set trunk_net [[$first findITerm A] getNet]
  set register_roots [lmap pin [$trunk_net getITerms] {
    expr {[$pin isInputSignal] && [$pin getInst] ne $first ? $pin : [continue]}
  }]
  if {[llength $register_roots] != 1} {
    error "clock balance: expected one register root on [$trunk_net getName], found [llength $register_roots]"
  }
  set root_inst [[lindex $register_roots 0] getInst]
  set register_root [get_pins [$root_inst getName]/Y]
  set register_sinks [clock_sinks $register_root 0]

  set master [$first getMaster]
  lassign [$first getLocation] x y
  lassign [$root_inst getLocation] root_x root_y
  set register_delays 0
  set direction ""
  set lines {}
  for {set added 0} {1} {incr added} {
    set last [$block findInst [lindex $chain end]]
    set gate_sinks [clock_sinks [get_pins [$last getName]/Y] 1]
    if {[llength $register_sinks] < 100 || [llength $gate_sinks] < 100} {
      error "clock balance: [llength $register_sinks] register-root and [llength $gate_sinks] gate-root sinks found"
    }
    set gaps {}
    foreach scene {slow fast} {
      lappend gaps [expr {[mean_arrival $scene $register_sinks $balance_sample] - [mean_arrival $scene $gate_sinks $balance_sample]}]
    }
    lappend lines [format "clock balance: %2d buffers in the gate chain and %d ahead of the register root, register root later by %.1f ps at SS and %.1f ps at FF (%d and %d sinks)" \
      [llength $chain] $register_delays [expr {[lindex $gaps 0] * 1e12}] [expr {[lindex $gaps 1] * 1e12}] [llength $register_sinks] [llength $gate_sinks]]
    puts [lindex $lines end]

    # SS and FF move by different amounts for each buffer (14 and 9 ps on run 012's global routes),
    # so the chain grows while one more buffer, at the last one's step, would bring the larger of
    # the two gaps closer to zero.
    set worst [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
    if {$worst <= $balance_tolerance || $added >= $balance_max_buffers} break
    if {$added == 0} {
      if {[tcl::mathfunc::min {*}$gaps] > 0} {
        set direction gate
      } elseif {[tcl::mathfunc::max {*}$gaps] < 0} {
        set direction register
      } else {
        break
      }
    } else {
      set predicted [tcl::mathfunc::max {*}[lmap gap $gaps previous $previous_gaps {expr {abs(2 * $gap - $previous)}}]]
      if {$predicted >= $worst} break
    }
    set previous_gaps $gaps

    # One more buffer between the trunk and the register root's chain, at the root's place.
    if {$direction eq "register"} {
      set pins [lmap pin [$trunk_net getITerms] { expr {[$pin isInputSignal] && [$pin getInst] ne $first ? $pin : [continue]} }]
      set buffer [odb::dbInst_create $block $master mclk_regs_delay_$register_delays]
      $buffer setLocation $root_x $root_y
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block mclk_regs_delay_net_$register_delays]
      $new_net setSigType CLOCK
      foreach pin $pins {
        $pin disconnect
        $pin connect $new_net
      }
      [$buffer findITerm A] connect $trunk_net
      [$buffer findITerm Y] connect $new_net
      incr register_delays
      continue
    }

    # One more buffer behind the chain's last, at the chain's place; legalisation moves it.
    set net [[$last findITerm Y] getNet]
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    foreach pin $loads { $pin disconnect }
    set name mclk_gate_delay_[llength $chain]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set new_net [odb::dbNet_create $block mclk_gate_delay_net_[llength $chain]]
    $new_net setSigType CLOCK
    [$buffer findITerm Y] connect $new_net
    foreach pin $loads { $pin connect $new_net }
    lappend chain $name
  }
  return $lines
}
