FLOW_BUILD ?= build/flow
KIT_DIR := $(FLOW_BUILD)/kit
ECO_DIR := $(FLOW_BUILD)/eco
ECO_FROZEN ?= $(FLOW_BUILD)/6_final.odb
ECO_ROUND ?=
ECO_ROUTE ?=
export ECO_ROUND ECO_FROZEN

.PHONY: kit-update eco-kit eco-kit-route eco-checks eco-frozen handoff

# KIT UPDATE
# The barred cells are derived from the kit's Liberty files and must equal the committed list.
kit-update:
	@mkdir -p $(KIT_DIR)
	python3 scripts/kit_update.py ban --out $(KIT_DIR)/banned_cells.txt --compare eco/kit_banned_cells.txt
	python3 scripts/kit_update.py rules --out $(KIT_DIR)/rcx_patterns.rules

# The frozen database is read, never built here: its flow stages would start again through make's
# dependencies. Its checksum is taken before the ECO and compared after it.
eco-frozen:
	@test -f $(ECO_FROZEN) || { echo "eco: no frozen database $(ECO_FROZEN)"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_FROZEN) > $(ECO_DIR)/frozen.sha256

# ECO ON THE FROZEN DATABASE
eco-kit: kit-update eco-frozen
	$(call flow_stage,7_1_kit_replace,openroad -no_init -exit eco/kit_replace.tcl)
	@grep '^kit replace:' $(FLOW_BUILD)/logs/7_1_kit_replace.log
	$(call flow_stage,7_2_kit_repair,openroad -no_init -exit eco/kit_repair.tcl)
	@grep '^kit repair:' $(FLOW_BUILD)/logs/7_2_kit_repair.log
	@cat $(FLOW_BUILD)/reports/7_2_replaced_slack.txt $(FLOW_BUILD)/reports/7_2_repaired_slack.txt
	$(call flow_stage,7_2_kit_merge,openroad -no_init -exit eco/kit_merge.tcl)
	@grep '^kit merge:' $(FLOW_BUILD)/logs/7_2_kit_merge.log
	sha256sum -c $(ECO_DIR)/frozen.sha256

# The incremental detailed route is the shared ECO round's; ECO_ROUTE names its script, which
# reads $(FLOW_BUILD)/7_2_kit_repair.odb.
eco-kit-route:
	@test -n "$(ECO_ROUTE)" || { echo "eco: no incremental detailed route, set ECO_ROUTE"; exit 1; }
	$(call flow_stage,7_3_kit_route,openroad -no_init -exit $(ECO_ROUTE))

# ECO CHECKS
ECO_DB ?= $(FLOW_BUILD)/7_2_kit_repair.odb
ECO_NETLIST ?= $(FLOW_BUILD)/7_kit.v

eco-checks:
	@mkdir -p $(ECO_DIR)
	$(call flow_stage,eco_dump_frozen,env ECO_DUMP_DB=$(ECO_FROZEN) ECO_DUMP_OUT=$(ECO_DIR)/frozen.dump openroad -no_init -exit scripts/eco_dump.tcl)
	$(call flow_stage,eco_dump_eco,env ECO_DUMP_DB=$(ECO_DB) ECO_DUMP_OUT=$(ECO_DIR)/eco.dump openroad -no_init -exit scripts/eco_dump.tcl)
	python3 scripts/eco_checks.py banned --list eco/kit_banned_cells.txt $(ECO_NETLIST)
	python3 scripts/eco_checks.py changes --replacements $(ECO_DIR)/replacements.tsv $(ECO_DIR)/frozen.dump $(ECO_DIR)/eco.dump
	python3 scripts/eco_checks.py fixed $(ECO_DIR)/frozen.dump $(ECO_DIR)/eco.dump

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
