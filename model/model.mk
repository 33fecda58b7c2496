MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_PYTHON ?= python3
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection off

# Each pair is a design-review fix and the error that the model must report
# once that fix is taken out.
MODEL_MESSAGES_VARIANTS = \
  FIX_FLUSH_CUT:flush.queue.overflow \
  FIX_CLOSE_FIRST:zero.event.for.an.engine.that.is.not.pending
MODEL_PIPELINE_VARIANTS = \
  FIX_FLUSH_CUT:flush.queue.overflow \
  FIX_WORD_FORWARD:count.bank.used.read.data \
  FIX_MASK_FORWARD:mask.bank.used.read.data \
  FIX_RETURN_FROM_MODIFY:two.batch.returns.in.one.cycle

.PHONY: model model-self-test model-messages model-pipeline model-variants

model: model-self-test model-messages model-pipeline model-variants

# REFERENCE MODEL
model-self-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) $(MODEL_DIR)/popayan_pd_model.py --self-test > $(MODEL_BUILD)/self_test.log 2>&1 \
	  || { cat $(MODEL_BUILD)/self_test.log; exit 1; }
	tail -n 1 $(MODEL_BUILD)/self_test.log

# MURPHI MODELS
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier prints progress lines every few seconds, so only its summary
# is shown. A time-out fails like an error.
define model_run
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1).bin > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { grep -v 'states explored in' $(MODEL_BUILD)/$(1).log | tail -n 40; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'
endef

model-messages: $(MODEL_BUILD)/messages.bin
	$(call model_run,messages)

model-pipeline: $(MODEL_BUILD)/pipeline.bin
	$(call model_run,pipeline)

# VARIANTS WITHOUT THE REVIEW FIXES
# Every variant must end in its counterexample. The pipeline variants skip the
# drain check so that their traces show one cycle a rule.
define model_variant
	sed -e 's/^  $(2): true;/  $(2): false;/' -e 's/^  DRAIN_CYCLES: [0-9]*;/  DRAIN_CYCLES: 0;/' \
	  $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(1)_$(2).m
	$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1)_$(2).c $(MODEL_BUILD)/$(1)_$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)_$(2).bin $(MODEL_BUILD)/$(1)_$(2).c -lpthread
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1)_$(2).bin > $(MODEL_BUILD)/$(1)_$(2).log 2>&1
	grep -q '$(3)' $(MODEL_BUILD)/$(1)_$(2).log
	echo "$(1) without $(2): counterexample in $(MODEL_BUILD)/$(1)_$(2).log"

endef

model-variants:
	mkdir -p $(MODEL_BUILD)
	$(foreach pair,$(MODEL_MESSAGES_VARIANTS),$(call model_variant,messages,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))
	$(foreach pair,$(MODEL_PIPELINE_VARIANTS),$(call model_variant,pipeline,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))
