# Protocol models, run from the repository root with make model

MODEL_BUILD ?= build/model
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_LIMIT ?= 300

MESSAGE_FIXES := FIX_SHARED_FROM_CLEAN_ONLY FIX_UPGRADE_MISS_AS_RDX FIX_WRITEBACK_SNOOPED
PIPELINE_FIXES := FIX_COMPLETE_FORWARD FIX_MOVE_FORWARD FIX_STAGE4_BYPASS \
	FIX_ROW_IN_MATCH FIX_SLOT_UNTIL_ENTRY FIX_FILL_TAG FIX_GRANT_COVERS_PIPELINE

MODEL_PASSES := $(MODEL_BUILD)/iocu_messages.pass $(MODEL_BUILD)/iocu_pipeline.pass
MODEL_FAILS := $(foreach fix,$(MESSAGE_FIXES),$(MODEL_BUILD)/iocu_messages.$(fix).fail) \
	$(foreach fix,$(PIPELINE_FIXES),$(MODEL_BUILD)/iocu_pipeline.$(fix).fail)

.PHONY: model
model: $(MODEL_PASSES) $(MODEL_FAILS)

$(MODEL_BUILD):
	mkdir -p $@

# full models, four threads
$(MODEL_BUILD)/iocu_%.c: model/iocu_%.m | $(MODEL_BUILD)
	$(MODEL_RUMUR) --threads 4 --output $@ $<

# One fix switched off. One thread keeps the search breadth-first, so the
# counterexample is a shortest one.
$(MODEL_BUILD)/iocu_messages.%.c: model/iocu_messages.m | $(MODEL_BUILD)
	sed 's/^  $* : true;/  $* : false;/' $< > $(basename $@).m
	grep -q '^  $* : false;' $(basename $@).m
	$(MODEL_RUMUR) --threads 1 --output $@ $(basename $@).m

# Two transactions never run short of slots, so the grant check is switched
# off with a third transaction.
$(MODEL_BUILD)/iocu_pipeline.%.c: model/iocu_pipeline.m | $(MODEL_BUILD)
	sed 's/^  $* : true;/  $* : false;/' $< > $(basename $@).m
	if [ $* = FIX_GRANT_COVERS_PIPELINE ]; then \
		sed -i 's/^  TRANSACTION_COUNT : 2;/  TRANSACTION_COUNT : 3;/' $(basename $@).m; fi
	grep -q '^  $* : false;' $(basename $@).m
	$(MODEL_RUMUR) --threads 1 --output $@ $(basename $@).m

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1
	touch $@

# An expected failure must stop on an error of its own, not on the time limit.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	if timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; then \
		echo "$*: no counterexample"; exit 1; fi
	grep -q '1 error(s) found' $(MODEL_BUILD)/$*.log
	grep -m1 -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -1
	touch $@
