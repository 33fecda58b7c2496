# CLOCK GATE PROBE
# Bench runs with a probe bound into every kit clock gate, on the RTL and on copies of it with one
# change each that no port shows. The RTL must pass, and every mutant must fail on the probe.
PROBE := build/probe
PROBE_RUNS := errors reset_rclk
PROBE_TIME_LIMIT := 120                  # seconds a bench run
PROBE_CASES := tests/cases/mutants
PROBE_MUTANTS := mutant_12 mutant_23 mutant_101
PROBE_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PROBE_SOURCES = $(abspath $(PROBE)/cells.v $(wildcard sim/fakeregfile_*.sv))
PROBE_BENCH = $(abspath tb/popayan_pd_tb.sv tb/clock_gate_probe.sv)

# The probe message that each mutant must raise, as an extended regular expression.
PROBE_MESSAGE.mutant_12 := gated clock of [^ ]*u_batch_free\.g_engine\[0\]\.g_entry\[30\]\.u_gate\.u_icg[^ ]* rose at
PROBE_MESSAGE.mutant_23 := engine 2 record slot 2 was loaded, but
PROBE_MESSAGE.mutant_101 := engine 2 record slot 1 was loaded, but
PROBE_MESSAGE.mutant_23_harmless := $(PROBE_MESSAGE.mutant_23)

$(PROBE)/cells.v: checks/scan_shift/scan_shift.py
	@mkdir -p $(@D)
	python3 -B -c "import sys; sys.path.insert(0, 'checks/scan_shift'); import scan_shift; \
	  scan_shift.write_models(sys.argv[1], sys.argv[2])" $(PROBE_CELL_MODELS) $@

# Every run of PROBE_RUNS for case $(1) on the RTL files $(2), each with its log and exit status.
# A run that hits the time limit ends with status 124.
define probe_runs
	printf '%s\n' $(PROBE_SOURCES) $(abspath $(2)) $(PROBE_BENCH) > $(PROBE)/$(1)/files.f; \
	for run in $(PROBE_RUNS); do \
	  timeout $(PROBE_TIME_LIMIT) $(call SIM_GATES,$(PROBE)/$(1)/files.f,popayan_pd_tb) +test=$$run \
	    > $(PROBE)/$(1)/$$run.log 2>&1; echo $$? > $(PROBE)/$(1)/$$run.status; \
	done
endef

# The RTL passes when every run ends well with the probe's PASS, and every record slot is loaded in
# at least one run.
define probe_real
	rm -rf $(PROBE)/real && mkdir -p $(PROBE)/real && \
	$(call probe_runs,real,$(RTL_FILES)); \
	judged=""; \
	for run in $(PROBE_RUNS); do \
	  status=$$(cat $(PROBE)/real/$$run.status); \
	  if [ "$$status" != 0 ] || ! grep -q '^BENCH PASS' $(PROBE)/real/$$run.log \
	     || ! grep -q '^clock gate probe: PASS' $(PROBE)/real/$$run.log; then \
	    grep -E 'clock gate probe|BENCH|rror' $(PROBE)/real/$$run.log | head -n 20; \
	    echo "FAIL real design: test=$$run ended with status $$status"; exit 1; fi; \
	  judged="$$judged test=$$run $$(grep -o '[0-9]* rclk edges judged' $(PROBE)/real/$$run.log)"; \
	done; \
	unloaded=$$(cat $(addprefix $(PROBE)/real/,$(addsuffix .log,$(PROBE_RUNS))) \
	  | grep -o 'engine [0-9]* record slot [0-9]* not loaded' | sort | uniq -c \
	  | awk '$$1 == $(words $(PROBE_RUNS)) {print "engine " $$3 " slot " $$6}' | paste -sd, -); \
	if [ -n "$$unloaded" ]; then echo "FAIL real design: record slots loaded in no run: $$unloaded"; exit 1; fi; \
	echo "PASS real design:$$judged"
endef

# Mutant $(1) is caught when a run fails, not by its time limit, and its log holds the probe message
# written for it. A patch that does not apply exactly, or changes nothing, fails the case.
define probe_mutant
	test -n '$(PROBE_MESSAGE.$(1))' || { echo "FAIL $(1): no probe message is given for it"; exit 1; }; \
	rm -rf $(PROBE)/$(1) && mkdir -p $(PROBE)/$(1) && cp --parents $(RTL_FILES) $(PROBE)/$(1)/ \
	  || { echo "FAIL $(1): cannot copy the RTL"; exit 1; }; \
	patch --quiet --forward --fuzz=0 --no-backup-if-mismatch -d $(PROBE)/$(1) -p1 < $(PROBE_CASES)/$(1).patch \
	  || { echo "FAIL $(1): $(PROBE_CASES)/$(1).patch does not apply"; exit 1; }; \
	changed=""; \
	for file in $(RTL_FILES); do cmp -s $$file $(PROBE)/$(1)/$$file || changed="$$changed $$file"; done; \
	test -n "$$changed" || { echo "FAIL $(1): $(PROBE_CASES)/$(1).patch changes no RTL file"; exit 1; }; \
	$(call probe_runs,$(1),$(addprefix $(PROBE)/$(1)/,$(RTL_FILES))); \
	missed=""; \
	for run in $(PROBE_RUNS); do \
	  status=$$(cat $(PROBE)/$(1)/$$run.status); \
	  message=$$(grep -m1 -Eo 'clock gate probe: $(PROBE_MESSAGE.$(1)).*' $(PROBE)/$(1)/$$run.log); \
	  if [ "$$status" != 0 ] && [ "$$status" != 124 ] && [ -n "$$message" ]; then \
	    echo "CAUGHT $(1) by test=$$run: $$message"; exit 0; fi; \
	  missed="$$missed test=$$run status $$status"; \
	done; \
	echo "NOT CAUGHT $(1):$$missed"; exit 1
endef

clock-gate-probe: $(PROBE)/cells.v
	@test -n '$(value SIM_GATES)' || { echo "tools/tools.mk defines no SIM_GATES"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "clock gate probe: design.json lists no RTL files"; exit 1; }
	@$(call probe_real)
	@failed=0; $(foreach mutant,$(PROBE_MUTANTS),( $(call probe_mutant,$(mutant)) ) || failed=1;) exit $$failed

# The mutant_23 change moved into a comment must not be caught.
clock-gate-probe-bad: $(PROBE)/cells.v
	@test -n '$(value SIM_GATES)' || { echo "tools/tools.mk defines no SIM_GATES"; exit 1; }
	@if ( $(call probe_mutant,mutant_23_harmless) ) > $(PROBE)/mutant_23_harmless.out 2>&1; then \
	  cat $(PROBE)/mutant_23_harmless.out; echo "clock gate probe caught a change in a comment"; exit 1; fi
	@grep -q '^NOT CAUGHT mutant_23_harmless' $(PROBE)/mutant_23_harmless.out \
	  || { cat $(PROBE)/mutant_23_harmless.out; echo "clock gate probe failed the harmless patch, but not for want of a catch"; exit 1; }
	@echo "clock gate probe fails on the harmless patch: $$(cat $(PROBE)/mutant_23_harmless.out)"

.PHONY: clock-gate-probe clock-gate-probe-bad
