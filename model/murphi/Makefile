# Murphi protocol models, checked with rumur

SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(SOURCE)/../../build/model)
CASE_SOURCE := $(abspath $(SOURCE)/../../tests/cases)
MODELS := messages messages_two_tags sequencer
THREADS := 2
LIMIT := 300

# altered copies of messages.m, each of which must report its own error
CASES := read_frees_bank pool_youngest_first responses_youngest_first second_activate \
	copy_without_drain tag_free_at_completion queue_passes_same_address
TWO_TAG_CASES := tag_free_at_completion queue_passes_same_address
error_read_frees_bank := response passed an older request to its location
error_pool_youngest_first := response passed an older request to its location
error_responses_youngest_first := response passed an older request to its location
error_second_activate := invariant "no stall with requests outstanding" failed
error_copy_without_drain := PC switched with requests outstanding
error_tag_free_at_completion := invariant "every outstanding ID at exactly one place" failed
error_queue_passes_same_address := response passed an older request to its location

# altered copies of sequencer.m, named sequencer_* in the cases folder
SEQUENCER_CASES := lookahead_blocks_nothing one_bank_held pending_bound_one refresh_in_lookahead_rows
error_sequencer_lookahead_blocks_nothing := refresh entry met a busy bank
error_sequencer_one_bank_held := refresh entry met a busy bank
error_sequencer_pending_bound_one := pending refresh count above its bound
error_sequencer_refresh_in_lookahead_rows := pending refresh count below zero

.PHONY: all models cases clean FORCE
.SECONDARY:
all: models cases
models: $(MODELS:%=$(BUILD)/%.log)
cases: $(CASES:%=$(BUILD)/cases/%.log) $(SEQUENCER_CASES:%=$(BUILD)/cases/sequencer_%.log)

$(BUILD) $(BUILD)/cases:
	mkdir -p $@

# the message model again with two tags, more IDs than tags and queues of two
$(BUILD)/messages_two_tags.m: $(SOURCE)/messages.m | $(BUILD)
	sed -e 's/^  TAGS: 3;/  TAGS: 2;/' -e 's/^  QUEUE_DEPTH: 1;/  QUEUE_DEPTH: 2;/' $< > $@.part
	! cmp -s $< $@.part
	mv $@.part $@

$(BUILD)/cases/%.m: $(CASE_SOURCE)/messages_%.sed $(SOURCE)/messages.m $(BUILD)/messages_two_tags.m | $(BUILD)/cases
	base=$(if $(filter $*,$(TWO_TAG_CASES)),$(BUILD)/messages_two_tags.m,$(SOURCE)/messages.m); \
	sed -f $< $$base > $@.part && ! cmp -s $$base $@.part
	mv $@.part $@

$(BUILD)/cases/sequencer_%.m: $(CASE_SOURCE)/sequencer_%.sed $(SOURCE)/sequencer.m | $(BUILD)/cases
	sed -f $< $(SOURCE)/sequencer.m > $@.part && ! cmp -s $(SOURCE)/sequencer.m $@.part
	mv $@.part $@

$(BUILD)/%.c: $(SOURCE)/%.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --output $@ $<

# one thread, so that the search and the first error it meets are always the same
$(BUILD)/cases/%.c: $(BUILD)/cases/%.m
	rumur --threads 1 --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Every call runs the models again, so a missing tool can't pass on an old log.
# A run longer than LIMIT seconds fails like an error does.
$(BUILD)/%.log: $(BUILD)/%.verifier FORCE
	rm -f $@
	timeout $(LIMIT) $< > $@.part 2>&1 || { tail -n 60 $@.part; echo "model $* failed"; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	@echo "model $*:$$(grep -A2 'State Space Explored' $@ | tail -n 1 | tr -s ' \t' ' ')"

# A case passes only when its copy stops on the error named for it, not on
# a time-out or another error.
$(BUILD)/cases/%.log: $(BUILD)/cases/%.verifier FORCE
	rm -f $@
	timeout $(LIMIT) $< > $@.part 2>&1; test $$? -eq 1
	grep -q "error(s) found" $@.part
	grep -A2 "error trace for the error" $@.part | grep -qF '$(error_$*)'
	mv $@.part $@
	@echo 'case $*: $(error_$*)'

clean:
	rm -rf $(BUILD)/cases
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log)
	rm -f $(BUILD)/messages_two_tags.m

FORCE:
