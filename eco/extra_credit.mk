# RELEASE 2.1: EXTRA-CREDIT GUARD
# The released RTL, bench and model stay as they are. make copies them under build/ and applies the
# patches in eco/extra_credit/ to the copy, so that the 2.0 database still rebuilds from rtl/.
ECO_NAME := extra_credit
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/$(ECO_NAME)/*.patch)
ECO_BENCH_RUNS := $(wildcard eco/$(ECO_NAME)/bench_runs.json)
ECO_DESIGN_JSON = python3 -B eco/design_json.py --prefix $(ECO_SRC) $(if $(ECO_BENCH_RUNS),--bench-runs $(ECO_BENCH_RUNS))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# PATCHED COPY
$(ECO_BUILD)/sources.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) tb/*.sv model/*.py design.json $(ECO_PATCHES) \
	  $(ECO_BENCH_RUNS) eco/design_json.py design_1200.json)

$(ECO_SRC)/design.json: $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	$(ECO_DESIGN_JSON) --design design.json --output $@
	$(ECO_DESIGN_JSON) --design design_1200.json --output $(ECO_SRC)/design_1200.json

$(ECO_SRC)/design_1200.json: $(ECO_SRC)/design.json ;

eco-sources: $(ECO_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# This netlist is only the reference of the equivalence proof. The layout change is written by
# hand from the RTL change and made on the 2.0 database with spare cells.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth

eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-equivalence: eco-synth
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  EQ_NAME=eco_$(ECO_NAME)_synth

.PHONY: eco-sources eco-synth eco-equivalence

# LAYOUT CHANGE
# The change list is checked against the rebuilt 2.0 layout, whose GDS must be the released one,
# and the change stage then connects the spare cells on the 2.0 final database and routes only
# the changed nets. Nothing is placed, sized or filled again.
ECO_FLOW := build/flow_2_1
CHANGE_FILE := eco/$(ECO_NAME)/changes.txt
BASE_FLOW := build/flow
CHANGE_LIST = python3 -B eco/change_list.py --changes $(CHANGE_FILE) --gds $(BASE_FLOW)/final.gds \
  --spares $(BASE_FLOW)/spare_cells.txt

# The 2.1 checks run the 2.0 rules with FLOW set to the 2.1 folder. There no stage may run, so
# that no check rebuilds the changed layout from a synthesis.
ifeq ($(FLOW),$(ECO_FLOW))
define run_stage
	@echo "the stage $(1) does not run in $(ECO_FLOW); make gds-2.1 makes that layout"; exit 1
endef
else

$(ECO_FLOW)/changes.sha256: $(FLOW)/final.gds FORCE
	$(call content_stamp,$(FLOW)/final.gds $(FLOW)/spare_cells.txt $(CHANGE_FILE) eco/change_list.py)

$(ECO_FLOW)/changes.tcl: $(ECO_FLOW)/changes.sha256
	$(CHANGE_LIST) --tcl $@ --spares-out $(ECO_FLOW)/spare_cells.txt

$(ECO_FLOW)/spare_cells.txt: $(ECO_FLOW)/changes.tcl ;

$(ECO_FLOW)/final.sha256: $(ECO_FLOW)/changes.tcl FORCE
	$(call content_stamp,$(FLOW)/final.odb $(ECO_FLOW)/changes.tcl eco/metal_change.tcl flow/reports.tcl \
	  $(FLOW_SCRIPTS) $(CONSTRAINT_SOURCES))

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.sha256
	@mkdir -p $(ECO_FLOW)/logs
	$(BOTH_CORNERS) FLOW_OUT=$(ECO_FLOW) CHANGE_IN=$(FLOW)/final.odb CHANGE_LIST=$(ECO_FLOW)/changes.tcl \
	  $(PNR) eco/metal_change.tcl > $(ECO_FLOW)/logs/change.log 2>&1 || { tail -n 30 $(ECO_FLOW)/logs/change.log; exit 1; }
	@cat $(ECO_FLOW)/reports/change_summary.txt
	cp $(FLOW)/swapped.def $(FLOW)/feed_straps.txt $(FLOW)/scan_chains.txt $(FLOW)/pin_order.txt \
	  $(FLOW)/placed.def $(FLOW)/cts.def $(ECO_FLOW)/

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/final.odb ;

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds_merge.py
	$${PYTHON_EXE:-python3} -B flow/gds_merge.py --def $(ECO_FLOW)/final.def --platform $(PLATFORM_DIR) \
	  --allow-empty 'fakeregfile_.*' --output $@ > $(ECO_FLOW)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	@tail -n 3 $(ECO_FLOW)/logs/gds.log

endif

change-2.1: $(ECO_FLOW)/final.odb
gds-2.1: $(ECO_FLOW)/final.gds

doc/layout_routed_2_1.png: $(ECO_FLOW)/final.def flow/picture.tcl
	$(call layout_picture,$(ECO_FLOW)/final.def,480)

.PHONY: change-2.1 gds-2.1

# BAD CHANGE LISTS
# Each case replaces or adds entries of the change list, and the list must be refused on the
# entry that the case was made for. The first two are refused by the list itself, the next two by
# the change stage's checks on the 2.0 database. The last runs the stage with the other nets' wires
# left free to the router, which must stop it.
ECO_BAD := $(ECO_BUILD)/bad
define change_list_bad
	@mkdir -p $(ECO_BAD)
	@if $(2) > $(ECO_BAD)/$(1).log 2>&1; then \
	  cat $(ECO_BAD)/$(1).log; echo "the change list passed the bad case $(1)"; exit 1; fi
	@grep -q '^FAIL .*$(3)' $(ECO_BAD)/$(1).log \
	  || { tail -n 5 $(ECO_BAD)/$(1).log; echo "the change list failed $(1), but not on $(3)"; exit 1; }
	@echo "change list refused $(1): $$(grep -m 1 '^FAIL' $(ECO_BAD)/$(1).log | cut -c1-160)"
endef

define change_stage_check
	$(CHANGE_LIST) --override tests/cases/eco_$(ECO_NAME)_$(1).txt --tcl $(ECO_BAD)/$(1).tcl \
	  && env FLOW_OUT=$(ECO_BAD)/$(1) CHANGE_IN=$(FLOW)/final.odb CHANGE_LIST=$(ECO_BAD)/$(1).tcl CHANGE_CHECK_ONLY=1 \
	  $(PNR) eco/metal_change.tcl
endef

eco-changes-bad: $(FLOW)/final.odb $(FLOW)/final.gds
	$(call change_list_bad,wrong_digest,$(CHANGE_LIST) --override tests/cases/eco_$(ECO_NAME)_wrong_digest.txt \
	  --tcl $(ECO_BAD)/wrong_digest.tcl,not the released)
	$(call change_list_bad,spare_twice,$(CHANGE_LIST) --override tests/cases/eco_$(ECO_NAME)_spare_twice.txt \
	  --tcl $(ECO_BAD)/spare_twice.tcl,is used twice)
	$(call change_list_bad,missing_net,$(call change_stage_check,missing_net),no instance)
	$(call change_list_bad,gated_clock,$(call change_stage_check,gated_clock),which is not a clock buffer)
	$(call change_list_bad,free_wires,$(CHANGE_LIST) --tcl $(ECO_BAD)/free_wires.tcl \
	  && $(BOTH_CORNERS) FLOW_OUT=$(ECO_BAD)/free_wires CHANGE_IN=$(FLOW)/final.odb CHANGE_LIST=$(ECO_BAD)/free_wires.tcl \
	  CHANGE_HOLD=0 $(PNR) eco/metal_change.tcl,nets outside the change)

.PHONY: eco-changes-bad

# SIGN-OFF CONFIGURATION OF THE CHANGE
signoff/layout_2_1.toml: $(BASE_FLOW)/pdn.odb flow/layout_config.py flow/settings.tcl
	python3 -B flow/layout_config.py --settings flow/settings.tcl --straps $(BASE_FLOW)/feed_straps.txt \
	  --synth $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v --def $(ECO_FLOW)/final.def --gds $(ECO_FLOW)/final.gds --output $@

layout-config-2.1: signoff/layout_2_1.toml

layout-config-unchanged-2.1:
	$(MAKE) --no-print-directory -W flow/layout_config.py layout-config-2.1
	@git diff --exit-code --stat signoff/layout_2_1.toml \
	  || { echo "signoff/layout_2_1.toml no longer matches the layout: commit the new one"; exit 1; }

.PHONY: layout-config-2.1 layout-config-unchanged-2.1

# CHECKS OF THE CHANGED LAYOUT
# The project's own checks run on the 2.1 layout by the 2.0 rules, with the 2.1 folders, the
# patched RTL and bench, and the 2.1 sign-off power of each grade. None of them rebuilds the layout.
ECO_CHECKS := build/checks_2_1
ECO_SIGNOFF = build/signoff/full_2_1$(if $(filter 1200,$(SIGNOFF_GRADE_MHZ)),_1200)
ECO_CONFIG = signoff/popayan_pd_2_1$(if $(filter 1200,$(SIGNOFF_GRADE_MHZ)),_1200).toml
ECO_AS_FLOW = $(MAKE) --no-print-directory FLOW=$(ECO_FLOW) $(foreach file,final.odb final.def final.v final.gds \
  final.spef place.odb cts.def scan_chains.txt spare_cells.txt,-o $(ECO_FLOW)/$(file))
ECO_CHECK = $(ECO_AS_FLOW) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) XCHECK_NETLIST=$(ECO_FLOW)/final.v \
  LAYOUT_TARGETS=$(ECO_CHECKS)/layout_targets SHIFT_IR=$(ECO_CHECKS)/shift_ir SHIFT_IR_SOURCES=signoff/layout_2_1.toml \
  FUNC_IR_POWER=$(ECO_SIGNOFF)/power/instances.tsv SCAN_SHIFT=$(ECO_CHECKS)/scan_shift \
  SCAN_PARKED=$(ECO_CHECKS)/parked_high XCHECK=$(ECO_CHECKS)/xcheck PROBE=$(ECO_CHECKS)/probe \
  PROBE_BENCH="$(abspath $(ECO_SRC)/tb/popayan_pd_tb.sv tb/clock_gate_probe.sv)" HANDOFF=build/handoff_2_1

SIGNOFF_STEPS_2_1 := layout-config-unchanged-2.1 eco-changes-bad floorplan-check-2.1 scan-shift scan-shift-bad \
  scan-shift-parked-high reset-xcheck reset-xcheck-bad clock-gate-probe-2.1 layout-targets shift-ir shift-ir-bad \
  eco-bench eco-model-replay eco-model-replay-bad handoff-2.1
GRADE_STEPS_2_1 := signoff-run-2.1 clock-tree-check-2.1 func-ir func-ir-bad

signoff-2.1: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory gds-2.1
	@mkdir -p build/signoff/steps_2_1
	@status=0; for step in $(SIGNOFF_STEPS_2_1); do \
	  case $$step in \
	    *-2.1|eco-*) command="$(MAKE) --no-print-directory $$step" ;; \
	    *) command="$(MAKE) --no-print-directory ECO_STEP=$$step eco-check-step" ;; \
	  esac; \
	  if $$command > build/signoff/steps_2_1/$$step.log 2>&1; then \
	    echo "PASS 2.1 $$step"; else echo "FAIL 2.1 $$step (build/signoff/steps_2_1/$$step.log)"; status=1; fi; \
	done; \
	for grade in $(GRADES); do for step in $(GRADE_STEPS_2_1); do \
	  case $$step in \
	    *-2.1) command="$(MAKE) --no-print-directory SIGNOFF_GRADE_MHZ=$$grade $$step" ;; \
	    *) command="$(MAKE) --no-print-directory SIGNOFF_GRADE_MHZ=$$grade ECO_STEP=$$step eco-check-step" ;; \
	  esac; \
	  if $$command > build/signoff/steps_2_1/$${step}_$$grade.log 2>&1; then \
	    echo "PASS 2.1 $$step $$grade"; else echo "FAIL 2.1 $$step $$grade (build/signoff/steps_2_1/$${step}_$$grade.log)"; status=1; fi; \
	done; done; exit $$status

# One project check by its 2.0 rule, on the 2.1 layout.
eco-check-step: $(ECO_SRC)/design.json
	@test -n "$(ECO_STEP)" || { echo "eco-check-step needs ECO_STEP"; exit 1; }
	$(ECO_CHECK) $(ECO_STEP)

signoff-run-2.1: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF)

# The floorplan and scan targets on the 2.1 layout and its spare list. Its placement is the 2.0 one,
# which the frozen check holds, so the scan slices are judged where the cells were placed, before
# the tree and repair moved some of them by a fraction of a micron.
floorplan-check-2.1: $(ECO_FLOW)/final.def
	python3 checks/floorplan_check.py --def $(ECO_FLOW)/final.def --slice-def $(BASE_FLOW)/placed.def \
	  --floorplan-def $(BASE_FLOW)/swapped.def --settings flow/settings.tcl --chains $(BASE_FLOW)/scan_chains.txt \
	  --spares $(ECO_FLOW)/spare_cells.txt --straps $(BASE_FLOW)/feed_straps.txt \
	  --pin-order $(BASE_FLOW)/pin_order.txt --reference flow/reference

# rclk insertion and skew with the two new sinks, at each grade.
clock-tree-check-2.1:
	$(ECO_AS_FLOW) clock-tree-check CLOCK_DEF=$(ECO_FLOW)/final.def CLOCK_GRADE_MHZ=$(SIGNOFF_GRADE_MHZ)

# The clock gate probe on the patched RTL. Its mutant patches name rtl/, so they are written again
# for the patched copy's place.
ECO_PROBE_CASES := $(ECO_BUILD)/probe_cases

clock-gate-probe-2.1: $(ECO_SRC)/design.json
	rm -rf $(ECO_PROBE_CASES)
	mkdir -p $(ECO_PROBE_CASES)
	for patch in $(PROBE_CASES)/*.patch; do \
	  sed -E 's#^(---|\+\+\+) ([ab])/rtl/#\1 \2/$(ECO_SRC)/rtl/#' $$patch > $(ECO_PROBE_CASES)/$$(basename $$patch); done
	$(ECO_CHECK) PROBE_CASES=$(ECO_PROBE_CASES) clock-gate-probe

# HAND-OFF VIEWS OF THE CHANGE
# The 2.0 rules write and read back the views of the changed layout. The abstract must equal the
# 2.0 one, and the change list is read back against the routed netlist. The layer-by-layer
# comparison of the two GDS files lists the masks that the change makes new.
ECO_HANDOFF := build/handoff_2_1

handoff-2.1: $(ECO_SRC)/design.json $(HANDOFF_LEF) $(FLOW)/final.gds
	$(ECO_CHECK) handoff
	cp $(CHANGE_FILE) $(ECO_HANDOFF)/$(HANDOFF_TOP)_changes.txt
	cmp $(ECO_HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF)/$(HANDOFF_TOP).lef \
	  && echo "PASS lef: the 2.1 abstract equals the 2.0 one" | tee -a $(ECO_HANDOFF)/readback.txt
	$${PYTHON_EXE:-python3} -B checks/gds_compare/gds_compare.py --before $(FLOW)/final.gds --after $(ECO_FLOW)/final.gds \
	  --top $(HANDOFF_TOP) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_HANDOFF)/$(HANDOFF_TOP)_masks.txt
	python3 -B flow/readback.py changes --changes $(ECO_HANDOFF)/$(HANDOFF_TOP)_changes.txt \
	  --netlist $(ECO_HANDOFF)/$(HANDOFF_TOP).v --spares $(ECO_HANDOFF)/$(HANDOFF_TOP)_spares.txt \
	  | sed 's/^readback: /PASS /' | tee -a $(ECO_HANDOFF)/readback.txt; test $${PIPESTATUS[0]} -eq 0

.PHONY: signoff-2.1 eco-check-step signoff-run-2.1 floorplan-check-2.1 clock-tree-check-2.1 clock-gate-probe-2.1 \
  handoff-2.1

# DRC OVER THE WHOLE 2.1 DIE
# The seeds of the 2.0 layout, drawn on the 2.1 GDS. The change moves few wires, so the draw
# should cut the same windows, and the tally shows whether it did.
ECO_DRC := build/signoff/drc_2_1
DRC_DRAWS_2_1 := $(foreach seed,$(DRC_SEEDS),$(ECO_DRC)/$(seed)/report.json)

$(ECO_DRC)/gds.sha256: FORCE
	$(call content_stamp,$(ECO_FLOW)/final.gds $(ECO_FLOW)/final.def signoff/popayan_pd_2_1.toml signoff/block.toml \
	  signoff/layout_2_1.toml)

# The draws read only the layout, so the patched copy needs to exist but not to be newer.
$(DRC_DRAWS_2_1): $(ECO_DRC)/%/report.json: $(ECO_DRC)/gds.sha256 | $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/popayan_pd_2_1.toml --only drc $(if $(filter default,$*),,--seed $*) -j 2 --out $(@D) \
	  > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }

drc-draws-2.1: $(DRC_DRAWS_2_1)
	$(DRC_WINDOWS) --every $(addsuffix drc,$(dir $(DRC_DRAWS_2_1))) > $(ECO_DRC)/windows.txt \
	  || { tail -n 3 $(ECO_DRC)/windows.txt; exit 1; }
	tail -n 1 $(ECO_DRC)/windows.txt

drc-windows-bad-2.1: $(ECO_DRC)/default/report.json
	@if $(DRC_WINDOWS) --every $(ECO_DRC)/default/drc > $(ECO_DRC)/windows_bad.txt; then \
	  echo "the window tally passed one draw as the whole die"; exit 1; fi
	@grep -q '^not drawn: ' $(ECO_DRC)/windows_bad.txt \
	  || { echo "the window tally failed, but not on the windows left out"; exit 1; }
	@echo "the window tally fails when windows are left out"

.PHONY: drc-draws-2.1 drc-windows-bad-2.1
