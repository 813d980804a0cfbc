XPROP_BUILD ?= build/xprop
XPROP_KIT := $(FLOW_HOME)/platforms/asap7/verilog
XPROP_RTL = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

.PHONY: xprop

# The kit's 256x32 and 256x128 models OR each write into the stored word, so a
# word that starts unknown never becomes known. The copies built here store the
# written word, as the kit's other models and the sign-off simulation do.
$(XPROP_BUILD)/fakeram7_256x32.v: $(XPROP_KIT)/fakeram7_256x32.v
	mkdir -p $(XPROP_BUILD)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

$(XPROP_BUILD)/fakeram_256x128.v: $(XPROP_KIT)/fakeram_256x128.v
	mkdir -p $(XPROP_BUILD)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

xprop: $(XPROP_BUILD)/fakeram7_256x32.v $(XPROP_BUILD)/fakeram_256x128.v
	iverilog -g2012 -o $(XPROP_BUILD)/mdp_xprop -s mdp_xprop_tb $(XPROP_RTL) models/*.v \
	  $(XPROP_BUILD)/fakeram7_256x32.v $(XPROP_BUILD)/fakeram_256x128.v tests/xprop/mdp_xprop_tb.sv
	vvp -n $(XPROP_BUILD)/mdp_xprop $(XPROP_ARGS) | tee $(XPROP_BUILD)/xprop.log
	tail -n 1 $(XPROP_BUILD)/xprop.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
