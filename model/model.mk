# MURPHI MODELS
# "make model" runs every configuration below, one after another, each on MODEL_THREADS threads. A run
# passes when its verifier ends as expected within MODEL_LIMIT seconds: "pass" runs must find no
# error, the other runs must stop on exactly the named property.

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_LIMIT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=gnu11 -O2 -mcx16
MODEL_THREADS ?= 4

MODEL_RUNS := \
  messages \
  messages_three_epochs \
  messages_cluster_ahead \
  messages_device_skew \
  messages_two_fences \
  messages_skew_two \
  messages_ack_overtakes \
  messages_ack_before_issue \
  messages_own_bit_cleared \
  messages_mask_set_in_flight \
  messages_three_sources \
  messages_three_sources_device_skew \
  pipeline \
  pipeline_full_table \
  pipeline_hot_bank \
  pipeline_lane_heads_only \
  pipeline_no_ingress_horizon \
  pipeline_forward_on_epoch \
  pipeline_eco_late_issue \
  pipeline_base_late_issue \
  pipeline_eco_late_after_other \
  pipeline_eco_late_after_gap \
  pipeline_eco_read_stage_only \
  pipeline_eco_any_epoch

# SOURCE MODEL AND CONSTANTS CHANGED
model_source_messages := fbt_messages
model_source_messages_three_epochs := fbt_messages
model_source_messages_cluster_ahead := fbt_messages
model_source_messages_device_skew := fbt_messages
model_source_messages_two_fences := fbt_messages
model_source_messages_skew_two := fbt_messages
model_source_messages_ack_overtakes := fbt_messages
model_source_messages_ack_before_issue := fbt_messages
model_source_messages_own_bit_cleared := fbt_messages
model_source_messages_mask_set_in_flight := fbt_messages
model_source_messages_three_sources := fbt_messages
model_source_messages_three_sources_device_skew := fbt_messages
model_source_pipeline := fbt_pipeline
model_source_pipeline_full_table := fbt_pipeline
model_source_pipeline_hot_bank := fbt_pipeline
model_source_pipeline_lane_heads_only := fbt_pipeline
model_source_pipeline_no_ingress_horizon := fbt_pipeline
model_source_pipeline_forward_on_epoch := fbt_pipeline
model_source_pipeline_eco_late_issue := fbt_pipeline
model_source_pipeline_base_late_issue := fbt_pipeline
model_source_pipeline_eco_late_after_other := fbt_pipeline
model_source_pipeline_eco_late_after_gap := fbt_pipeline
model_source_pipeline_eco_read_stage_only := fbt_pipeline
model_source_pipeline_eco_any_epoch := fbt_pipeline

model_set_messages_three_epochs := CHECKED_EPOCHS=3
model_set_messages_cluster_ahead := FAR_AHEAD_EXCUSED=false
model_set_messages_device_skew := FAR_AHEAD_EXCUSED=false DEVICE_SKEW=true
model_set_messages_two_fences := FENCES_PER_SOURCE=2
model_set_messages_skew_two := SKEW=2
model_set_messages_ack_overtakes := NETWORK_ORDERED=false
model_set_messages_ack_before_issue := NETWORK_ORDERED=false MAX_FANOUT=0
model_set_messages_own_bit_cleared := OWN_BIT_KEPT=false
model_set_messages_mask_set_in_flight := MASK_SET_IN_FLIGHT=true
model_set_messages_three_sources := SOURCES=3 MAX_FANOUT=0 BARRIER=false \
  WAIT_CYCLE_CHECKED=true
model_set_messages_three_sources_device_skew := $(model_set_messages_three_sources) DEVICE_SKEW=true \
  FAR_AHEAD_EXCUSED=false
model_set_pipeline_full_table := UPDATE_BUDGET=1 FENCE_BUDGET=5 FENCE_KINDS=1
model_set_pipeline_hot_bank := UPDATE_BUDGET=5 FENCE_BUDGET=0 CREDIT_LOOP=false QUEUE_DEPTH=1
model_set_pipeline_lane_heads_only := $(model_set_pipeline_hot_bank) ADMIT_FROM_WHOLE_SKID=false
model_set_pipeline_no_ingress_horizon := INGRESS_IN_HORIZON=false
model_set_pipeline_forward_on_epoch := FORWARD_ON_WORD=false
model_late_issue := LATE_ISSUE=true FENCE_KINDS=1 CREDIT_LOOP=false
model_set_pipeline_eco_late_issue := $(model_late_issue) ECO_RULE=true LATE_GAPS=1 LATE_AFTER_OTHER=false
model_set_pipeline_base_late_issue := $(model_late_issue) LATE_GAPS=0 LATE_AFTER_OTHER=false
model_set_pipeline_eco_late_after_other := $(model_late_issue) ECO_RULE=true LATE_GAPS=0
model_set_pipeline_eco_late_after_gap := $(model_late_issue) ECO_RULE=true LATE_AFTER_OTHER=false
model_set_pipeline_eco_read_stage_only := $(model_late_issue) ECO_RULE=true ECO_QUEUE_HEAD=false LATE_GAPS=1 \
  LATE_AFTER_OTHER=false
model_set_pipeline_eco_any_epoch := ECO_RULE=true ECO_EPOCH_COMPARE=false

# EXPECTED OUTCOME
model_expect_messages := pass
model_expect_messages_three_epochs := invariant "fences wait only for their own epochs" failed
model_expect_messages_cluster_ahead := invariant "fences wait only for their own epochs" failed
model_expect_messages_device_skew := pass
model_expect_messages_two_fences := invariant "fences wait for their writes" failed
model_expect_messages_skew_two := invariant "an early completion is flagged" failed
model_expect_messages_ack_overtakes := invariant "an early completion is flagged" failed
model_expect_messages_ack_before_issue := invariant "an early completion is flagged" failed
model_expect_messages_own_bit_cleared := invariant "an early completion is flagged" failed
model_expect_messages_mask_set_in_flight := invariant "an early completion is flagged" failed
model_expect_messages_three_sources := invariant "fences never hold each other in a cycle" failed
model_expect_messages_three_sources_device_skew := pass
model_expect_pipeline := pass
model_expect_pipeline_full_table := pass
model_expect_pipeline_hot_bank := pass
model_expect_pipeline_lane_heads_only := acceptance order broken on a counter
model_expect_pipeline_no_ingress_horizon := fence compared before its updates reached the centre
model_expect_pipeline_forward_on_epoch := word read at the edge at which it is written
model_expect_pipeline_eco_late_issue := pass
model_expect_pipeline_base_late_issue := fence compared before its updates reached the centre
model_expect_pipeline_eco_late_after_other := fence compared before its updates reached the centre
model_expect_pipeline_eco_late_after_gap := fence compared before its updates reached the centre
model_expect_pipeline_eco_read_stage_only := fence compared before its updates reached the centre
model_expect_pipeline_eco_any_epoch := invariant "flags follow the counters" failed

# The two-fences run must also show the second-fence error bit set in its trace.
model_trace_messages_two_fences := second_fence_error:true

.PHONY: model model_always model_cases model_eco_cases
model: model_cases model_eco_cases $(MODEL_RUNS:%=$(MODEL_BUILD)/%.ok)
	@cat $(MODEL_RUNS:%=$(MODEL_BUILD)/%.ok)

# The bench replays the counterexample tests from its own list, which must name every file.
model_cases:
	@for file in tests/cases/model_*.txt; do \
	  grep -qF "\"$$file\"" tb/fbt_slice_tb.sv || { echo "model: $$file is not in the bench's case list"; exit 1; }; \
	done

# The ECO revision's bench gets its list from its patch.
model_eco_cases:
	@test -s eco/bench.patch || { echo "model: no eco/bench.patch to name the ECO cases"; exit 1; }
	@for file in tests/cases/eco_model_*.txt; do \
	  grep -q "^+.*\"$$file\"" eco/bench.patch || { echo "model: $$file is not in the ECO bench's case list"; exit 1; }; \
	done

define model_run
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$(model_source_$(1)).m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $$< $$@.tmp
	for setting in $(model_set_$(1)); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: " $$@.tmp || { echo "$(1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name: [^;]*;/  $$$$name: $$$$value;/" $$@.tmp; \
	done
	mv $$@.tmp $$@

$(MODEL_BUILD)/$(1).c: $(MODEL_BUILD)/$(1).m
	rumur --colour off --threads $(MODEL_THREADS) --output $$@ $$<

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread

$(MODEL_BUILD)/$(1).ok: $(MODEL_BUILD)/$(1) model_always
	@rm -f $$@
	@start=$$$$(date +%s); \
	timeout $(MODEL_LIMIT) $(abspath $(MODEL_BUILD)/$(1)) > $(MODEL_BUILD)/$(1).log 2>&1 < /dev/null; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -Eo '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$(1).log | tail -1 | tr -dc 0-9); \
	rules=$$$$(grep -Eo '[0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | tail -1 | tr -dc 0-9); \
	if [ $$$$status -eq 124 ]; then \
	  echo "$(1): FAIL, no result within $(MODEL_LIMIT) s"; exit 1; \
	elif [ '$(model_expect_$(1))' = pass ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	else \
	  if [ $$$$status -eq 0 ] || ! grep -qF '$(model_expect_$(1))' $(MODEL_BUILD)/$(1).log; then \
	    echo '$(1): FAIL, expected: $(model_expect_$(1))'; exit 1; fi; \
	  if [ -n '$(model_trace_$(1))' ] && ! grep -qF '$(model_trace_$(1))' $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): FAIL, trace lacks $(model_trace_$(1))"; exit 1; fi; \
	fi; \
	echo "$(1): ok, $$$$states states, $$$$rules rules fired, $$$$seconds s" > $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))

# Runs go one after another so that no more than MODEL_THREADS threads run at once.
$(foreach i,$(wordlist 2,$(words $(MODEL_RUNS)),$(shell seq $(words $(MODEL_RUNS)))),$(eval \
  $(MODEL_BUILD)/$(word $(i),$(MODEL_RUNS)).ok: | $(MODEL_BUILD)/$(word $(shell expr $(i) - 1),$(MODEL_RUNS)).ok))
