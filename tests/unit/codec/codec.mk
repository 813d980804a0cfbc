CODEC_BUILD ?= build/codec/unit
CODEC_RTL ?= rtl
CODEC_SEED ?= 1
CODEC_SOURCES := $(CODEC_RTL)/mdp_gf_pkg.sv $(CODEC_RTL)/mdp_clock_gate.sv tests/unit/codec/icg_cell.sv \
  $(CODEC_RTL)/mdp_codec_reduce.sv $(CODEC_RTL)/mdp_syndrome.sv $(CODEC_RTL)/mdp_encoder_check.sv $(CODEC_RTL)/mdp_encoder.sv $(CODEC_RTL)/mdp_codec.sv \
  $(CODEC_RTL)/mdp_correct_erasure.sv $(CODEC_RTL)/mdp_correct_bm.sv $(CODEC_RTL)/mdp_correct_chien.sv \
  $(CODEC_RTL)/mdp_correct.sv tests/unit/codec/codec_tb.sv

.PHONY: codec-unit

codec-unit:
	mkdir -p $(CODEC_BUILD)
	verilator --binary --timing --build-jobs 4 -O1 --top-module codec_tb \
	  --Mdir $(CODEC_BUILD)/obj -o codec_tb $(CODEC_SOURCES)
	$(CODEC_BUILD)/obj/codec_tb +seed=$(CODEC_SEED) | tee $(CODEC_BUILD)/codec_tb.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(CODEC_BUILD)/codec_tb.log
