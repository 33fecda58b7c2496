# RELEASE 2.1: BENCH AND MODEL OF THE EXTRA-CREDIT BIT
# Runs the patched bench on the patched RTL, and the patched model on its logs. The runs are those
# that the patched copy's design.json lists.
ifndef ECO_SRC
$(error eco/extra_credit/bench.mk needs eco/extra_credit.mk included before it)
endif

ECO_BENCH_DIR := $(ECO_BUILD)/bench
ECO_BENCH_MODEL = $(ECO_SRC)/model/popayan_pd_model.py
ECO_BENCH_SKID_DEPTH ?= 10

# FILE LIST
# The RTL instantiates kit cells, so their models come first.
$(ECO_BENCH_DIR)/bench.f: $(ECO_SRC)/design.json
	@test -n '$(value SIM_GATES)' || { echo "tools/tools.mk defines no SIM_GATES"; exit 1; }
	@test $(words $(MODEL_CELLS)) -eq 3 || { echo "cell models not found in $(MODEL_CELL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@{ printf '%s\n' $(MODEL_CELLS) $(wildcard sim/fakeregfile_*.sv); \
	   python3 -c "import json; d = json.load(open('$<')); print('\n'.join(d['files'] + d['bench']['files']))"; \
	 } > $@

# EVERY BENCH RUN
# Each run line must end in BENCH PASS, at the period of each grade. A run that crashes, ends
# without a verdict or prints BENCH FAIL fails the target, after the other runs have run.
ECO_BENCH_PERIODS := 0.9091 0.8333

eco-bench: $(ECO_BENCH_DIR)/bench.f
	@python3 -c "import json; runs = json.load(open('$(ECO_SRC)/design.json'))['bench']['plusargs']; \
	  print('\n'.join(runs))" > $(ECO_BENCH_DIR)/runs.txt
	@test -s $(ECO_BENCH_DIR)/runs.txt || { echo "the patched design.json lists no bench runs"; exit 1; }
	@status=0; for period in $(ECO_BENCH_PERIODS); do number=0; while read -r plusargs; do \
	  number=$$((number + 1)); log=$(ECO_BENCH_DIR)/run_$${number}_$$period.log; \
	  $(call SIM_GATES,$(ECO_BENCH_DIR)/bench.f,popayan_pd_tb) $$plusargs +period_ns=$$period > $$log 2>&1; code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "PASS $$plusargs at $$period ns:$$(grep 'reads of ERROR\[3\]' $$log | tail -n 1 | cut -d: -f2)"; \
	  else \
	    echo "FAIL $$plusargs at $$period ns: exit $$code, $${verdict:-no verdict} ($$log)"; \
	    grep -E '^BENCH ERROR|Error' $$log | head -n 5; status=1; \
	  fi; \
	done < $(ECO_BENCH_DIR)/runs.txt; done; exit $$status

# REPLAY OF THE EXTRA-CREDIT RUNS
# The directed extra-credit sequences run with +log, and the model must agree with the log, see
# extra credits in it and decide every read of ERROR.
ECO_REPLAY_RUN := +test=extra_credit
ECO_REPLAY_LOG := $(ECO_BENCH_DIR)/extra_credit.log

$(ECO_REPLAY_LOG): $(ECO_BENCH_DIR)/bench.f
	$(call SIM_GATES,$<,popayan_pd_tb) $(ECO_REPLAY_RUN) +log > $(ECO_BENCH_DIR)/extra_credit.sim.log 2>&1 \
	  || { grep -v '^LOG' $(ECO_BENCH_DIR)/extra_credit.sim.log | tail -n 20; exit 1; }
	@grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/extra_credit.sim.log \
	  || { grep -v '^LOG' $(ECO_BENCH_DIR)/extra_credit.sim.log | tail -n 20; echo "the bench run did not pass"; exit 1; }
	grep '^LOG' $(ECO_BENCH_DIR)/extra_credit.sim.log > $@

eco-model-replay: $(ECO_REPLAY_LOG)
	python3 -B $(ECO_BENCH_MODEL) --self-test > $(ECO_BENCH_DIR)/self_test.log 2>&1 \
	  || { cat $(ECO_BENCH_DIR)/self_test.log; exit 1; }
	tail -n 1 $(ECO_BENCH_DIR)/self_test.log
	python3 -B $(ECO_BENCH_MODEL) --skid-depth $(ECO_BENCH_SKID_DEPTH) --replay $< | tee $(ECO_BENCH_DIR)/replay.out
	@grep -q '; [1-9][0-9]* extra credits, ERROR\[3\] undecided at 0 of [1-9]' $(ECO_BENCH_DIR)/replay.out \
	  || { echo "the model saw no extra credit or left a read of ERROR[3] undecided"; exit 1; }
	@grep -q 'ERROR\[2\] undecided at 0 of [1-9]' $(ECO_BENCH_DIR)/replay.out \
	  || { echo "the model left a read of ERROR[2] undecided"; exit 1; }

# A copy of the log with one read of ERROR[3] turned from 1 to 0, and another from 0 to 1, must
# fail the replay on that bit.
define eco_replay_bad
	awk $(2) $(ECO_REPLAY_LOG) > $(ECO_BENCH_DIR)/bad_$(1).log
	@cmp -s $(ECO_REPLAY_LOG) $(ECO_BENCH_DIR)/bad_$(1).log && { echo "no read of ERROR to change for $(1)"; exit 1; } || true
	@if python3 -B $(ECO_BENCH_MODEL) --skid-depth $(ECO_BENCH_SKID_DEPTH) \
	    --replay $(ECO_BENCH_DIR)/bad_$(1).log > $(ECO_BENCH_DIR)/bad_$(1).out 2>&1; then \
	  cat $(ECO_BENCH_DIR)/bad_$(1).out; echo "the replay passed the bad log $(1)"; exit 1; fi
	@grep -q 'ERROR\[3\] read $(3)' $(ECO_BENCH_DIR)/bad_$(1).out \
	  || { cat $(ECO_BENCH_DIR)/bad_$(1).out; echo "the replay failed $(1), but not on ERROR[3]"; exit 1; }
	@echo "replay fails on $(1): $$(cut -c1-200 $(ECO_BENCH_DIR)/bad_$(1).out)"

endef

ECO_BAD_CLEARED := '$$3 == "reg_begin" { error = $$4 == 0 && $$5 == "0a" } \
  $$3 == "reg_end" && error && $$4 == "00000008" && !done { $$4 = "00000000"; done = 1 } { print }'
ECO_BAD_SET := '$$3 == "reg_begin" { error = $$4 == 0 && $$5 == "0a" } \
  $$3 == "reg_end" && error && $$4 == "00000000" && !done { $$4 = "00000008"; done = 1 } { print }'

eco-model-replay-bad: eco-model-replay
	$(call eco_replay_bad,cleared,$(ECO_BAD_CLEARED),0)
	$(call eco_replay_bad,set,$(ECO_BAD_SET),1)

.PHONY: eco-bench eco-model-replay eco-model-replay-bad
