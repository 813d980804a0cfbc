set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_flop [lindex $scan_flop_map 1]
set scan_chain_count 16
set cfg_chain 15

# An uphill step, into a leaf clocked later than the one it leaves, is a hold path with the skew
# against it. The path search prices each ps of it at skew_weight um of wire. In a trial on run
# 026's placement this cut the SI pins under the hold margin from 3,874 to 743 before the hold
# repair, for 26% more wire from flop to flop.
set skew_free 0.0                          ;# ps at FF
set skew_weight 2.0                        ;# um per ps
set scan_wire_growth_max 1.10              ;# SI net half-perimeter, after over before

# CHAIN TRACE
# A chain is followed back from its scan_out bit. Placement's repair may have put buffers on the
# way from a QN to the next SI, and the port buffers stand at both ends.
proc scan_driver {net} {
  global scan_flop
  for {set depth 0} {$depth < 1024} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan reorder: net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ${scan_flop}_* $master_name] && [[$driver getMTerm] getName] eq "QN"} { return [list flop $inst] }
    if {![regexp {^(BUF|HB)} $master_name]} {
      error "scan reorder: net [$net getName] is driven by [$inst getName] ($master_name)"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { error "scan reorder: buffer [$inst getName] has no input net" }
  }
  error "scan reorder: no driver within 1024 buffers of [$net getName]"
}

proc pin_point {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Half-perimeter of the nets that hold an SI pin, in um.
proc scan_wire {} {
  global block dbu scan_flop
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match ${scan_flop}_* [[$inst getMaster] getName]]} continue
    dict set nets [[$inst findITerm SI] getNet] 1
  }
  set total 0
  foreach net [dict keys $nets] {
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [pin_point $pin] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr total [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  expr {double($total) / $dbu}
}

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  set net $out_net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan reorder: scan_out\[$chain\] has no driver" }
    set inst [$driver getInst]
    if {[string match ${scan_flop}_* [[$inst getMaster] getName]]} break
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { error "scan reorder: scan_out\[$chain\] is driven through [$inst getName]" }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  if {$tail eq ""} { error "scan reorder: scan_out\[$chain\] has no buffer" }

  set flops {}
  while {1} {
    set flops [linsert $flops 0 $inst]
    lassign [scan_driver [[$inst findITerm SI] getNet]] kind inst
    if {$kind eq "port"} break
    if {[llength $flops] > 20000} { error "scan reorder: chain $chain loops" }
  }
  if {[$inst getName] ne "scan_in\[$chain\]"} { error "scan reorder: chain $chain starts at [$inst getName]" }
  dict set chains $chain [dict create flops $flops tail $tail head [[[lindex $flops 0] findITerm SI] getNet]]
}

# Every scan flop on exactly one chain
set on_chain {}
dict for {chain spec} $chains {
  foreach inst [dict get $spec flops] {
    if {[dict exists $on_chain $inst]} { error "scan reorder: [$inst getName] is on chains [dict get $on_chain $inst] and $chain" }
    dict set on_chain $inst $chain
  }
}
set off_chain {}
foreach inst [$block getInsts] {
  if {[string match ${scan_flop}_* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} { lappend off_chain [$inst getName] }
}
if {[llength $off_chain]} { error "scan reorder: [llength $off_chain] scan flops on no chain, [lrange $off_chain 0 2]" }

# The stitched order stays on record for checks on 4_place.odb.
set report [open $build_dir/reports/4_scan_chains.txt w]
puts $report "chain position instance parity"
dict for {chain spec} $chains {
  set position 0
  foreach inst [dict get $spec flops] {
    puts $report "$chain $position [$inst getName] [expr {($position + 1) % 2}]"
    incr position
  }
}
close $report

# LEAF ARRIVALS
# Every flop of one leaf net shares its clock, so one clock pin stands for the leaf.
proc leaf_arrival {inst} {
  sta::redirect_string_begin
  report_arrival -scene fast -digits 3 [get_pins [$inst getName]/CLK]
  set text [sta::redirect_string_end]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "scan reorder: no rising clock arrival at [$inst getName]/CLK"
  }
  expr {($early + $late) / 2}
}

set leaf_arrivals {}
dict for {chain spec} $chains {
  foreach inst [dict get $spec flops] {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_arrivals $leaf]} { dict set leaf_arrivals $leaf [leaf_arrival $inst] }
  }
}

# PATH THROUGH THE LEAVES
# Nodes 0 and count+1 are the chain's ends, the rest are leaf groups. The ends have no arrival, so
# steps to and from them cost wire only.
proc step_cost {from to} {
  upvar 1 node_x node_x node_y node_y node_arrival node_arrival
  global skew_free skew_weight dbu
  set cost [expr {double(abs($node_x($to) - $node_x($from)) + abs($node_y($to) - $node_y($from))) / $dbu}]
  if {[info exists node_arrival($from)] && [info exists node_arrival($to)]} {
    set uphill [expr {$node_arrival($to) - $node_arrival($from) - $skew_free}]
    if {$uphill > 0} { set cost [expr {$cost + $skew_weight * $uphill}] }
  }
  return $cost
}

# 2-opt and single moves over an open path whose ends stay put. Steps are not symmetric, so a
# reversed stretch is priced from the sums of its backward steps.
proc improve_path {order} {
  upvar 1 node_x node_x node_y node_y node_arrival node_arrival
  set count [llength $order]
  for {set pass 0} {$pass < 2000} {incr pass} {
    set sum_forward(0) 0.0
    set sum_backward(0) 0.0
    for {set i 0} {$i < $count - 1} {incr i} {
      set forward($i) [step_cost [lindex $order $i] [lindex $order $i+1]]
      set backward($i) [step_cost [lindex $order $i+1] [lindex $order $i]]
      set sum_forward([expr {$i + 1}]) [expr {$sum_forward($i) + $forward($i)}]
      set sum_backward([expr {$i + 1}]) [expr {$sum_backward($i) + $backward($i)}]
    }

    # Reverse order[i+1..j]
    set best -1e-6
    set best_move {}
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $order $i]
      set b [lindex $order $i+1]
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set c [lindex $order $j]
        set d [lindex $order $j+1]
        set change [expr {[step_cost $a $c] + $sum_backward($j) - $sum_backward([expr {$i + 1}]) + [step_cost $b $d]
                          - $sum_forward([expr {$j + 1}]) + $sum_forward($i)}]
        if {$change < $best} {
          set best $change
          set best_move [list $i $j]
        }
      }
    }
    if {[llength $best_move]} {
      lassign $best_move i j
      set order [concat [lrange $order 0 $i] [lreverse [lrange $order $i+1 $j]] [lrange $order $j+1 end]]
      continue
    }

    # Move order[i] between order[j] and order[j+1]
    set moved 0
    for {set i 1} {$i < $count - 1 && !$moved} {incr i} {
      set node [lindex $order $i]
      set removed [expr {$forward([expr {$i - 1}]) + $forward($i) - [step_cost [lindex $order $i-1] [lindex $order $i+1]]}]
      for {set j 0} {$j < $count - 1} {incr j} {
        if {$j == $i || $j == $i - 1} continue
        set added [expr {[step_cost [lindex $order $j] $node] + [step_cost $node [lindex $order $j+1]] - $forward($j)}]
        if {$added - $removed < -1e-6} {
          set order [linsert [lreplace $order $i $i] [expr {$j < $i ? $j + 1 : $j}] $node]
          set moved 1
          break
        }
      }
    }
    if {!$moved} break
  }
  return $order
}

# Units keep a synchronizer's first stage right ahead of its second, as stitched.
proc is_first_stage {inst} {
  regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$|$)} [$inst getName]
}

proc chain_length {flops} {
  global dbu
  set total 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [inst_point $from] from_x from_y
    lassign [inst_point $to] to_x to_y
    incr total [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  }
  expr {double($total) / $dbu}
}

proc leaf_steps {flops} {
  global leaf_arrivals skew_free
  set changes 0
  set uphill 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set from_leaf [[$from findITerm CLK] getNet]
    set to_leaf [[$to findITerm CLK] getNet]
    if {$from_leaf eq $to_leaf} continue
    incr changes
    if {[dict get $leaf_arrivals $to_leaf] - [dict get $leaf_arrivals $from_leaf] > $skew_free} { incr uphill }
  }
  list $changes $uphill
}

# LEAVES TO CHAINS
# A leaf that stands across two x strips would be visited by both chains. The mclk units are
# therefore dealt to chains 0 to 14 again, leaf by leaf in the order of the leaves' mean x, to the
# lengths that stitching gave, so that at most one leaf is shared at each strip boundary. The
# cfg_clk chain keeps its own flops.
proc chain_units {flops} {
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set inst [lindex $flops $i]
    if {[is_first_stage $inst]} {
      lappend units [list $inst [lindex $flops [incr i]]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc unit_leaf {unit} { [[lindex $unit 0] findITerm CLK] getNet }

set chain_units {}
set mclk_units {}
dict for {chain spec} $chains {
  set units [chain_units [dict get $spec flops]]
  if {$chain == $cfg_chain} {
    dict set chain_units $chain $units
  } else {
    lappend mclk_units {*}$units
  }
}

set leaf_x {}
foreach unit $mclk_units {
  dict lappend leaf_x [unit_leaf $unit] [lindex [inst_point [lindex $unit 0]] 0]
}
set keyed {}
foreach unit $mclk_units {
  set xs [dict get $leaf_x [unit_leaf $unit]]
  lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [[unit_leaf $unit] getName] \
    [lindex [inst_point [lindex $unit 0]] 0] $unit]
}
set dealt [lmap entry [lsort -real -index 0 [lsort -dictionary -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]

set moved_flops 0
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
  set target [llength [dict get $chains $chain flops]]
  set units {}
  set filled 0
  while {$filled < $target} {
    if {![llength $dealt]} { error "scan reorder: too few mclk flops for chain $chain" }
    set index 0
    if {$filled + [llength [lindex $dealt 0]] > $target} {
      set index [lsearch -exact -index 0 [lmap unit $dealt {list [llength $unit]}] 1]
      if {$index < 0} { error "scan reorder: no single flop left to fill chain $chain" }
    }
    set unit [lindex $dealt $index]
    set dealt [lreplace $dealt $index $index]
    lappend units $unit
    incr filled [llength $unit]
  }
  dict set chain_units $chain $units
  set old [dict create]
  foreach inst [dict get $chains $chain flops] { dict set old $inst 1 }
  foreach unit $units {
    foreach inst $unit { if {![dict exists $old $inst]} { incr moved_flops } }
  }
}
if {[llength $dealt]} { error "scan reorder: [llength $dealt] mclk units left over" }

# Units of one leaf from a point towards the next leaf, by the same search without arrivals.
proc leaf_order {units from to} {
  lassign $from node_x(0) node_y(0)
  set end [expr {[llength $units] + 1}]
  lassign $to node_x($end) node_y($end)
  set order 0
  set node 1
  foreach unit $units {
    lassign [inst_point [lindex $unit 0]] node_x($node) node_y($node)
    lappend order $node
    incr node
  }
  lappend order $end
  lmap node [lrange [improve_path $order] 1 end-1] {lindex $units $node-1}
}

# CHAIN ORDER
set wire_before [scan_wire]
set new_chains {}
set totals {0 0 0 0 0 0}
dict for {chain spec} $chains {
  set flops [dict get $spec flops]
  set units [dict get $chain_units $chain]

  # Leaf groups start in y order, along the strip.
  set groups {}
  foreach unit $units { dict lappend groups [unit_leaf $unit] $unit }

  unset -nocomplain node_x
  unset -nocomplain node_y
  unset -nocomplain node_arrival
  unset -nocomplain group_units
  set count [dict size $groups]
  set head_driver [[dict get $spec head] getFirstOutput]
  if {$head_driver eq "NULL"} { error "scan reorder: chain $chain has no driver at its head" }
  lassign [inst_point [$head_driver getInst]] node_x(0) node_y(0)
  set end [expr {$count + 1}]
  lassign [inst_point [[dict get $spec tail] getInst]] node_x($end) node_y($end)
  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      lassign [inst_point [lindex $unit 0]] unit_x unit_y
      incr sum_x $unit_x
      incr sum_y $unit_y
    }
    lappend keyed [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf $members]
  }
  set node 1
  foreach entry [lsort -integer -index 1 $keyed] {
    lassign $entry node_x($node) node_y($node) leaf group_units($node)
    set node_arrival($node) [dict get $leaf_arrivals $leaf]
    incr node
  }
  set start_order {}
  for {set node 0} {$node <= $end} {incr node} { lappend start_order $node }
  set order [improve_path $start_order]

  # Units of one leaf run from the last unit placed towards the next leaf.
  set new_flops {}
  set last [list $node_x(0) $node_y(0)]
  for {set i 1} {$i <= $count} {incr i} {
    set next [lindex $order $i+1]
    lappend new_flops {*}[concat {*}[leaf_order $group_units([lindex $order $i]) $last [list $node_x($next) $node_y($next)]]]
    set last [inst_point [lindex $new_flops end]]
  }
  if {[lsort $new_flops] ne [lsort [concat {*}$units]]} { error "scan reorder: chain $chain lost or gained flops" }
  if {[is_first_stage [lindex $new_flops end]]} { error "scan reorder: chain $chain would end on [[lindex $new_flops end] getName]" }

  lassign [leaf_steps $flops] old_changes old_uphill
  lassign [leaf_steps $new_flops] new_changes new_uphill
  set old_length [chain_length $flops]
  set new_length [chain_length $new_flops]
  set totals [lmap total $totals value [list $old_changes $new_changes $old_uphill $new_uphill $old_length $new_length] {expr {$total + $value}}]
  puts [format "scan reorder: chain %2d, %3d flops on %3d leaves, leaf changes %3d to %3d, uphill %3d to %3d, flop to flop %.0f to %.0f um" \
    $chain [llength $new_flops] $count $old_changes $new_changes $old_uphill $new_uphill $old_length $new_length]
  dict set new_chains $chain $new_flops
}

# RESTITCH
# Each SI moves onto its new predecessor's QN net. Buffers left driving nothing go, and so does
# any net left with a driver alone.
set loose_nets {}
dict for {chain new_flops} $new_chains {
  set spec [dict get $chains $chain]
  set net [dict get $spec head]
  foreach inst $new_flops {
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne $net} {
      $scan_input disconnect
      $scan_input connect $net
      lappend loose_nets $old_net
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_reorder_${chain}_[$output getId]]
      $output connect $net
    }
  }
  set tail [dict get $spec tail]
  if {[$tail getNet] ne $net} {
    lappend loose_nets [$tail getNet]
    $tail disconnect
    $tail connect $net
  }
}

set removed_buffers 0
set removed_nets 0
while {[llength $loose_nets]} {
  set next {}
  foreach net [lsort -unique $loose_nets] {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed_buffers
        if {$input_net ne "NULL"} { lappend next $input_net }
      } else {
        $driver disconnect
      }
    }
    odb::dbNet_destroy $net
    incr removed_nets
  }
  set loose_nets $next
}

# REPORT
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain position instance parity"
dict for {chain new_flops} $new_chains {
  set position 0
  foreach inst $new_flops {
    puts $report "$chain $position [$inst getName] [expr {($position + 1) % 2}]"
    incr position
  }
}
close $report

set wire_after [scan_wire]
lassign $totals old_changes new_changes old_uphill new_uphill old_length new_length
puts [format "scan reorder: leaf changes %d to %d, uphill over %.0f ps %d to %d, flop to flop %.0f to %.0f um, %d flops changed chains, %d buffers and %d nets removed" \
  $old_changes $new_changes $skew_free $old_uphill $new_uphill $old_length $new_length $moved_flops $removed_buffers $removed_nets]
puts [format "scan reorder: SI nets %.0f um to %.0f um half-perimeter (%+.1f%%)" \
  $wire_before $wire_after [expr {100.0 * ($wire_after / $wire_before - 1)}]]
if {$wire_after > $scan_wire_growth_max * $wire_before} {
  error [format "scan reorder: SI nets grew by more than %.0f%%" [expr {100 * ($scan_wire_growth_max - 1)}]]
}
