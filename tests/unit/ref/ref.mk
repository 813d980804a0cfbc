REF_BUILD ?= build/ref
REF_PKG ?= tb/mdp_ref_pkg.sv
REF_SELFTEST := $(REF_BUILD)/obj/ref_selftest

.PHONY: ref-unit ref-vectors

ref-unit:
	mkdir -p $(REF_BUILD)/obj
	python3 tests/unit/ref/gen_ref_vectors.py | diff - tests/cases/ref_vectors.svh
	verilator --binary --timing --build-jobs 4 -Itests/cases --top-module ref_selftest \
	  --Mdir $(REF_BUILD)/obj -o ref_selftest $(REF_PKG) tests/unit/ref/ref_selftest.sv
	$(REF_SELFTEST) +verilator+quiet | tee $(REF_BUILD)/ref_selftest.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(REF_BUILD)/ref_selftest.log

ref-vectors:
	python3 tests/unit/ref/gen_ref_vectors.py > tests/cases/ref_vectors.svh
