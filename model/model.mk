# Protocol model checks

MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_MEMORY_KB := 6000000
MODEL_CC := cc -O2 -mcx16

# Streaming traffic: hits to resident lines with full-line misses, no invalidates
MODEL_STREAMING := SECTOR_LOADS=false INVALIDATES=false INVALIDATES_ALL=false LOAD_LIMIT=5

# Runs: source, constant settings, expected result. Every run explores its whole state space.
model_runs := messages sustained saturated streaming crowded \
  without_resident without_a without_b without_c without_d without_e

messages_source := l1t_messages
messages_settings :=
messages_expect := pass

without_resident_source := l1t_messages
without_resident_settings := RESIDENT_ALLOCATION=false
without_resident_expect := a line is in at most one way

sustained_source := l1t_pipeline
sustained_settings := WATCH_LINES=false WATCH_ALL=false
sustained_expect := pass

saturated_source := l1t_pipeline
saturated_settings := FILL_GAP=1 CHECK_LATENCY=false
saturated_expect := pass

streaming_source := l1t_pipeline
streaming_settings := $(MODEL_STREAMING)
streaming_expect := pass

# Five loads at one fill a cycle, which reach a waiter write held back by a first waiter at its deadline
crowded_source := l1t_pipeline
crowded_settings := LOAD_LIMIT=5 FILL_GAP=1 CHECK_LATENCY=false INVALIDATES=false INVALIDATES_ALL=false
crowded_expect := pass

without_a_source := l1t_pipeline
without_a_settings := RULE_A=false
without_a_expect := a pending tag write carries the current tag of every other way

without_b_source := l1t_pipeline
without_b_settings := RULE_B=false
without_b_expect := fill stage 1 holds the current fields of its entry

without_c_source := l1t_pipeline
without_c_settings := RULE_C=false
without_c_expect := a request in C matches only entries of its own line

without_d_source := l1t_pipeline
without_d_settings := RULE_D=false FILL_GAP=1 CHECK_LATENCY=false
without_d_expect := the sector state held for C is the live state

without_e_source := l1t_pipeline
without_e_settings := RULE_E=false $(MODEL_STREAMING)
without_e_expect := drained response starves for a D slot

# Turn NAME=VALUE settings into sed edits of the constant declarations
model_edits = $(foreach setting,$(1),-e 's/^  $(word 1,$(subst =, ,$(setting))): .*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/')

define model_rules
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$($(1)_source).m $(MODEL_SOURCE)/model.mk
	@mkdir -p $(MODEL_BUILD)
	@echo "model $(1): writing the variant"
	@sed -e '' $(call model_edits,$($(1)_settings)) $$< > $$@
	@for setting in $($(1)_settings); do \
	  grep -q "^  $$$${setting%%=*}: $$$${setting#*=};" $$@ || { echo "model $(1): no constant for $$$$setting"; rm -f $$@; exit 1; }; \
	done
	@echo "-- Generated from $($(1)_source).m by model.mk with: $($(1)_settings)" >> $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	@echo "model $(1): generating the checker"
	@rumur --quiet --threads $(MODEL_THREADS) $$< --output $$@.c
	@$(MODEL_CC) -o $$@ $$@.c -lpthread

model-$(1): $(MODEL_BUILD)/$(1)
	@echo "model $(1): checking (expect $($(1)_expect))"
	@(ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_TIMEOUT) stdbuf -oL $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	  echo "$$$$?" > $(MODEL_BUILD)/$(1).status)
	@sh $(MODEL_SOURCE)/model_result.sh $(1) $(MODEL_BUILD)/$(1).log "$($(1)_expect)"

.PHONY: model-$(1)
endef

$(foreach run,$(model_runs),$(eval $(call model_rules,$(run))))

# Run the checks one after another, because each takes four threads
model:
	@rm -f $(MODEL_BUILD)/summary.txt $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(model_runs)))
	@for run in $(model_runs); do $(MAKE) --no-print-directory -f $(MODEL_SOURCE)/model.mk model-$$run || true; done
	@for run in $(model_runs); do cat $(MODEL_BUILD)/$$run.result 2>/dev/null || echo "$$run: FAIL, no result"; done \
	  > $(MODEL_BUILD)/summary.txt
	@echo "model summary:"
	@cat $(MODEL_BUILD)/summary.txt
	@! grep -q FAIL $(MODEL_BUILD)/summary.txt

.PHONY: model
