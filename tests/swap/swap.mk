SWAP_BUILD ?= build/swap

.PHONY: swap-test

# The threshold swap's picks on a small path through a clock buffer.
swap-test:
	mkdir -p $(SWAP_BUILD)
	openroad -no_init -exit tests/swap/swap_test.tcl > $(SWAP_BUILD)/swap_test.log 2>&1 || (tail -n 5 $(SWAP_BUILD)/swap_test.log; false)
	grep -h '^swap test' $(SWAP_BUILD)/swap_test.log
	tail -n 1 $(SWAP_BUILD)/swap_test.log | grep -qx 'swap test: PASS'
