# Murphi models of the lock table, checked with rumur (Debian package rumur)

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16

# The pipeline model has a clock rule that is always enabled, so a stuck
# state cannot occur there and its liveness property does the deadlock check.
MODEL_DEADLOCK_lock_protocol := stuck
MODEL_DEADLOCK_lock_pipeline := off

MODEL_NAMES := lock_protocol lock_pipeline

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@echo "checking $*"
	@if ./$< > $@.part 2>&1; then \
	  mv $@.part $@; \
	  grep -A2 'State Space Explored' $@ | tail -1; \
	else \
	  tail -60 $@.part; \
	  echo "$* failed, full trace in $@.part"; \
	  exit 1; \
	fi
