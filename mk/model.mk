# ===========================================================================
# model.mk : Murphi models of the bank protocol, run by make model
# ===========================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_RUMUR   ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS := 2
MODEL_LIMIT   := 300

MODEL_MESSAGES_SMALL := FAULTS=0 REQ_BEATS=1 OUTSTANDING=3
MODEL_PIPELINE_SMALL := SLOTS=1 OUTSTANDING=2 DEPTH=2 THRESHOLD=3 CHECK_RESIDENT=false
MODEL_PIPELINE       := OUTSTANDING=3 DEPTH=3 THRESHOLD=4 CHECK_RESIDENT=false
MODEL_QUEUE          := WRITES=false ENTRIES=1 SLOTS=3 OUTSTANDING=6 COPY_MARKS=false CHECK_DRAIN=false RESIDENT_PENDING_LIMIT=24
MODEL_STOP           := WRITES=false ENTRIES=1 OUTSTANDING=3 COPY_MARKS=false CHECK_DRAIN=false THRESHOLD=2 DEPTH=6 RESIDENT_PENDING_LIMIT=16

# Checks: model, constant settings, and either PASS or the text that the
# counterexample must report.
MODEL_CHECKS :=

MODEL_CHECKS += messages
MODEL_messages_FILE   := bank_messages
MODEL_messages_SET    := FAULTS=0 REQ_BEATS=1 OUTSTANDING=4
MODEL_messages_EXPECT := PASS

MODEL_CHECKS += messages_beats
MODEL_messages_beats_FILE   := bank_messages
MODEL_messages_beats_SET    := FAULTS=0 REQ_BEATS=2 OUTSTANDING=3
MODEL_messages_beats_EXPECT := PASS

MODEL_CHECKS += messages_faults
MODEL_messages_faults_FILE   := bank_messages
MODEL_messages_faults_SET    := FAULTS=1 REQ_BEATS=1 OUTSTANDING=3
MODEL_messages_faults_EXPECT := PASS

MODEL_CHECKS += pipeline
MODEL_pipeline_FILE   := bank_pipeline
MODEL_pipeline_SET    := $(MODEL_PIPELINE) CHECK_DRAIN=false
MODEL_pipeline_EXPECT := PASS

MODEL_CHECKS += pipeline_drain
MODEL_pipeline_drain_FILE   := bank_pipeline
MODEL_pipeline_drain_SET    := $(MODEL_PIPELINE) OUTSTANDING=2
MODEL_pipeline_drain_EXPECT := PASS

MODEL_CHECKS += pipeline_queue
MODEL_pipeline_queue_FILE   := bank_pipeline
MODEL_pipeline_queue_SET    := $(MODEL_QUEUE)
MODEL_pipeline_queue_EXPECT := PASS

MODEL_CHECKS += pipeline_stop
MODEL_pipeline_stop_FILE   := bank_pipeline
MODEL_pipeline_stop_SET    := $(MODEL_STOP)
MODEL_pipeline_stop_EXPECT := PASS

MODEL_CHECKS += pipeline_tag
MODEL_pipeline_tag_FILE   := bank_pipeline
MODEL_pipeline_tag_SET    := $(MODEL_PIPELINE_SMALL) TAG_FAULTS=1
MODEL_pipeline_tag_EXPECT := PASS

# Counterexamples: each rule of the design switched off in turn

MODEL_CHECKS += cx_wait_for_b
MODEL_cx_wait_for_b_FILE   := bank_messages
MODEL_cx_wait_for_b_SET    := $(MODEL_MESSAGES_SMALL) WAIT_FOR_B=false
MODEL_cx_wait_for_b_EXPECT := read returned stale or lost data as good

MODEL_CHECKS += cx_stage_until_b
MODEL_cx_stage_until_b_FILE   := bank_messages
MODEL_cx_stage_until_b_SET    := $(MODEL_MESSAGES_SMALL) HOLD_STAGE_TO_B=false
MODEL_cx_stage_until_b_EXPECT := B response for a staging line with no write-back open

MODEL_CHECKS += cx_compare_from_invalidation
MODEL_cx_compare_from_invalidation_FILE   := bank_messages
MODEL_cx_compare_from_invalidation_SET    := $(MODEL_MESSAGES_SMALL) COMPARE_FROM_INVALIDATION=false
MODEL_cx_compare_from_invalidation_EXPECT := read returned stale or lost data as good

MODEL_CHECKS += cx_merge_with_fill
MODEL_cx_merge_with_fill_FILE   := bank_messages
MODEL_cx_merge_with_fill_SET    := $(MODEL_MESSAGES_SMALL) MERGE_WITH_FILL=false
MODEL_cx_merge_with_fill_EXPECT := the authoritative copy of every beat is current

MODEL_CHECKS += cx_poison_on_w
MODEL_cx_poison_on_w_FILE   := bank_messages
MODEL_cx_poison_on_w_SET    := FAULTS=1 REQ_BEATS=1 OUTSTANDING=3 POISON_ON_W=false
MODEL_cx_poison_on_w_EXPECT := a lost beat is poisoned

MODEL_CHECKS += cx_poison_on_r
MODEL_cx_poison_on_r_FILE   := bank_messages
MODEL_cx_poison_on_r_SET    := FAULTS=1 REQ_BEATS=1 OUTSTANDING=3 POISON_ON_R=false
MODEL_cx_poison_on_r_EXPECT := a lost beat is poisoned

MODEL_CHECKS += cx_mark_flops
MODEL_cx_mark_flops_FILE   := bank_pipeline
MODEL_cx_mark_flops_SET    := $(MODEL_PIPELINE_SMALL) MARK_FLOPS=false
MODEL_cx_mark_flops_EXPECT := no dirty data is lost

MODEL_CHECKS += cx_victim_flag
MODEL_cx_victim_flag_FILE   := bank_pipeline
MODEL_cx_victim_flag_SET    := $(MODEL_PIPELINE_SMALL) VICTIM_FLAG=false
MODEL_cx_victim_flag_EXPECT := no dirty data is lost

MODEL_CHECKS += cx_decide_in_td
MODEL_cx_decide_in_td_FILE   := bank_pipeline
MODEL_cx_decide_in_td_SET    := $(MODEL_PIPELINE_SMALL) DECIDE_IN_TD=false
MODEL_cx_decide_in_td_EXPECT := no dirty data is lost

MODEL_CHECKS += cx_reserve_ways
MODEL_cx_reserve_ways_FILE   := bank_pipeline
MODEL_cx_reserve_ways_SET    := $(MODEL_PIPELINE_SMALL) STAGES=2 COPY_MARKS=false RESERVE_WAYS=false
MODEL_cx_reserve_ways_EXPECT := no dirty data is lost

MODEL_CHECKS += cx_replay_gap
MODEL_cx_replay_gap_FILE   := bank_pipeline
MODEL_cx_replay_gap_SET    := $(MODEL_PIPELINE_SMALL) REPLAY_GAP=false
MODEL_cx_replay_gap_EXPECT := a request was replayed after it was answered

MODEL_CHECKS += cx_operation_gap
MODEL_cx_operation_gap_FILE   := bank_pipeline
MODEL_cx_operation_gap_SET    := $(MODEL_PIPELINE_SMALL) OPERATION_GAP=false
MODEL_cx_operation_gap_EXPECT := no dirty data is lost

MODEL_CHECKS += cx_hold_pending
MODEL_cx_hold_pending_FILE   := bank_pipeline
MODEL_cx_hold_pending_SET    := $(MODEL_PIPELINE) HOLD_PENDING=false
MODEL_cx_hold_pending_EXPECT := request overtook an earlier one of its port to the same line

MODEL_CHECKS += cx_drain_stop
MODEL_cx_drain_stop_FILE   := bank_pipeline
MODEL_cx_drain_stop_SET    := $(MODEL_STOP) DRAIN_STOP=false
MODEL_cx_drain_stop_EXPECT := resident line stays pending

MODEL_CHECKS += cx_queue_depth
MODEL_cx_queue_depth_FILE   := bank_pipeline
MODEL_cx_queue_depth_SET    := $(MODEL_QUEUE) DEPTH=4
MODEL_cx_queue_depth_EXPECT := held-request queue overflow

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

.PHONY: model
model: $(foreach check,$(MODEL_CHECKS),$(MODEL_BUILD)/$(check).result)
	@cat $^

# Each setting must replace exactly one constant, so that a misspelt name
# fails instead of checking the default. A counterexample is searched with
# one thread, so that the first error found and its trace are always the
# same.
define model_check
$(MODEL_BUILD)/$(1).result: $(MODEL_SOURCE)/$(MODEL_$(1)_FILE).m $(MODEL_SOURCE)/judge.sh mk/model.mk
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "$(MODEL_RUMUR) not found: install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_SOURCE)/$(MODEL_$(1)_FILE).m $(MODEL_BUILD)/$(1).m
	$(foreach setting,$(MODEL_$(1)_SET),sed -i 's/^\( *$(word 1,$(subst =, ,$(setting))) *:\).*;/\1 $(word 2,$(subst =, ,$(setting)));/' $(MODEL_BUILD)/$(1).m && grep -q '^ *$(word 1,$(subst =, ,$(setting))) *: $(word 2,$(subst =, ,$(setting)));' $(MODEL_BUILD)/$(1).m &&) true
	$(MODEL_RUMUR) --threads $(if $(filter PASS,$(MODEL_$(1)_EXPECT)),$(MODEL_THREADS),1) --deadlock-detection stuck --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; echo $$$$? > $(MODEL_BUILD)/$(1).status
	sh $(MODEL_SOURCE)/judge.sh $(1) '$(MODEL_$(1)_EXPECT)' $(MODEL_BUILD)/$(1).log $(MODEL_BUILD)/$(1).status > $$@.tmp || { cat $$@.tmp; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach check,$(MODEL_CHECKS),$(eval $(call model_check,$(check))))
