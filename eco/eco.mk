FLOW_BUILD ?= build/flow
KIT_DIR := $(FLOW_BUILD)/kit

.PHONY: kit-update handoff

# KIT UPDATE
# The barred cells are derived from the kit's Liberty files and must equal the committed list.
kit-update:
	@mkdir -p $(KIT_DIR)
	python3 scripts/kit_update.py ban --out $(KIT_DIR)/banned_cells.txt --compare eco/kit_banned_cells.txt
	python3 scripts/kit_update.py rules --out $(KIT_DIR)/rcx_patterns.rules

# HAND-OFF VIEWS
# From one build folder's final database: GDS, LEF abstract, netlist, SPEF and SDC of each mode in
# one session, then a Liberty model for each corner in a session of its own.
HANDOFF_DB ?= $(FLOW_BUILD)/6_final.odb
HANDOFF_GDS ?= $(FLOW_BUILD)/6_final.gds
HANDOFF_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
export HANDOFF_DB HANDOFF_RULES HANDOFF_DIR

handoff:
	@test -f $(HANDOFF_DB) || { echo "handoff: no database $(HANDOFF_DB)"; exit 1; }
	@test -f $(HANDOFF_GDS) || { echo "handoff: no GDS $(HANDOFF_GDS)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/mdp.gds
	$(call flow_stage,handoff_views,openroad -no_init -exit scripts/handoff_views.tcl)
	$(call flow_stage,handoff_sdc_func,env HANDOFF_MODE=func openroad -no_init -exit scripts/handoff_sdc.tcl)
	$(call flow_stage,handoff_sdc_shift,env HANDOFF_MODE=shift openroad -no_init -exit scripts/handoff_sdc.tcl)
	$(call flow_stage,handoff_model_SS,env HANDOFF_CORNER=SS openroad -no_init -exit scripts/handoff_model.tcl)
	$(call flow_stage,handoff_model_TT,env HANDOFF_CORNER=TT openroad -no_init -exit scripts/handoff_model.tcl)
	$(call flow_stage,handoff_model_FF,env HANDOFF_CORNER=FF openroad -no_init -exit scripts/handoff_model.tcl)
	@ls -l $(HANDOFF_DIR)
