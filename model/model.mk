# ORDERING MODELS (make model, outside CI)

MODEL_DIR    := build/model
MODEL_CC     := cc -std=c11 -O2 -mcx16
MODEL_RUMUR  := rumur --deadlock-detection stuttering
MODEL_LIMIT  := timeout 300

MODEL_MODELS := mdp_messages mdp_tracker

# Broken variants: model, BROKEN, SWEEPER, then the error the run must report
MODEL_r1_same_line    := mdp_tracker  1 false at most one tail per line
MODEL_r1_sweep_line   := mdp_tracker  1 true  request takes a layout other than its order against the sweep step
MODEL_r2_slot_read    := mdp_tracker  2 true  deadlock
MODEL_r2_retire_link  := mdp_tracker  6 true  waiting entry is linked to an older entry of its line
MODEL_r3_fold_order   := mdp_messages 3 true  settled line holds the last update
MODEL_r3_fold_merge   := mdp_tracker  7 true  drain started in the cycle a fold into its slot was written
MODEL_r4_sweep_wrap   := mdp_messages 4 true  settled line is under the layout a lookup gives
MODEL_r4_window_close := mdp_messages 5 true  settled line is under the layout a lookup gives

MODEL_BROKEN := r1_same_line r1_sweep_line r2_slot_read r2_retire_link \
                r3_fold_order r3_fold_merge r4_sweep_wrap r4_window_close

.PHONY: model model-force

model: $(MODEL_MODELS:%=$(MODEL_DIR)/%.pass) $(MODEL_BROKEN:%=$(MODEL_DIR)/%.caught)

$(MODEL_DIR):
	mkdir -p $@

# Design models must finish clean within the limit
$(MODEL_DIR)/%.pass: model/%.m model-force | $(MODEL_DIR)
	rm -f $@
	$(MODEL_RUMUR) --threads 4 --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	$(MODEL_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log || \
	  { echo "$*: error found or over 300 s, see $(MODEL_DIR)/$*.log"; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	tail -n 2 $(MODEL_DIR)/$*.log
	touch $@

# One thread, so that the breadth-first trace is a shortest one
$(MODEL_DIR)/%.caught: model/mdp_messages.m model/mdp_tracker.m model-force | $(MODEL_DIR)
	rm -f $@
	sed -e 's/^  BROKEN : 0;/  BROKEN : $(word 2,$(MODEL_$*));/' \
	    -e 's/^  SWEEPER : true;/  SWEEPER : $(word 3,$(MODEL_$*));/' \
	    model/$(word 1,$(MODEL_$*)).m > $(MODEL_DIR)/$*.m
	$(MODEL_RUMUR) --threads 1 --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	status=0; $(MODEL_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qF "$(wordlist 4,99,$(MODEL_$*))" $(MODEL_DIR)/$*.log; then \
	    echo "$*: expected '$(wordlist 4,99,$(MODEL_$*))', exit $$status, see $(MODEL_DIR)/$*.log"; exit 1; \
	  fi
	@echo "$*: caught, $(wordlist 4,99,$(MODEL_$*))"
	touch $@
