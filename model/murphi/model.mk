# MURPHI MODELS

MODEL_SOURCE     := model/murphi
MODEL_BUILD      := build/model/murphi
MODEL_CC         ?= cc
MODEL_CFLAGS     := -std=c11 -O2 -mcx16
MODEL_RUMUR      := rumur --threads 1 --pack-state off --deadlock-detection stuttering --quiet
MODEL_TIME_LIMIT := 300

MODELS                 := fill_messages pipeline pipeline_32kb
FILL_MESSAGES_FAULTS   := 1 2 3
PIPELINE_FAULTS        := 1 2 3 4 5
MODEL_FAULT_VARIANTS   := $(FILL_MESSAGES_FAULTS:%=fill_messages_fault%) \
                          $(PIPELINE_FAULTS:%=pipeline_fault%)

.PHONY: model model-faults

# Every model must pass within the time limit; a time out fails.
model: $(MODELS:%=$(MODEL_BUILD)/%.bin)
	@set -e; for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  if timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.bin > $$log 2>&1 \
	     && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)"; \
	  else \
	    tail -n 60 $$log; echo "model $$name: FAIL (see $$log)"; exit 1; \
	  fi; \
	done

# Every planted fault must be found; a variant that passes or times out fails.
model-faults: $(MODEL_FAULT_VARIANTS:%=$(MODEL_BUILD)/%.bin)
	@set -e; for name in $(MODEL_FAULT_VARIANTS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.bin > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace for the error' $$log; then \
	    error=$$(grep -A2 'error trace for the error' $$log | sed -n '3s/^[[:space:]]*//p'); \
	    steps=$$(grep -c ' fired\.$$' $$log); \
	    echo "$$name: found, $$error, $$steps states in the trace"; \
	  else \
	    tail -n 20 $$log; echo "$$name: NOT FOUND (see $$log)"; exit 1; \
	  fi; \
	done

# BUILD

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Fault variants are generated from the model by setting its FAULT constant.
$(MODEL_BUILD)/fill_messages_fault%.m: $(MODEL_SOURCE)/fill_messages.m
	@mkdir -p $(@D)
	sed 's/^\(  FAULT  *: \)0;/\1$*;/' $< > $@
	grep -q '^  FAULT  *: $*;' $@

$(MODEL_BUILD)/pipeline_fault%.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(@D)
	sed 's/^\(  FAULT  *: \)0;/\1$*;/' $< > $@
	grep -q '^  FAULT  *: $*;' $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/fill_messages_fault%.m $(MODEL_BUILD)/pipeline_fault%.m
