source flow/setup.tcl
set handoff $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff/mdp.lef

# NETLIST
# Fillers have no Liberty view, so they are left out as in the final stage's netlist.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { dict set fillers [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $fillers] $handoff/mdp.v

# PARASITICS
# The kit's rules hold one model, so every corner gets the same extraction under its own name.
# Extraction comes last, since it drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $handoff/mdp_SS.spef
foreach corner {TT FF} { file copy -force $handoff/mdp_SS.spef $handoff/mdp_$corner.spef }
