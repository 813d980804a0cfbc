TRACKER_BUILD ?= build/tracker/unit
TRACKER_RTL ?= rtl
TRACKER_SEED ?= 1
TRACKER_LINES ?= 48
TRACKER_SOURCES := $(TRACKER_RTL)/mdp_clock_gate.sv tests/unit/codec/icg_cell.sv \
  $(TRACKER_RTL)/mdp_tracker_pick.sv $(TRACKER_RTL)/mdp_tracker.sv $(TRACKER_RTL)/mdp_sweeper.sv \
  tests/unit/tracker/tracker_tb.sv
ARBITER_SOURCES := $(TRACKER_RTL)/mdp_arbiter.sv rtl/mdp_sram_128x64.sv models/fakeram7_128x64.v \
  tests/unit/tracker/arbiter_tb.sv
TRACKER_VERILATOR := verilator --binary --timing --assert --build-jobs 4 -O1 -Wno-fatal -Wno-lint -Wno-style

.PHONY: tracker-unit

tracker-unit:
	mkdir -p $(TRACKER_BUILD)
	$(TRACKER_VERILATOR) --top-module tracker_tb -GLINES=$(TRACKER_LINES) \
	  --Mdir $(TRACKER_BUILD)/tracker -o tracker_tb $(TRACKER_SOURCES)
	$(TRACKER_VERILATOR) --top-module arbiter_tb --Mdir $(TRACKER_BUILD)/arbiter -o arbiter_tb $(ARBITER_SOURCES)
	$(TRACKER_BUILD)/tracker/tracker_tb +seed=$(TRACKER_SEED) | tee $(TRACKER_BUILD)/tracker_tb.log
	$(TRACKER_BUILD)/arbiter/arbiter_tb +seed=$(TRACKER_SEED) | tee $(TRACKER_BUILD)/arbiter_tb.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(TRACKER_BUILD)/tracker_tb.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(TRACKER_BUILD)/arbiter_tb.log
