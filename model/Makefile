# Murphi models of the state cache and its pipeline

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
LIMIT ?= 300
BUILD ?= ../build/model

# Edits that select a size or turn one rule back to the plan's
off = s/^  $(1): true;/  $(1): false;/
one_way = s/^  WAY_COUNT: 2;/  WAY_COUNT: 1;/
three_lines = s/^  LINE_COUNT: 2;/  LINE_COUNT: 3;/

# Build one verifier, run it, and hold its result to the expected one:
# pass, or the text of the error that the edited model must report.
define verify
	@mkdir -p $(BUILD)
	@echo "$(1): generating from $(2)"
	@sed -e '$(3)' $(2) > $(BUILD)/$(1).m
	@$(RUMUR) --quiet --threads $(THREADS) --colour off --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "$(1): checking, limit $(LIMIT) s"
	@status=0; timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -h "states, .* rules fired\|cover \".*\" hit" $(BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'; \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): FAILED, time-out after $(LIMIT) s"; exit 1; \
	elif [ "$(4)" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	    echo "$(1): FAILED, status $$status, see $(BUILD)/$(1).log"; exit 1; \
	  fi; \
	  echo "$(1): passed"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -q "$(4)" $(BUILD)/$(1).log; then \
	    echo "$(1): FAILED, expected \"$(4)\", status $$status, see $(BUILD)/$(1).log"; exit 1; \
	  fi; \
	  echo "$(1): fails as recorded with \"$(4)\""; \
	fi
endef

.PHONY: all check plan review clean

all: check plan review

# Models with every rule of the specification
check: messages pipeline pipeline_parking

# Plan as first written, one rule at a time
plan: messages_victim_busy messages_victim_stale messages_victim_reserve messages_park_order \
      pipeline_late_completion pipeline_replay pipeline_park_order

# Review fixes taken out one at a time
review: pipeline_merge pipeline_bypass pipeline_write_through pipeline_completion_bypass

.PHONY: messages pipeline pipeline_parking
.PHONY: messages_victim_busy messages_victim_stale messages_victim_reserve messages_park_order
.PHONY: pipeline_late_completion pipeline_replay pipeline_park_order
.PHONY: pipeline_merge pipeline_bypass pipeline_write_through pipeline_completion_bypass

messages:
	$(call verify,$@,hsc_messages.m,,pass)

pipeline:
	$(call verify,$@,hsc_pipeline.m,,pass)

pipeline_parking:
	$(call verify,$@,hsc_pipeline.m,$(three_lines),pass)

messages_victim_busy:
	$(call verify,$@,hsc_messages.m,$(call off,EVICT_AT_BUSY_STAGE),victim meets a busy line)

messages_victim_stale:
	$(call verify,$@,hsc_messages.m,$(call off,VICTIM_REFRESH),dispatch carries a stale directory entry)

messages_victim_reserve:
	$(call verify,$@,hsc_messages.m,$(call off,VICTIM_RESERVE),deadlock)

messages_park_order:
	$(call verify,$@,hsc_messages.m,$(call off,PARK_ON_HIT),request overtakes an older one to its line)

pipeline_late_completion:
	$(call verify,$@,hsc_pipeline.m,$(call off,COMPLETION_AT_BUSY_EDGE),way contents match the decided set)

pipeline_replay:
	$(call verify,$@,hsc_pipeline.m,$(call off,REPLAY_HOLDS_LIST);$(one_way),request overtakes an older one to its line)

pipeline_park_order:
	$(call verify,$@,hsc_pipeline.m,$(call off,PARK_ON_HIT);$(one_way),request overtakes an older one to its line)

pipeline_merge:
	$(call verify,$@,hsc_pipeline.m,$(call off,READ_MERGE),busy stage misses a way update)

pipeline_bypass:
	$(call verify,$@,hsc_pipeline.m,$(call off,BUSY_BYPASS),busy stage misses a way update)

pipeline_write_through:
	$(call verify,$@,hsc_pipeline.m,$(call off,NEXT_WRITE_THROUGH),completion misses a waiter)

pipeline_completion_bypass:
	$(call verify,$@,hsc_pipeline.m,$(call off,COMPLETION_BYPASS),busy stage misses a way update)

clean:
	rm -rf $(BUILD)
