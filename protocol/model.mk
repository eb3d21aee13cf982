# ==============================================================================
# model.mk : protocol model runs
# ==============================================================================

ifndef MODEL_MK
MODEL_MK := 1

MODEL_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_BUILD   ?= $(MODEL_ROOT)/build/protocol
MODEL_RUMUR   ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300

# ------------------------------------------------------------------------------
# Runs: model, deadlock detection, constants changed
# ------------------------------------------------------------------------------
MODEL_RUNS := messages_loads messages_stores messages_credits pipeline_timing \
              pipeline_drain pipeline_full_file pipeline_stores

run_messages_loads     := ldu_messages stuck
run_messages_stores    := ldu_messages stuck LOAD_BUDGET=2 STORE_BUDGET=2 MAX_HALVES=1
run_messages_credits   := ldu_messages stuck LOAD_BUDGET=2 REQ_CREDITS=2 FILL_CREDITS=2
run_pipeline_timing    := ldu_pipeline off CHECK_DRAIN=false
run_pipeline_drain     := ldu_pipeline off FORCE_WAIT=3
run_pipeline_full_file := ldu_pipeline off ENTRIES=1 FORCE_WAIT=3
run_pipeline_stores    := ldu_pipeline off LOAD_BUDGET=1 STORE_BUDGET=2 LIST_DEPTH=3 \
                          FORCE_WAIT=3

# ------------------------------------------------------------------------------
# Faults: each must fail with its message, and its trace is a directed case
# ------------------------------------------------------------------------------
MODEL_FAULTS := install_before_queued_store mark_on_queue_entry install_held \
                withdraw_counted_done merge_into_draining \
                pipe_mark_on_queue_entry pipe_merge_at_readout pipe_withdraw_unanswered \
                pipe_no_rearm pipe_window_gap pipe_install_before_queued_store \
                pipe_queue_for_loads_only pipe_second_rmw

fault_install_before_queued_store      := ldu_messages stuck QUEUE_WITHDRAW=false
fault_mark_on_queue_entry              := ldu_messages stuck MARK_AT_DEQUEUE=false
fault_install_held                     := ldu_messages stuck INSTALL_HOLD=true QUEUE_WITHDRAW=false
fault_withdraw_counted_done            := ldu_messages stuck DONE_ON_WITHDRAW=true
fault_merge_into_draining              := ldu_messages stuck STOP_ON_DRAIN=false
fault_pipe_mark_on_queue_entry         := ldu_pipeline off ENTRIES=1 FORCE_WAIT=3 MARK_AT_DEQUEUE=false
fault_pipe_merge_at_readout            := ldu_pipeline off FORCE_WAIT=3 READOUT_FIRST=false
fault_pipe_withdraw_unanswered         := ldu_pipeline off FORCE_WAIT=3 ANSWER_WITHDRAWN=false
fault_pipe_no_rearm                    := ldu_pipeline off FORCE_WAIT=3 REARM_ON_LOW=false
fault_pipe_window_gap                  := ldu_pipeline off FORCE_WAIT=3 WINDOW_END=6 DROP_ON_LOW=false
fault_pipe_install_before_queued_store := ldu_pipeline off ENTRIES=1 FORCE_WAIT=3 \
                                          QUEUE_WITHDRAW=false
fault_pipe_queue_for_loads_only        := ldu_pipeline off ENTRIES=1 LOAD_BUDGET=3 \
                                          LIST_DEPTH=4 QUEUE_DEPTH=2 FORCE_WAIT=3 \
                                          CHECK_DRAIN=false

fault_pipe_second_rmw                  := ldu_pipeline off LOAD_BUDGET=1 STORE_BUDGET=2 \
                                          LIST_DEPTH=3 FORCE_WAIT=3 CHECK_DRAIN=false \
                                          ONE_RMW_PER_BANK=false

expect_install_before_queued_store      := load hit returns old data
expect_mark_on_queue_entry              := load hit returns old data
expect_install_held                     := deadlock
expect_withdraw_counted_done            := inst_done for no install
expect_merge_into_draining              := merged load never written
expect_pipe_mark_on_queue_entry         := a present line is never older than the L2
expect_pipe_merge_at_readout            := merged load never written
expect_pipe_withdraw_unanswered         := inst_done for no install
expect_pipe_no_rearm                    := inst_done for no install
expect_pipe_window_gap                  := a present line is never older than the L2
expect_pipe_install_before_queued_store := a present line is never older than the L2
expect_pipe_queue_for_loads_only        := miss wait queue overflow
expect_pipe_second_rmw                  := RMW buffer overwritten before its WRITE

# ------------------------------------------------------------------------------
# Verifiers
# ------------------------------------------------------------------------------
# The model checker comes from the Debian package rumur, installed here when it
# is missing. A fault runs on one thread, so that its trace is a shortest one.
.PHONY: model-tools
model-tools:
	@command -v $(MODEL_RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

# $(1) run, $(2) model, $(3) deadlock detection, $(4) constants, $(5) threads
define model_verifier
$(MODEL_BUILD)/$(1): $(MODEL_ROOT)/protocol/$(2).m $(MODEL_ROOT)/protocol/model.mk | model-tools
	@mkdir -p $(MODEL_BUILD)
	cp $(MODEL_ROOT)/protocol/$(2).m $(MODEL_BUILD)/$(1).m
	@for kv in $(4); do \
	  name=$$$${kv%%=*}; value=$$$${kv#*=}; \
	  grep -q "^  $$$$name *: " $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $$$$name"; exit 1; }; \
	  sed -i -E "s/^(  $$$$name *: *)[^;]*;/\1$$$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	$(MODEL_RUMUR) --quiet --threads $(5) --deadlock-detection $(3) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

model_eval = $(eval $(call model_verifier,$(1),$(word 1,$(2)),$(word 2,$(2)),$(wordlist 3,$(words $(2)),$(2)),$(3)))
$(foreach run,$(MODEL_RUNS),$(call model_eval,$(run),$(run_$(run)),$(MODEL_THREADS)))
$(foreach run,$(MODEL_FAULTS),$(call model_eval,$(run),$(fault_$(run)),1))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The runs go one after another, so that no more than MODEL_THREADS threads
# check at once. A run that passes its time limit fails.
.PHONY: model model-faults

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; \
	  code=$$?; \
	  time=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_BUILD)/$$run.log | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then \
	    echo "PASS $$run ($$time s): $$states"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "FAIL $$run: over $(MODEL_LIMIT) s"; status=1; \
	  else \
	    echo "FAIL $$run: see $(MODEL_BUILD)/$$run.log"; status=1; \
	  fi; \
	done; \
	exit $$status

model-faults: $(addprefix $(MODEL_BUILD)/,$(MODEL_FAULTS))
	@status=0; \
	$(foreach run,$(MODEL_FAULTS), \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(run) > $(MODEL_BUILD)/$(run).log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q '$(expect_$(run))' $(MODEL_BUILD)/$(run).log; then \
	    echo "PASS $(run): $(expect_$(run)), $$(grep -c '^Rule' $(MODEL_BUILD)/$(run).log) steps"; \
	  else \
	    echo "FAIL $(run): expected '$(expect_$(run))', see $(MODEL_BUILD)/$(run).log"; status=1; \
	  fi;) \
	exit $$status

endif
