# Protocol models of the child link (rumur), run outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_CHECK = MODEL_THREADS=4 MODEL_TIME_LIMIT=300 sh $(MODEL_DIR)/check_model.sh $(MODEL_BUILD)

FULL_SIZE_LINK := BATCH=32 LONG_LENGTH=17 LINK_LATENCY=7 FULL_RATE=true
SCALED_RATE := BATCH=8 LONG_LENGTH=3 FULL_RATE=true

.PHONY: model

model:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }

# messages, resets and credits
	$(MODEL_CHECK) credit_messages credit_messages pass

# sequencer pipeline, every source and local stall pattern
	$(MODEL_CHECK) sequencer_pipeline sequencer_pipeline pass
	$(MODEL_CHECK) sequencer_link_7 sequencer_pipeline pass BATCH=10 LONG_LENGTH=11 LINK_LATENCY=7 QUEUE_DEPTH=13

# throughput: depth LOOP + RMAX and one less hold full rate, two less idles
	$(MODEL_CHECK) sequencer_rate sequencer_pipeline pass $(SCALED_RATE)
	$(MODEL_CHECK) sequencer_rate_depth_8 sequencer_pipeline pass $(SCALED_RATE) QUEUE_DEPTH=8
	$(MODEL_CHECK) sequencer_rate_depth_7 sequencer_pipeline 'invariant "full rate once running" failed' $(SCALED_RATE) QUEUE_DEPTH=7
	$(MODEL_CHECK) sequencer_full_size sequencer_pipeline pass $(FULL_SIZE_LINK)
	$(MODEL_CHECK) sequencer_full_size_depth_13 sequencer_pipeline pass $(FULL_SIZE_LINK) QUEUE_DEPTH=13
	$(MODEL_CHECK) sequencer_full_size_depth_12 sequencer_pipeline 'invariant "full rate once running" failed' $(FULL_SIZE_LINK) QUEUE_DEPTH=12

# throughput against the batch size at full link latency
	$(MODEL_CHECK) sequencer_full_size_batch_25 sequencer_pipeline pass $(FULL_SIZE_LINK) BATCH=25
	$(MODEL_CHECK) sequencer_full_size_batch_24 sequencer_pipeline 'invariant "full rate once running" failed' $(FULL_SIZE_LINK) BATCH=24

# broken variants, each must be caught
	$(MODEL_CHECK) credit_no_round_trip credit_messages 'invariant "credit conserved" failed' WAIT_ROUND_TRIP=false
	$(MODEL_CHECK) credit_resume_mid_batch credit_messages 'flit opens a batch that was never granted' SENDER_RESTARTS_BATCH=false
	$(MODEL_CHECK) credit_incomplete_record credit_messages 'read of a slot never written' COMPLETE_SLACK=1
	$(MODEL_CHECK) credit_three_batch_record credit_messages 'deadlock' LONG_RECORD=5
	$(MODEL_CHECK) sequencer_early_by_one sequencer_pipeline 'write to a bank slot that holds unread data' $(SCALED_RATE) FULL_RATE=false EARLY_BY=1
	$(MODEL_CHECK) sequencer_rmax_plus_one sequencer_pipeline 'write to a bank slot that holds unread data' RMAX_SLACK=1
