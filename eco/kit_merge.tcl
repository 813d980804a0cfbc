source flow/setup.tcl
read_db $build_dir/7_1_kit_replace.odb
set block [ord::get_db_block]
set db [ord::get_db]

# REPAIR EDITS
# The repair's cells and connections, made on the replaced database. Every net whose pins changed,
# or whose cells were added, resized or moved, loses its wires; the others keep theirs.
set touched {}
set counts {}
set channel [open $build_dir/eco/repair_edits.tsv]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  set fields [split $line \t]
  set kind [lindex $fields 0]
  dict incr counts $kind
  if {$kind in {add resize move}} {
    lassign $fields kind name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "kit merge: no master $master_name" }
    set inst [$block findInst $name]
    if {$kind eq "add"} {
      if {$inst ne "NULL"} { error "kit merge: $name exists already" }
      set inst [odb::dbInst_create $block $master $name]
    } elseif {$inst eq "NULL"} {
      error "kit merge: no instance $name"
    } elseif {$kind eq "resize" && ![$inst swapMaster $master]} {
      error "kit merge: $name cannot take $master_name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  } else {
    lassign $fields kind name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "kit merge: no instance $name" }
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      $term disconnect
    }
    if {$kind eq "connect"} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
      $term connect $net
      dict set touched $net_name 1
    }
  }
}
close $channel
global_connect
puts "kit merge: edits $counts"

set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
set wired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
}
puts "kit merge: [dict size $touched] nets touched, $unrouted lost their wires, $wired keep theirs"

# FILLERS
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose -report_file_name $build_dir/reports/7_2_check_placement.txt
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/7_2_$net.txt
}
write_db $build_dir/7_2_kit_repair.odb
