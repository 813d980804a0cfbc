# Writes a picture of a database: openroad -gui -no_init scripts/layout_image.tcl, with DB and IMG set,
# and SHOW_LAYERS if any layer is to be drawn.
read_db $::env(DB)

# A window that was never opened has no size, so the die is given as the area.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
               [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]

# Every layer is hidden unless SHOW_LAYERS names it (for example "M2 M3 M4 M5 M6 M7" for the
# signal wires of a routed database).
set shown [expr {[info exists ::env(SHOW_LAYERS)] ? $::env(SHOW_LAYERS) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} { lappend options -display_option [list "Layers/$layer" false] }
}
save_image -area $area -width 1200 {*}$options $::env(IMG)
exit
