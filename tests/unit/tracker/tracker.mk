TRACKER_BUILD ?= build/tracker/unit
TRACKER_RTL ?= rtl
TRACKER_SEED ?= 1
TRACKER_SOURCES := $(TRACKER_RTL)/mdp_clock_gate.sv tests/unit/codec/icg_cell.sv \
  $(TRACKER_RTL)/mdp_tracker.sv $(TRACKER_RTL)/mdp_sweeper.sv tests/unit/tracker/tracker_tb.sv
TRACKER_VERILATOR := verilator --binary --timing --assert --build-jobs 4 -O1 -Wno-fatal -Wno-lint -Wno-style

.PHONY: tracker-unit

tracker-unit:
	mkdir -p $(TRACKER_BUILD)
	$(TRACKER_VERILATOR) --top-module tracker_tb --Mdir $(TRACKER_BUILD)/obj48 -o tracker_tb $(TRACKER_SOURCES)
	$(TRACKER_BUILD)/obj48/tracker_tb +seed=$(TRACKER_SEED) | tee $(TRACKER_BUILD)/tracker_tb.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(TRACKER_BUILD)/tracker_tb.log
