# RELEASE 1.1: CLOSE-HELD ERROR BIT
# The released RTL, bench and model stay as they are. make copies them under build/ and applies the
# patches in eco/close_held/ to the copy, so that the 1.0 database still rebuilds from rtl/.
ECO_NAME := close_held
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/$(ECO_NAME)/*.patch)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# PATCHED COPY
$(ECO_BUILD)/sources.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) tb/*.sv model/*.py design.json $(ECO_PATCHES) $(wildcard eco/$(ECO_NAME)/bench_runs.json) \
	  eco/design_json.py)

$(ECO_SRC)/design.json: $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 -B eco/design_json.py --design design.json --prefix $(ECO_SRC) --output $@

eco-sources: $(ECO_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# This netlist is only the reference of the equivalence proof. The layout change is written by
# hand from the RTL change and applied to the 1.0 database.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth

eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-equivalence: eco-synth
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  EQ_NAME=eco_$(ECO_NAME)_synth

.PHONY: eco-sources eco-synth eco-equivalence

# LAYOUT CHANGE
# The change list is computed from the 1.0 database before fill and its scan chains, and applied to
# that database by a stage of its own. Fill, extraction and the GDS merge then run as in 1.0, in
# the 1.1 folder.
ECO_FLOW := build/flow_1_1
ECO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)
ECO_CHANGE_INPUTS = $(FLOW)/eco.def $(FLOW)/scan_chains.txt eco/$(ECO_NAME)/changes.py

define eco_change_list
	python3 -B eco/$(ECO_NAME)/changes.py --def $(FLOW)/eco.def $(addprefix --lef ,$(ECO_LEFS)) \
	  --chains $(FLOW)/scan_chains.txt --changes $(1)/changes.tcl --chains-out $(1)/scan_chains.txt \
	  --report $(1)/changes.txt $(2)
endef

# The 1.1 checks run the 1.0 rules with FLOW set to the 1.1 folder, where these rules stand aside.
# There only the fill stage may run, so that no check rebuilds the 1.1 layout from its synthesis.
ifeq ($(FLOW),$(ECO_FLOW))
define run_stage
	@test "$(1)" = final || { echo "the stage $(1) does not run in $(ECO_FLOW); make gds-1.1 makes that layout"; exit 1; }
	@mkdir -p $(FLOW)/logs
	/usr/bin/time -f '$(1) %e s' -a -o $(FLOW)/logs/times.txt $(2) > $(FLOW)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/$(1).log; exit 1; }
endef
else
$(ECO_FLOW)/changes.sha256: $(FLOW)/eco.odb FORCE
	$(call content_stamp,$(ECO_CHANGE_INPUTS))

$(ECO_FLOW)/changes.tcl $(ECO_FLOW)/scan_chains.txt: $(ECO_FLOW)/changes.sha256
	$(call eco_change_list,$(ECO_FLOW))

$(ECO_FLOW)/eco.sha256: $(ECO_FLOW)/changes.tcl FORCE
	$(call content_stamp,$(FLOW)/eco.odb $(ECO_FLOW)/changes.tcl eco/$(ECO_NAME)/layout.tcl flow/reports.tcl \
	  $(FLOW_SCRIPTS) $(CONSTRAINT_SOURCES))

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.sha256
	@mkdir -p $(ECO_FLOW)/logs
	$(BOTH_CORNERS) FLOW_OUT=$(ECO_FLOW) ECO_IN=$(FLOW)/eco.odb ECO_CHANGES=$(ECO_FLOW)/changes.tcl \
	  $(PNR) eco/$(ECO_NAME)/layout.tcl > $(ECO_FLOW)/logs/eco.log 2>&1 || { tail -n 30 $(ECO_FLOW)/logs/eco.log; exit 1; }
	@cat $(ECO_FLOW)/reports/eco_1_1_summary.txt
	cp $(FLOW)/swapped.def $(FLOW)/feed_straps.txt $(ECO_FLOW)/
endif

# Fill, outputs and the GDS as in 1.0, on the changed database, which is not made again here.
ECO_AS_FLOW = $(MAKE) --no-print-directory -o $(ECO_FLOW)/eco.odb FLOW=$(ECO_FLOW)

eco-1.1: $(ECO_FLOW)/eco.odb
# The DEF is written by the fill stage's recipe, so the GDS is judged in a second call, which sees
# its new date.
gds-1.1: $(ECO_FLOW)/eco.odb
	$(ECO_AS_FLOW) final
	$(ECO_AS_FLOW) gds

# A tap that names a net the 1.0 database does not have must stop the change list.
eco-changes-bad: $(FLOW)/eco.odb
	@mkdir -p $(ECO_BUILD)/bad
	@if $(call eco_change_list,$(ECO_BUILD)/bad,--taps tests/cases/eco_close_held_missing_tap.txt) \
	    > $(ECO_BUILD)/bad/run.log 2>&1; then \
	  echo "the change list took a tap on a net that does not exist"; exit 1; fi
	@grep -q '^FAIL tap present0: net no_such_net does not exist in the 1.0 database' $(ECO_BUILD)/bad/run.log \
	  || { cat $(ECO_BUILD)/bad/run.log; echo "the change list failed, but not on the missing net"; exit 1; }
	@echo "the change list stops on a tap that is not a net of the 1.0 database"

.PHONY: eco-1.1 gds-1.1 eco-changes-bad

# SIGN-OFF CONFIGURATION OF THE CHANGE

signoff/layout_1_1.toml: $(FLOW)/pdn.odb flow/layout_config.py flow/settings.tcl
	python3 -B flow/layout_config.py --settings flow/settings.tcl --straps $(FLOW)/feed_straps.txt \
	  --synth $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v --def $(ECO_FLOW)/final.def --gds $(ECO_FLOW)/final.gds --output $@

layout-config-1.1: signoff/layout_1_1.toml

.PHONY: layout-config-1.1

# WHOLE SIGN-OFF OF THE CHANGE
# The project's own checks run on the 1.1 layout by the 1.0 rules, with the 1.1 folders, the patched
# RTL and bench, and the 1.1 sign-off power. None of them rebuilds the 1.1 layout.
ECO_CHECKS := build/checks_1_1
ECO_SIGNOFF := build/signoff/full_1_1
ECO_CHECK = $(ECO_AS_FLOW) -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/final.v \
  -o $(ECO_FLOW)/final.gds -o $(ECO_FLOW)/final.spef -o $(ECO_FLOW)/place.odb -o $(ECO_FLOW)/scan_chains.txt \
  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) XCHECK_NETLIST=$(ECO_FLOW)/final.v \
  LAYOUT_TARGETS=$(ECO_CHECKS)/layout_targets SHIFT_IR=$(ECO_CHECKS)/shift_ir SHIFT_IR_SOURCES=signoff/layout_1_1.toml \
  FUNC_IR_POWER=$(ECO_SIGNOFF)/power/instances.tsv SCAN_SHIFT=$(ECO_CHECKS)/scan_shift \
  SCAN_PARKED=$(ECO_CHECKS)/parked_high XCHECK=$(ECO_CHECKS)/xcheck PROBE=$(ECO_CHECKS)/probe \
  PROBE_BENCH="$(abspath $(ECO_SRC)/tb/popayan_pd_tb.sv tb/clock_gate_probe.sv)" HANDOFF=build/handoff_1_1

SIGNOFF_STEPS_1_1 := layout-config-unchanged-1.1 signoff-run-1.1 eco-changes-bad floorplan-check-1.1 \
  clock-tree-check-1.1 scan-shift scan-shift-bad scan-shift-parked-high reset-xcheck reset-xcheck-bad \
  clock-gate-probe-1.1 layout-targets shift-ir shift-ir-bad func-ir func-ir-bad eco-bench eco-model-replay \
  eco-model-replay-bad handoff

signoff-1.1: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory gds-1.1
	@mkdir -p build/signoff/steps_1_1
	@status=0; for step in $(SIGNOFF_STEPS_1_1); do \
	  case $$step in \
	    *-1.1|eco-*) command="$(MAKE) --no-print-directory $$step" ;; \
	    *) command="$(MAKE) --no-print-directory ECO_STEP=$$step eco-check-step" ;; \
	  esac; \
	  if $$command > build/signoff/steps_1_1/$$step.log 2>&1; then \
	    echo "PASS 1.1 $$step"; else echo "FAIL 1.1 $$step (build/signoff/steps_1_1/$$step.log)"; status=1; fi; \
	done; exit $$status

# The floorplan and scan targets on the changed database before fill, with the 1.1 chains.
floorplan-check-1.1: $(ECO_FLOW)/eco.odb
	python3 checks/floorplan_check.py --def $(ECO_FLOW)/eco.def --floorplan-def $(FLOW)/swapped.def \
	  --settings flow/settings.tcl --chains $(ECO_FLOW)/scan_chains.txt

# The clock tree check on the filled 1.1 layout, without the 1.0 rule's second make call, which
# would take the 1.1 layout for one to rebuild.
clock-tree-check-1.1:
	$(ECO_CHECK) clock-tree-check-final

clock-tree-check-final:
	@mkdir -p $(CLOCK_RUNS)
	@$(call clock_check,$(FLOW)/final.def,$(CLOCK_MAX_INSERTION),$(CLOCK_MAX_SKEW),final)

# The clock gate probe on the patched RTL. Its mutant patches name rtl/, so they are written again
# for the patched copy's place.
ECO_PROBE_CASES := $(ECO_BUILD)/probe_cases

clock-gate-probe-1.1: $(ECO_SRC)/design.json
	rm -rf $(ECO_PROBE_CASES)
	mkdir -p $(ECO_PROBE_CASES)
	for patch in $(PROBE_CASES)/*.patch; do \
	  sed -E 's#^(---|\+\+\+) ([ab])/rtl/#\1 \2/$(ECO_SRC)/rtl/#' $$patch > $(ECO_PROBE_CASES)/$$(basename $$patch); done
	$(ECO_CHECK) PROBE_CASES=$(ECO_PROBE_CASES) clock-gate-probe

# One project check of SIGNOFF_STEPS_1_1, by its 1.0 rule, on the 1.1 layout.
eco-check-step: $(ECO_SRC)/design.json
	@test -n "$(ECO_STEP)" || { echo "eco-check-step needs ECO_STEP"; exit 1; }
	$(ECO_CHECK) $(ECO_STEP)

signoff-run-1.1: $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/popayan_pd_1_1.toml -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF)

layout-config-unchanged-1.1:
	$(MAKE) --no-print-directory -W flow/layout_config.py layout-config-1.1
	@git diff --exit-code --stat signoff/layout_1_1.toml \
	  || { echo "signoff/layout_1_1.toml no longer matches the layout: commit the new one"; exit 1; }

.PHONY: signoff-1.1 signoff-run-1.1 layout-config-unchanged-1.1 eco-check-step floorplan-check-1.1 \
  clock-tree-check-1.1 clock-tree-check-final clock-gate-probe-1.1

# DRC OVER THE WHOLE DIE
# Sign-off's DRC checks 55 of the die's 273 windows a run, and a seed draws others. With the default
# draw, these seeds draw every window of the 1.1 layout at least once. The draw favours windows with
# many wires, so the seeds for the sparse windows were picked from draws that were stopped once
# their windows were cut. A changed layout needs a new pick.
ECO_DRC := build/signoff/drc_1_1
DRC_SEEDS_1_1 := default $(shell seq 1 34) 47 48 49 50 51 52 55 62 69 79 107 110 117 125 137 140 197 206 221 \
  231 242 246 250 252 261 263 274 313 316 332 436
DRC_DRAWS_1_1 := $(foreach seed,$(DRC_SEEDS_1_1),$(ECO_DRC)/$(seed)/report.json)
DRC_WINDOWS = python3 -B checks/drc_windows.py --die 204.66 127.98 --columns 21 --lines 13 --jobs 8

$(ECO_DRC)/gds.sha256: FORCE
	$(call content_stamp,$(ECO_FLOW)/final.gds signoff/popayan_pd_1_1.toml signoff/block.toml signoff/layout_1_1.toml)

$(DRC_DRAWS_1_1): $(ECO_DRC)/%/report.json: $(ECO_DRC)/gds.sha256 $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/popayan_pd_1_1.toml --only drc $(if $(filter default,$*),,--seed $*) -j 2 --out $(@D) \
	  > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }

# Every draw must pass, and every window must be drawn.
drc-draws-1.1: $(DRC_DRAWS_1_1)
	$(DRC_WINDOWS) --every $(addsuffix drc,$(dir $(DRC_DRAWS_1_1))) > $(ECO_DRC)/windows.txt \
	  || { tail -n 3 $(ECO_DRC)/windows.txt; exit 1; }
	tail -n 1 $(ECO_DRC)/windows.txt

# The default draw alone leaves windows out, which the tally must fail on.
drc-windows-bad: $(ECO_DRC)/default/report.json
	@if $(DRC_WINDOWS) --every $(ECO_DRC)/default/drc > $(ECO_DRC)/windows_bad.txt; then \
	  echo "the window tally passed one draw as the whole die"; exit 1; fi
	@grep -q '^not drawn: ' $(ECO_DRC)/windows_bad.txt \
	  || { echo "the window tally failed, but not on the windows left out"; exit 1; }
	@echo "the window tally fails when windows are left out"

.PHONY: drc-draws-1.1 drc-windows-bad
