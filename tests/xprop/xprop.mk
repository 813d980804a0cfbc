XPROP_BUILD ?= build/xprop
XPROP_KIT := $(FLOW_HOME)/platforms/asap7/verilog
XPROP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: xprop

# Icarus does not read every SystemVerilog construct of the RTL, so Yosys
# elaborates it (read_slang, as in synthesis) and writes plain Verilog, which
# keeps the registers without reset unknown at the start.
$(XPROP_BUILD)/mdp_elab.v: $(XPROP_RTL) tests/xprop/macro_stubs.v
	mkdir -p $(XPROP_BUILD)
	yosys -q -p "read_verilog -lib tests/xprop/macro_stubs.v; read_slang $(XPROP_RTL) --top mdp; \
	  hierarchy -top mdp; proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

# The kit's 256x32 and 256x128 models OR each write into the stored word, so a
# word that starts unknown never becomes known. The copies built here store the
# written word, as the kit's other models and the sign-off simulation do, and
# drop the timing paths that Icarus does not parse.
$(XPROP_BUILD)/%.v: $(XPROP_KIT)/%.v
	mkdir -p $(XPROP_BUILD)
	sed -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q '<= wd_in;' $@

xprop: $(XPROP_BUILD)/mdp_elab.v $(XPROP_BUILD)/fakeram7_256x32.v $(XPROP_BUILD)/fakeram_256x128.v
	iverilog -g2012 -o $(XPROP_BUILD)/mdp_xprop -s mdp_xprop_tb $(XPROP_BUILD)/mdp_elab.v models/*.v \
	  $(XPROP_BUILD)/fakeram7_256x32.v $(XPROP_BUILD)/fakeram_256x128.v tests/xprop/icg_model.v \
	  tests/xprop/mdp_xprop_tb.sv
	vvp -n $(XPROP_BUILD)/mdp_xprop $(XPROP_ARGS) | tee $(XPROP_BUILD)/xprop.log
	tail -n 1 $(XPROP_BUILD)/xprop.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
