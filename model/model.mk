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

.PHONY: model model-self-test model-messages model-pipeline model-variants model-replay model-replay-bad \
  model-replay-all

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

# REPLAY OF BENCH RUNS
# The simulator runs a bench run with +log, which prints every port event on a LOG line, and the
# model replays them. SIM_GATES from tools/tools.mk runs a file list with a given top, without
# delays. The RTL instantiates kit cells, so their models come first.
MODEL_SKID_DEPTH ?= 10
MODEL_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MODEL_CELLS = $(foreach group,SEQ AO INVBUF,$(wildcard $(MODEL_CELL_DIR)/asap7sc7p5t_$(group)_RVT_*.v))
MODEL_REPLAY = $(MODEL_BUILD)/replay

$(MODEL_REPLAY)/bench.f: design.json FORCE
	@test -n '$(value SIM_GATES)' || { echo "tools/tools.mk defines no SIM_GATES"; exit 1; }
	@test $(words $(MODEL_CELLS)) -eq 3 || { echo "cell models not found in $(MODEL_CELL_DIR)"; exit 1; }
	@mkdir -p $(MODEL_REPLAY)
	@{ printf '%s\n' $(MODEL_CELLS) $(wildcard sim/fakeregfile_*.sv); \
	   python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))"; \
	 } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) is the run's name and $(2) its plusargs. The run must pass in the bench and in the model.
define model_replay_run
	$(call SIM_GATES,$(MODEL_REPLAY)/bench.f,popayan_pd_tb) $(2) +log > $(MODEL_REPLAY)/$(1).sim.log 2>&1 \
	  || { grep -v '^LOG' $(MODEL_REPLAY)/$(1).sim.log | tail -n 20; exit 1; }
	grep -q '^BENCH PASS' $(MODEL_REPLAY)/$(1).sim.log || { echo "$(1): the bench run did not pass"; exit 1; }
	grep '^LOG' $(MODEL_REPLAY)/$(1).sim.log > $(MODEL_REPLAY)/$(1).log
	$(MODEL_PYTHON) $(MODEL_DIR)/popayan_pd_model.py --skid-depth $(MODEL_SKID_DEPTH) --replay $(MODEL_REPLAY)/$(1).log \
	  | tee $(MODEL_REPLAY)/$(1).out

endef

# The directed run of an empty close onto a pending batch. Its log ends without a reset, so that a
# missing return is still owed at the end.
model-replay: $(MODEL_REPLAY)/bench.f
	$(call model_replay_run,empty_reuse,+test=empty_reuse)
	$(call model_replay_run,close_held,+test=close_held)
	@grep -q 'ERROR\[2\] undecided at 0 of [1-9]' $(MODEL_REPLAY)/close_held.out \
	  || { echo "the model left a read of ERROR in the close-held runs undecided"; exit 1; }

# A copy of that log with one return of batch 6 moved ahead of the first use's last release, changed
# to batch 7 or dropped must fail the replay.
define model_replay_bad
	awk $(2) $(MODEL_REPLAY)/empty_reuse.log > $(MODEL_REPLAY)/bad_$(1).log
	@if $(MODEL_PYTHON) $(MODEL_DIR)/popayan_pd_model.py --skid-depth $(MODEL_SKID_DEPTH) \
	    --replay $(MODEL_REPLAY)/bad_$(1).log > $(MODEL_REPLAY)/bad_$(1).out 2>&1; then \
	  cat $(MODEL_REPLAY)/bad_$(1).out; echo "the replay passed the bad log $(1)"; exit 1; fi
	@grep -q '$(3)' $(MODEL_REPLAY)/bad_$(1).out \
	  || { cat $(MODEL_REPLAY)/bad_$(1).out; echo "the replay failed $(1), but not on '$(3)'"; exit 1; }
	@echo "replay fails on $(1): $$(cut -c1-160 $(MODEL_REPLAY)/bad_$(1).out)"

endef

MODEL_BAD_EARLY := '/ release 0 6$$/ && !moved { print $$1, $$2, "return", 6; moved = 1 } \
  / return 6$$/ && !dropped { dropped = 1; next } { print }'
MODEL_BAD_CHANGED := '/ return 6$$/ && !changed { $$4 = 7; changed = 1 } { print }'
MODEL_BAD_DROPPED := '/ return 6$$/ { seen++; if (seen == 2) next } { print }'

# A copy of the close-held log with one read of ERROR[2] turned from 1 to 0, and another from 0 to 1,
# must fail the replay on that bit.
define model_replay_bad_error
	awk $(2) $(MODEL_REPLAY)/close_held.log > $(MODEL_REPLAY)/bad_$(1).log
	@cmp -s $(MODEL_REPLAY)/close_held.log $(MODEL_REPLAY)/bad_$(1).log && { echo "no read of ERROR to change for $(1)"; exit 1; } || true
	@if $(MODEL_PYTHON) $(MODEL_DIR)/popayan_pd_model.py --skid-depth $(MODEL_SKID_DEPTH) \
	    --replay $(MODEL_REPLAY)/bad_$(1).log > $(MODEL_REPLAY)/bad_$(1).out 2>&1; then \
	  cat $(MODEL_REPLAY)/bad_$(1).out; echo "the replay passed the bad log $(1)"; exit 1; fi
	@grep -q 'ERROR\[2\] read $(3)' $(MODEL_REPLAY)/bad_$(1).out \
	  || { cat $(MODEL_REPLAY)/bad_$(1).out; echo "the replay failed $(1), but not on ERROR[2]"; exit 1; }
	@echo "replay fails on $(1): $$(cut -c1-200 $(MODEL_REPLAY)/bad_$(1).out)"

endef

MODEL_BAD_CLEARED := '$$3 == "reg_begin" { error = $$4 == 0 && $$5 == "0a" } \
  $$3 == "reg_end" && error && $$4 == "00000004" && !done { $$4 = "00000000"; done = 1 } { print }'
MODEL_BAD_SET := '$$3 == "reg_begin" { error = $$4 == 0 && $$5 == "0a" } \
  $$3 == "reg_end" && error && $$4 == "00000000" && !done { $$4 = "00000004"; done = 1 } { print }'

model-replay-bad: model-replay
	$(call model_replay_bad,early,$(MODEL_BAD_EARLY),returned before release)
	$(call model_replay_bad,changed,$(MODEL_BAD_CHANGED),batch 7 returned while not closed)
	$(call model_replay_bad,dropped,$(MODEL_BAD_DROPPED),batch 6 was never returned)
	$(call model_replay_bad_error,cleared,$(MODEL_BAD_CLEARED),0)
	$(call model_replay_bad_error,set,$(MODEL_BAD_SET),1)

# Every run that design.json lists, under the name that its plusargs give
MODEL_BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', '~') for a in json.load(open('design.json'))['bench']['plusargs']))" 2>/dev/null)

model-replay-all: $(MODEL_REPLAY)/bench.f
	@test -n "$(MODEL_BENCH_RUNS)" || { echo "design.json lists no bench runs"; exit 1; }
	$(foreach run,$(MODEL_BENCH_RUNS),$(call model_replay_run,$(subst +,,$(subst ~,_,$(run))),$(subst ~, ,$(run))))
