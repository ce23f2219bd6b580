MODEL_BUILD := build/model
RUMUR := rumur
# the five-minute limit is met on one thread
RUMUR_FLAGS := --threads 1 --deadlock-detection stuck
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

MODELS := protocol pipeline

PROTOCOL_FIXES := FIX_WB_DIRTY FIX_WCB_OVERLAY FIX_CREDIT FIX_MAP_SWEEP FIX_RESERVED_PAGE \
                  FIX_RING_AFTER_SWEEP FIX_MAP_BEFORE_RELEASE FIX_OVERLAY_AT_REQUEST
PIPELINE_FIXES := FIX_WB_DIRTY FIX_WCB_OVERLAY FIX_CREDIT FIX_FLUSH_HOLD FIX_CARRY_BYTES \
                  FIX_LINE_WAIT FIX_VICTIM_PENDING FIX_COMMIT_WAIT FIX_COMMIT_CHECK FIX_BUSY_NEXT \
                  FIX_OVERLAY_DELAY FIX_DRAIN_DELAY FIX_HEAD_REFILL
PLAN_CASES := $(addprefix protocol-,$(PROTOCOL_FIXES)) $(addprefix pipeline-,$(PIPELINE_FIXES))

model_of = $(word 1,$(subst -, ,$(1)))
fix_of = $(word 2,$(subst -, ,$(1)))

.PHONY: model model-plan $(addprefix model-,$(MODELS))
.SECONDARY:

model: $(addprefix model-,$(MODELS))

# a verifier exits 1 on an error, an uncovered cover or a failed liveness check
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.run
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$* model ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; fi
	grep -E "states, |No error found" $(MODEL_BUILD)/$*.log

model-plan: $(addprefix $(MODEL_BUILD)/plan/,$(addsuffix .trace,$(PLAN_CASES)))

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/plan/%.m: model/model.mk $(addprefix model/,$(addsuffix .m,$(MODELS)))
	mkdir -p $(@D)
	sed 's/^  $(call fix_of,$*) : true;/  $(call fix_of,$*) : false;/' model/$(call model_of,$*).m > $@
	grep -q '^  $(call fix_of,$*) : false;' $@

$(MODEL_BUILD)/plan/%.c: $(MODEL_BUILD)/plan/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the plan without a fix must fail, and its counterexample is kept
$(MODEL_BUILD)/plan/%.trace: $(MODEL_BUILD)/plan/%.run
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/plan/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "$* found no counterexample (exit $$status)"; exit 1; fi
	sed -n '/error trace for/,/End of the error trace/p' $(MODEL_BUILD)/plan/$*.log > $@
	sed -n '3p' $@
