# Protocol models

MODEL_BUILD  := $(BUILD)/model
MODELS       := llrb_messages llrb_pipeline
MODEL_LIMIT  := 300
RUMUR_FLAGS  := --quiet --threads $(THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16 -pthread

# Each mutant sets one decided rule back to a rejected reading. The run must
# fail with the named property, which shows that the property can catch it.
MUTANTS := \
	llrb_messages:RECORD_CLEARED_ON_FREE:B0_drops_a_request_for_a_flit_of_a_later_lap \
	llrb_messages:SKIP_FREED_IN_PASS:a_flit_is_sent_from_a_free_slot \
	llrb_messages:END_PASS_AT_ACK:a_flit_is_sent_from_a_free_slot \
	llrb_messages:PASS_END_AT_SENT:the_go-back-N_host_finds_a_flit_missing_after_a_whole_pass \
	llrb_pipeline:READY_ON_ANY_FULL:the_holding_queue_overflows \
	llrb_pipeline:TIMER_HELD_IN_PASS:the_replay_timer_cuts_a_go-back-N_pass \
	llrb_pipeline:RECORD_CLEARED_ON_FREE:B0_drops_a_request_for_a_flit_of_a_later_lap \
	llrb_pipeline:SKIP_FREED_IN_PASS:a_replay_reads_a_slot_that_does_not_hold_its_flit \
	llrb_pipeline:END_PASS_AT_ACK:a_replay_reads_a_slot_that_does_not_hold_its_flit \
	llrb_pipeline:READS_WIN_BANK:two_accesses_meet_on_one_bank \
	llrb_pipeline:PASS_END_AT_SENT:a_new_flit_leaves_ahead_of_a_pass_and_outside_it

.PHONY: model model-check model-mutants

model: model-check model-mutants

model-check: $(MODELS:%=$(MODEL_BUILD)/%.pass)

# Generate and compile a verifier, keeping its C for debugging
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $<

# Run a verifier under the time limit
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -E "cover|states, .* rules fired" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model:   /'; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
		grep -E "failed|error" $(MODEL_BUILD)/$*.log | head -5; \
		echo "model: $* FAILED, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $* passed in $$elapsed s"
	@touch $@

# Run each mutant and expect its property to fail
model-mutants: $(MODELS:%=$(MODEL_BUILD)/%.verifier)
	@mkdir -p $(MODEL_BUILD)/mutants
	@for mutant in $(MUTANTS); do \
		base=$${mutant%%:*}; rest=$${mutant#*:}; rule=$${rest%%:*}; \
		expect=$$(echo $${rest#*:} | tr _ ' '); \
		name=$(MODEL_BUILD)/mutants/$$base.$$rule; \
		echo "model: mutant $$base with $$rule flipped"; \
		sed -E "s/^( *$$rule: *)(true|false);/\1__FLIP__\2;/; s/__FLIP__true/false/; s/__FLIP__false/true/" \
			model/$$base.m > $$name.m; \
		if cmp -s model/$$base.m $$name.m; then echo "model: mutant $$rule not applied"; exit 1; fi; \
		rumur $(RUMUR_FLAGS) --output $$name.c $$name.m || exit 1; \
		cc $(MODEL_CFLAGS) -o $$name.verifier $$name.c || exit 1; \
		timeout $(MODEL_LIMIT) $$name.verifier > $$name.log 2>&1; \
		if grep -q "$$expect" $$name.log; then \
			echo "model:   failed as expected: $$expect"; \
		else \
			echo "model: mutant $$rule FAILED, its property did not fire"; exit 1; \
		fi; \
	done
