FLOW_BUILD ?= build/flow
KIT_DIR := $(FLOW_BUILD)/kit
ECO_DIR := $(FLOW_BUILD)/eco
ECO_FROZEN ?= $(FLOW_BUILD)/6_final.odb
KIT_REPAIR_TCL ?=
export KIT_REPAIR_TCL ECO_FROZEN

.PHONY: kit-update eco-kit eco-kit-repair eco-kit-route eco-kit-final eco-checks eco-frozen handoff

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
# Extraction of the frozen routes under the kit's rules, replacements and repair, the route of the
# changed nets with fill, then timing and the GDS. Each stage can be run again alone.
eco-kit: kit-update eco-frozen eco-kit-repair eco-kit-route eco-kit-final
	sha256sum -c $(ECO_DIR)/frozen.sha256

eco-kit-repair:
	$(call flow_stage,7_1_kit_extract,openroad -no_init -exit eco/kit_extract.tcl)
	@tail -n 2 $(FLOW_BUILD)/reports/7_1_frozen_kit_slack.txt
	$(call flow_stage,7_2_kit_repair,openroad -no_init -exit eco/kit_repair.tcl)
	@grep '^kit repair:' $(FLOW_BUILD)/logs/7_2_kit_repair.log
	@cat $(FLOW_BUILD)/reports/7_2_replaced_slack.txt $(FLOW_BUILD)/reports/7_2_repaired_slack.txt
	$(call flow_stage,7_2_kit_guides,openroad -no_init -exit eco/kit_guides.tcl)
	@grep -E '^kit guides:|GRT-0(018|115|116)' $(FLOW_BUILD)/logs/7_2_kit_guides.log

eco-kit-route:
	$(call flow_stage,7_3_kit_route,openroad -no_init -exit eco/kit_route.tcl)
	@grep '^kit route:' $(FLOW_BUILD)/logs/7_3_kit_route.log

KIT_STREAM_ARGS = -rd design_name=mdp -rd in_def=$(FLOW_BUILD)/7_3_kit_route.def -rd in_files="$(GDS_CELLS)" \
  -rd seal_file="" -rd out_file=$(FLOW_BUILD)/7_3_kit_route.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map=""

eco-kit-final:
	$(call flow_stage,7_4_kit_final,openroad -no_init -exit eco/kit_final.tcl)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)
	$(call flow_stage,7_4_stream,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz $(KIT_STREAM_ARGS) -r $(FLOW_HOME)/util/def2stream.py)
	$(call flow_stage,7_4_gds_vias,$(PYTHON_EXE) scripts/check_gds_vias.py $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(FLOW_BUILD)/7_3_kit_route.def $(FLOW_BUILD)/7_3_kit_route.gds $(GDS_LEFS))

# ECO CHECKS
ECO_DB ?= $(FLOW_BUILD)/7_3_kit_route.odb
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
