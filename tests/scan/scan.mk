FLOW_BUILD ?= build/flow
SCAN_DB ?= $(FLOW_BUILD)/4_place.odb
# Past the clock tree, scan_chains.txt holds the chains stitched again by leaf, and
# 4_scan_chains.txt the order that 4_place.odb keeps until placement runs again.
ifeq ($(origin SCAN_CHAINS),undefined)
SCAN_CHAINS := $(FLOW_BUILD)/reports/scan_chains.txt
ifneq ($(filter %4_place.odb,$(SCAN_DB)),)
ifneq ($(shell test $(FLOW_BUILD)/reports/4_scan_chains.txt -nt $(SCAN_DB) && echo newer),)
SCAN_CHAINS := $(FLOW_BUILD)/reports/4_scan_chains.txt
endif
endif
endif
SCAN_BUILD ?= build/scan/sim
SCAN_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
  OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(SCAN_BUILD)/lib/asap7sc7p5t_$(group).lib) \
  $(SCAN_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SCAN_MACRO_LIBS := $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeram7_128x64 fakeram_256x128,$(SCAN_NLDM)/$(macro).lib)

.PHONY: scan-sim

# NETLIST
$(SCAN_BUILD)/mdp_stitched.v: $(SCAN_DB) tests/scan/write_netlist.tcl
	mkdir -p $(SCAN_BUILD)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ openroad -no_init -exit tests/scan/write_netlist.tcl > $(SCAN_BUILD)/write_netlist.log 2>&1

# CELL MODELS
# Yosys reads no gzipped Liberty.
$(SCAN_BUILD)/lib/%.lib: $(SCAN_NLDM)/%.lib.gz
	mkdir -p $(SCAN_BUILD)/lib
	gzip -dc $< > $@

# Cells take their function from Liberty. The macros are empty shells, since in shift mode
# their outputs reach only D pins that SE deselects.
$(SCAN_BUILD)/cells.v $(SCAN_BUILD)/macros.v &: $(SCAN_CELL_LIBS) $(SCAN_MACRO_LIBS)
	yosys -q -l $(SCAN_BUILD)/cells.log -p "$(foreach lib,$(SCAN_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  $(foreach lib,$(SCAN_MACRO_LIBS),read_liberty -lib $(lib);) \
	  write_verilog -noattr $(SCAN_BUILD)/cells.v; write_verilog -noattr -blackboxes $(SCAN_BUILD)/macros.v"

# Liberty has no function for the clock gate, so each one in the netlist gets the written model.
$(SCAN_BUILD)/icg.v: $(SCAN_BUILD)/mdp_stitched.v tests/scan/icg_model.v
	for cell in $$(grep -oE '^ *ICG[A-Za-z0-9_]+' $< | sort -u); do \
	  sed "s/ICG_CELL/$$cell/" tests/scan/icg_model.v; done > $@

# SIMULATION
$(SCAN_BUILD)/obj/scan_tb: $(SCAN_BUILD)/mdp_stitched.v $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/macros.v \
  $(SCAN_BUILD)/icg.v tests/scan/scan_tb.sv
	verilator --binary --timing -j 4 -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb \
	  --Mdir $(SCAN_BUILD)/obj -o scan_tb $(filter %.v %.sv,$^) > $(SCAN_BUILD)/verilator.log 2>&1 \
	  || (tail -n 30 $(SCAN_BUILD)/verilator.log; false)

scan-sim: $(SCAN_BUILD)/obj/scan_tb $(SCAN_CHAINS)
	$(SCAN_BUILD)/obj/scan_tb +chains=$(SCAN_CHAINS) | tee $(SCAN_BUILD)/scan_tb.log
	grep -Eq '^16 passed, 0 failed$$' $(SCAN_BUILD)/scan_tb.log
