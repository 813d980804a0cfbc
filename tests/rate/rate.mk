# READ-MODIFY-WRITE RATE AT EACH SIZE
# The sign-off bench overrides no parameter, so it runs the default of 32 tracked lines. Here the
# same bench is built against a copy of the top with another default.
RATE_BUILD ?= build/rate
RATE_KIT := $(FLOW_HOME)/platforms/asap7/verilog
RATE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RATE_TB = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
RATE_TESTS ?= rmw,drain_rate

.PHONY: rate rate-32 rate-64

rate: rate-32 rate-64

$(RATE_BUILD)/%/mdp.sv: rtl/mdp.sv
	mkdir -p $(@D)
	sed 's/parameter int TRACKED_LINES = 32$$/parameter int TRACKED_LINES = $*/' $< > $@
	grep -q 'parameter int TRACKED_LINES = $*$$' $@

# The kit's 256x32 and 256x128 models OR each write into the stored word. The copies store the
# written word, as the sign-off simulation does, or the region table keeps stale descriptors.
$(RATE_BUILD)/kit/%.v: $(RATE_KIT)/%.v
	mkdir -p $(@D)
	sed -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q '<= wd_in;' $@

$(RATE_BUILD)/%/bench: $(RATE_BUILD)/%/mdp.sv $(RATE_BUILD)/kit/fakeram7_256x32.v $(RATE_BUILD)/kit/fakeram_256x128.v $(RATE_RTL) $(RATE_TB) models/fakeram7_64x256.v models/fakeram7_128x64.v \
    tests/xprop/icg_model.v
	verilator --binary --timing --timescale 1ns/1ps -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module mdp_tb --Mdir $(@D)/obj -o bench \
	  models/fakeram7_64x256.v models/fakeram7_128x64.v $(RATE_BUILD)/kit/fakeram7_256x32.v $(RATE_BUILD)/kit/fakeram_256x128.v \
	  tests/xprop/icg_model.v $(filter-out rtl/mdp.sv,$(RATE_RTL)) $(@D)/mdp.sv $(RATE_TB) \
	  > $(@D)/verilator.log 2>&1 || (tail -n 30 $(@D)/verilator.log; false)
	cp $(@D)/obj/bench $@

rate-32 rate-64: rate-%: $(RATE_BUILD)/%/bench
	$< +test=$(RATE_TESTS) +tracked_lines=$* +period_ns=0.937 | tee $(RATE_BUILD)/$*/rate.log
	grep -qx 'BENCH PASS' $(RATE_BUILD)/$*/rate.log
