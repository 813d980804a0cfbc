# Writes what the ECO checks compare: instances, macros, supply wiring, pins and outline.
set database $::env(ECO_DUMP_DB)
set output $::env(ECO_DUMP_OUT)
read_db $database
set block [ord::get_db_block]
set channel [open $output w]

# OUTLINE
set die [$block getDieArea]
puts $channel [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
set core [$block getCoreArea]
puts $channel [join [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \t]

# INSTANCES
# Kind is macro, filler, tap or cell, from the master's LEF class.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_SPACER"} {
    set kind filler
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
  }
  lassign [$inst getLocation] x y
  puts $channel [join [list inst $kind [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]] \t]
}

# PINS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [join [list pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}

# SUPPLY WIRING
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer via:[$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      puts $channel [join [list supply [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] \t]
    }
  }
}
close $channel
puts "eco dump: $database written to $output"
