.PHONY: cts global-route route eco final gds clock-report

cts: $(FLOW_BUILD)/5_1_cts.odb
global-route: $(FLOW_BUILD)/5_2_global_route.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# CLOCK TREE
$(eval $(call content_stamp,cts,flow/cts.tcl flow/corner_clearance.tcl flow/keepout_bridges.tcl flow/scan_reorder.tcl scripts/clock_report.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(FLOW_BUILD)/5_1_cts.odb: $(FLOW_BUILD)/4_place.odb $(FLOW_STAMPS)/cts.sha
	$(call flow_stage,5_1_cts,openroad -no_init -exit flow/cts.tcl)
	$(call flow_stage,5_1_clocks,env CLOCK_STAGE=5_1_cts CLOCK_REPORT_ONLY=1 openroad -no_init -exit scripts/clock_report.tcl)

CLOCK_STAGE ?= 5_1_cts
clock-report:
	$(call flow_stage,$(CLOCK_STAGE)_clocks,env CLOCK_STAGE=$(CLOCK_STAGE) openroad -no_init -exit scripts/clock_report.tcl)

# GLOBAL ROUTE
$(eval $(call content_stamp,global_route,flow/global_route.tcl flow/global_route_settings.tcl flow/global_repair.tcl flow/corner_clearance.tcl flow/clock_balance.tcl flow/slack.tcl scripts/keepout_crossing.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(FLOW_BUILD)/5_2_global_route.odb: $(FLOW_BUILD)/5_1_cts.odb $(FLOW_STAMPS)/global_route.sha
	$(call flow_stage,5_2_global_route,openroad -no_init -exit flow/global_route.tcl)
	$(call flow_stage,5_2_global_repair,openroad -no_init -exit flow/global_repair.tcl)
	$(call flow_stage,5_2_keepout_crossing,env CROSSING_DB=$@ CROSSING_REPORT_ONLY=1 \
	  CROSSING_REPORT=$(FLOW_BUILD)/reports/5_2_keepout_crossing.txt openroad -no_init -exit scripts/keepout_crossing.tcl)
	@grep -E '^NOTE' $(FLOW_BUILD)/logs/5_2_keepout_crossing.log

# DETAILED ROUTE
$(eval $(call content_stamp,route,flow/route.tcl $(FLOW_COMMON)))
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_global_route.odb $(FLOW_STAMPS)/route.sha
	$(call flow_stage,5_2_route,openroad -no_init -exit flow/route.tcl)

# ECO ON THE DETAILED ROUTES
# The routed database is extracted and timed in a session that saves no database. With the round
# on (ECO_ROUND=1), the repair session works on those parasitics, the route session routes the
# whole block again from its guides, and the result is extracted again for the threshold swap.
# ECO_ROUND=0 passes the routes on as they are. The round is off by default: on run 034's routes
# it left 5 router markers, but setup at SS fell to -745.4 ps, since nets that its repair changed
# round the keep-out were timed on the placement estimate and carried up to 541 ps of wire delay
# on their new routes.
ECO_ROUND ?= 0
export ECO_ROUND
$(eval $(call content_stamp,eco,flow/eco.tcl flow/eco_route.tcl flow/eco_time.tcl flow/eco_swap.tcl flow/eco_swap_pick.tcl flow/slack.tcl $(FLOW_COMMON) $(FLOW_SDC),eco round $(ECO_ROUND)))
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_STAMPS)/eco.sha
	$(call flow_stage,5_3_eco_time_route,env ECO_TIME_STAGE=5_2_route openroad -no_init -exit flow/eco_time.tcl)
	$(call flow_stage,5_3_eco,openroad -no_init -exit flow/eco.tcl)
ifeq ($(ECO_ROUND),1)
	$(call flow_stage,5_3_eco_route,openroad -no_init -exit flow/eco_route.tcl)
	$(call flow_stage,5_3_eco_time_round,env ECO_TIME_STAGE=5_3_eco openroad -no_init -exit flow/eco_time.tcl)
endif
	$(call flow_stage,5_3_eco_swap,openroad -no_init -exit flow/eco_swap.tcl)

# FINISH
$(eval $(call content_stamp,final,flow/finish.tcl flow/corner_clearance.tcl flow/slack.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_STAMPS)/final.sha
	$(call flow_stage,6_final,openroad -no_init -exit flow/finish.tcl)

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the .lyt is written for the build folder.
# A wrong path there loses every via with a warning only, which check_gds_vias.py catches.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeram7_128x64 fakeram_256x128,$(ASAP7_DIR)/lef/$(macro).lef)
GDS_CELLS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

STREAM_ARGS = -rd design_name=mdp -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(GDS_CELLS)" \
  -rd seal_file="" -rd out_file=$(FLOW_BUILD)/6_final.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map=""

$(eval $(call content_stamp,gds,scripts/check_gds_vias.py))
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_STAMPS)/gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)
	$(call flow_stage,6_stream,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz $(STREAM_ARGS) -r $(FLOW_HOME)/util/def2stream.py)
	$(call flow_stage,6_gds_vias,$(PYTHON_EXE) scripts/check_gds_vias.py $(ASAP7_DIR)/KLayout/asap7.lyt $(FLOW_BUILD)/6_final.def $@ $(GDS_LEFS))
	@tail -n 11 $(FLOW_BUILD)/logs/6_gds_vias.log
