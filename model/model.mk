BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --colour off
MODEL_CC := cc -O2 -mcx16
NO_LIVENESS := -e '/^liveness/{N;d;}'
DATA_FAILURE := packet delivered|acknowledgment frees|packet lost|first packet after|delivered after a newer

# RUNS
# name, model, edits to its constants, and "pass" or a pattern of what the check
# must print when it fails. A run with a design rule set false must bring back
# the counterexample that the rule was made for.
MODEL_RUNS :=

define model_run
MODEL_RUNS += $(1)
$(MODEL_BUILD)/$(1).result: model/$(2).m model/model.mk | $(MODEL_LAST)
	@mkdir -p $(MODEL_BUILD)
	@rm -f $$@
	sed -e '' $(3) $$< > $(MODEL_BUILD)/$(1).m
	rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $(MODEL_BUILD)/$(1).log); \
	if [ "$(4)" = pass ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then verdict=passed; else verdict=FAILED; fi; \
	else \
	  if [ $$$$status -eq 1 ] && grep -qE '$(4)' $(MODEL_BUILD)/$(1).log; then verdict="failed as expected"; else verdict=FAILED; fi; \
	fi; \
	[ $$$$status -eq 124 ] && verdict="FAILED (time-out after $(MODEL_TIMEOUT) s)"; \
	line=$$$$(printf '%-28s %-20s %10s states %5s s' $(1) "$$$$verdict" "$$$${states:-?}" $$$$seconds); \
	echo "$$$$line"; \
	case "$$$$verdict" in FAILED*) echo "see $(MODEL_BUILD)/$(1).log"; exit 1;; esac; \
	echo "$$$$line" > $$@
MODEL_LAST := $(MODEL_BUILD)/$(1).result
endef

# MESSAGE MODEL
$(eval $(call model_run,link_main,gbn_link,,pass))
$(eval $(call model_run,link_two_resets,gbn_link,-e 's/MAX_RESETS: 1;/MAX_RESETS: 2;/' $(NO_LIVENESS),pass))
$(eval $(call model_run,link_bypass_two,gbn_link,-e 's/MAX_RESETS: 1;/MAX_RESETS: 0;/' -e 's/BYPASS_SLOTS: 1;/BYPASS_SLOTS: 2;/',pass))
$(eval $(call model_run,link_seq_four,gbn_link,-e 's/SEQ_SIZE: 8;/SEQ_SIZE: 4;/' -e 's/HALF: 4;/HALF: 2;/',$(DATA_FAILURE)))
$(eval $(call model_run,link_init_no_run_flag,gbn_link,-e 's/MAX_RESETS: 1;/MAX_RESETS: 0;/' -e 's/RULE_INIT_RUN_FLAG: true;/RULE_INIT_RUN_FLAG: false;/',answers an INIT sent by a running end))
$(eval $(call model_run,link_reset_no_hold,gbn_link,-e 's/RULE_RESET_HOLD: true;/RULE_RESET_HOLD: false;/',$(DATA_FAILURE)))
$(eval $(call model_run,link_init_short_interval,gbn_link,-e 's/RULE_INIT_INTERVAL: true;/RULE_INIT_INTERVAL: false;/',$(DATA_FAILURE)))
$(eval $(call model_run,link_init_path_b,gbn_link,-e 's/MAX_RESETS: 1;/MAX_RESETS: 0;/' -e 's/RULE_INIT_PATH_A: true;/RULE_INIT_PATH_A: false;/',$(DATA_FAILURE)))
$(eval $(call model_run,link_ack_no_repeat,gbn_link,-e 's/MAX_RESETS: 1;/MAX_RESETS: 0;/' -e 's/RULE_ACK_REPEAT: true;/RULE_ACK_REPEAT: false;/',liveness property))
$(eval $(call model_run,link_accept_before_run,gbn_link,-e 's/MAX_RESETS: 1;/MAX_RESETS: 0;/' -e 's/RULE_ACCEPT_RUNNING: true;/RULE_ACCEPT_RUNNING: false;/',$(DATA_FAILURE)))
$(eval $(call model_run,link_a_holds_ahead,gbn_link,-e 's/MAX_RESETS: 1;/MAX_RESETS: 0;/' -e 's/RULE_A_DISCARD_AHEAD: true;/RULE_A_DISCARD_AHEAD: false;/',path A waits only while))
$(eval $(call model_run,link_a_drops_rexp,gbn_link,-e 's/MAX_RESETS: 1;/MAX_RESETS: 0;/' -e 's/RULE_A_WAITS_FOR_B: true;/RULE_A_WAITS_FOR_B: false;/',path A dropped a good copy))
$(eval $(call model_run,link_credits_stop_at_expiry,gbn_link,-e 's/MAX_RESETS: 1;/MAX_RESETS: 0;/' -e 's/RULE_CREDITS_TO_TAIL: true;/RULE_CREDITS_TO_TAIL: false;/',liveness property))

# PIPELINE MODEL
PIPE_NO_GIVE_UP := -e 's/RULE_A_GIVES_UP: true;/RULE_A_GIVES_UP: false;/' -e 's/SPARE: 2;/SPARE: 4;/'
$(eval $(call model_run,pipe_main,merge_pipeline,,pass))
$(eval $(call model_run,pipe_stall_bound,merge_pipeline,$(PIPE_NO_GIVE_UP),pass))
$(eval $(call model_run,pipe_spare_three,merge_pipeline,$(PIPE_NO_GIVE_UP) -e 's/SPARE: 4;/SPARE: 3;/',decoder output overflows))
$(eval $(call model_run,pipe_seq_in_check,merge_pipeline,-e 's/RULE_SEQ_IN_MERGE: true;/RULE_SEQ_IN_MERGE: false;/',$(DATA_FAILURE)))
$(eval $(call model_run,pipe_head_one_credit,merge_pipeline,-e 's/RULE_HEAD_CREDITS: true;/RULE_HEAD_CREDITS: false;/',flit sent without a credit))
$(eval $(call model_run,pipe_align_silent,merge_pipeline,-e 's/RULE_LOST_ON_ALIGN: true;/RULE_LOST_ON_ALIGN: false;/',an open packet is closed once))
$(eval $(call model_run,pipe_a_holds_ahead,merge_pipeline,$(PIPE_NO_GIVE_UP) -e 's/RULE_A_DISCARD_AHEAD: true;/RULE_A_DISCARD_AHEAD: false;/',decoder output overflows))
$(eval $(call model_run,pipe_a_drops_rexp,merge_pipeline,-e 's/RULE_A_WAITS_FOR_B: true;/RULE_A_WAITS_FOR_B: false;/',path A dropped a good copy))
$(eval $(call model_run,pipe_store_part,merge_pipeline,-e 's/RULE_STORE_WHOLE: true;/RULE_STORE_WHOLE: false;/',holds a head inside a packet))
$(eval $(call model_run,pipe_b_first,merge_pipeline,$(PIPE_NO_GIVE_UP) -e 's/RULE_A_FIRST: true;/RULE_A_FIRST: false;/',decoder output overflows))

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_RUNS)))
	@cat $^ > $(MODEL_BUILD)/summary.txt
	@echo "model: $(words $(MODEL_RUNS)) runs as expected, summary in $(MODEL_BUILD)/summary.txt"
