# ---------------------------------------------------------------------------
# model.mk  Model checks of the line protocol and slot pipeline
# ---------------------------------------------------------------------------

# ===========================================================================
# Tools and limits
# ===========================================================================

MODEL_DIR      := model
MODEL_BUILD    := build/model
RUMUR          := rumur
RUMUR_FLAGS    := --threads 4 --deadlock-detection stuck --colour off
MODEL_CC       := cc
MODEL_CFLAGS   := -O2 -mcx16
MODEL_LIBS     := -lpthread
MODEL_SECONDS  := 300

# set_const NAME VALUE: sed edit of one constant line of a model
set_const = -e 's/^\(  $(1) *:\).*/\1 $(2);/'

# ===========================================================================
# Runs
# ===========================================================================

# Each run is a copy of one model with some constants changed. A run that
# expects a message must fail with it, so the checks keep their power.

MODEL_RUNS :=

MODEL_RUNS += messages
messages_SOURCE := amo_messages.m
messages_EDITS  :=
messages_EXPECT :=

MODEL_RUNS += messages_two_reads
messages_two_reads_SOURCE := amo_messages.m
messages_two_reads_EDITS  := $(call set_const,UPDATES,1) $(call set_const,PEER_UPDATES,1) $(call set_const,PEER_READS,2)
messages_two_reads_EXPECT :=

MODEL_RUNS += pipeline_slots
pipeline_slots_SOURCE := amo_pipeline.m
pipeline_slots_EDITS  :=
pipeline_slots_EXPECT :=

MODEL_RUNS += pipeline_merge
pipeline_merge_SOURCE := amo_pipeline.m
pipeline_merge_EDITS  := $(call set_const,FOCUS,FOCUS_MERGE)
pipeline_merge_EXPECT :=

MODEL_RUNS += pipeline_single_merge
pipeline_single_merge_SOURCE := amo_pipeline.m
pipeline_single_merge_EDITS  := $(call set_const,FOCUS,FOCUS_MERGE) $(call set_const,SNAPSHOTS,1) $(call set_const,LATENCY_LIMIT,5)
pipeline_single_merge_EXPECT :=

# counterexamples

MODEL_RUNS += messages_strict_order
messages_strict_order_SOURCE := amo_messages.m
messages_strict_order_EDITS  := $(call set_const,HOME_EARLY,false) $(call set_const,RESETS,0)
messages_strict_order_EXPECT := deadlock

MODEL_RUNS += messages_no_included
messages_no_included_SOURCE := amo_messages.m
messages_no_included_EDITS  := $(call set_const,HOME_INCLUDED,false)
messages_no_included_EXPECT := read counts an own update twice

MODEL_RUNS += messages_own_exact
messages_own_exact_SOURCE := amo_messages.m
messages_own_exact_EDITS  := $(call set_const,OWN_EXACT,true)
messages_own_exact_EXPECT := read sees an own update accepted after it

MODEL_RUNS += messages_two_credits
messages_two_credits_SOURCE := amo_messages.m
messages_two_credits_EDITS  := $(call set_const,CREDITS,2) $(call set_const,PEER_READS,2) $(call set_const,RESETS,0)
messages_two_credits_EXPECT := deadlock

MODEL_RUNS += pipeline_forward_raw
pipeline_forward_raw_SOURCE := amo_pipeline.m
pipeline_forward_raw_EDITS  := $(call set_const,INJECT_FORWARD,FORWARD_RAW)
pipeline_forward_raw_EXPECT := slot reads a stale or corrupt word

MODEL_RUNS += pipeline_keep_mask
pipeline_keep_mask_SOURCE := amo_pipeline.m
pipeline_keep_mask_EDITS  := $(call set_const,DOUBLE_UNMASK,false)
pipeline_keep_mask_EXPECT := forwarded column was not written by the slot ahead

MODEL_RUNS += pipeline_latency_five
pipeline_latency_five_SOURCE := amo_pipeline.m
pipeline_latency_five_EDITS  := $(call set_const,FOCUS,FOCUS_MERGE) $(call set_const,LATENCY_LIMIT,5)
pipeline_latency_five_EXPECT := read merge over its latency limit

MODEL_RUNS += pipeline_single_latency_four
pipeline_single_latency_four_SOURCE := amo_pipeline.m
pipeline_single_latency_four_EDITS  := $(call set_const,FOCUS,FOCUS_MERGE) $(call set_const,SNAPSHOTS,1) $(call set_const,LATENCY_LIMIT,4)
pipeline_single_latency_four_EXPECT := read merge over its latency limit

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: model model-tools $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@cat $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_RUNS)))

model-tools:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_BUILD)

# Exit code 124 is the time limit. The verifier exits 1 on any error.
$(addprefix model-,$(MODEL_RUNS)): model-%: model-tools
	sed -e "" $($*_EDITS) $(MODEL_DIR)/$($*_SOURCE) > $(MODEL_BUILD)/$*.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c $(MODEL_LIBS)
	@status=0; \
	start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$*.log | tail -1 | tr -dc 0-9); \
	if [ $$status -eq 124 ]; then \
	  echo "$* FAIL time limit of $(MODEL_SECONDS) s" | tee $(MODEL_BUILD)/$*.result; exit 1; \
	fi; \
	if [ -z "$($*_EXPECT)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "$* FAIL see $(MODEL_BUILD)/$*.log" | tee $(MODEL_BUILD)/$*.result; exit 1; \
	  fi; \
	  echo "$* PASS $$states states $$seconds s" | tee $(MODEL_BUILD)/$*.result; \
	else \
	  if [ $$status -ne 1 ] || ! grep -q '$($*_EXPECT)' $(MODEL_BUILD)/$*.log; then \
	    echo "$* FAIL expected: $($*_EXPECT)" | tee $(MODEL_BUILD)/$*.result; exit 1; \
	  fi; \
	  echo "$* PASS counterexample as expected: $($*_EXPECT) $$seconds s" | tee $(MODEL_BUILD)/$*.result; \
	fi
