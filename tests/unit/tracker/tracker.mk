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

# SYNTHESIS AND TIMING
# ABC's delay leaves out clock to output, setup, uncertainty and derating, about 90 ps at SS,
# so its target is set below the 850 ps that the cycle leaves for logic.
TRACKER_SYNTH_DIR ?= build/tracker/synth
TRACKER_ABC_DELAY ?= 750

.PHONY: tracker-synth

tracker-synth:
	mkdir -p $(TRACKER_SYNTH_DIR)
	env TRACKER_SYNTH_DIR=$(TRACKER_SYNTH_DIR) TRACKER_SYNTH_TOP=mdp_tracker TRACKER_LINES=$(TRACKER_LINES) \
	  TRACKER_ABC_DELAY=$(TRACKER_ABC_DELAY) \
	  TRACKER_SYNTH_FILES="rtl/mdp_clock_gate.sv rtl/mdp_tracker_pick.sv rtl/mdp_tracker.sv" \
	  yosys -q -l $(TRACKER_SYNTH_DIR)/mdp_tracker.log -c tests/unit/tracker/synth.tcl
	env TRACKER_SYNTH_DIR=$(TRACKER_SYNTH_DIR) TRACKER_SYNTH_TOP=mdp_sweeper TRACKER_ABC_DELAY=$(TRACKER_ABC_DELAY) \
	  TRACKER_SYNTH_FILES="rtl/mdp_sweeper.sv" \
	  yosys -q -l $(TRACKER_SYNTH_DIR)/mdp_sweeper.log -c tests/unit/tracker/synth.tcl
	env TRACKER_SYNTH_DIR=$(TRACKER_SYNTH_DIR) TRACKER_SYNTH_TOP=mdp_arbiter TRACKER_ABC_DELAY=$(TRACKER_ABC_DELAY) \
	  TRACKER_SYNTH_FILES="rtl/mdp_arbiter.sv" \
	  yosys -q -l $(TRACKER_SYNTH_DIR)/mdp_arbiter.log -c tests/unit/tracker/synth.tcl
	for top in mdp_tracker mdp_sweeper mdp_arbiter; do \
	  env TRACKER_SYNTH_DIR=$(TRACKER_SYNTH_DIR) TRACKER_SYNTH_TOP=$$top \
	    sta -no_init -exit tests/unit/tracker/sta.tcl > $(TRACKER_SYNTH_DIR)/$$top.timing || exit 1; \
	  grep -q "slack (MET)" $(TRACKER_SYNTH_DIR)/$$top.timing || exit 1; \
	  ! grep -q "VIOLATED" $(TRACKER_SYNTH_DIR)/$$top.timing || { echo "$$top: timing violated"; exit 1; }; \
	  echo "$$top: $$(grep ' cells$$' $(TRACKER_SYNTH_DIR)/$$top.stat)"; \
	done
