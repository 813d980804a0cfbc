# Davenport-MDP block build: RTL checks, flow and sign-off.

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
SIGNOFF_CONFIG := signoff/mdp.toml

.PHONY: all test model signoff clean-build lock design-bench

all: gds

# FRAGMENTS
include flow/flow.mk
include flow/backend.mk
include model/model.mk
include tests/unit/codec/codec.mk
include tests/unit/ref/ref.mk
include tests/unit/tracker/tracker.mk
include tests/xprop/xprop.mk
include tests/scan/scan.mk
include eco/eco.mk
include tests/drc/drc.mk
include tests/rate/rate.mk
include tests/swap/swap.mk

# SIGN-OFF
# From a clean checkout to GDS, then the sign-off command and the project's own scripts.
signoff:
	scripts/run_signoff.sh

# CI ENTRY
test:
	scripts/run_tests.sh

lock:
	signoff lock

design-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

clean-build:
	rm -rf build/flow build/signoff
