SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# The build folder may be a link to a cache; it must exist before any realpath of it.
$(shell mkdir -p build)

include tools/tools.mk
-include model/model.mk

ifeq ($(strip $(PNR)),)
$(error tools/tools.mk defines no PNR command for placement and routing)
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW := build/flow
NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/flow.sdc
SCAN ?= 1

FLOW_SCRIPTS := flow/settings.tcl flow/guards.tcl flow/read_libraries.tcl
CONSTRAINT_SOURCES := $(wildcard constraints/*.sdc constraints/*.tcl)
SCAN_SCRIPTS := $(if $(filter 1,$(SCAN)),flow/scan_swap.tcl flow/scan_stitch.tcl)

export PLATFORM_DIR
export FLOW_OUT := $(FLOW)
export FLOW_SDC
export SIGNOFF_CORNER := SS

# GRADE
# The layout closes at the faster part's clock, and is signed off at both grades.
RCLK_GRADE_MHZ ?= 1200
export RCLK_GRADE_MHZ
export SIGNOFF_ROLE := slow

# Stages from the clock tree on repair setup at SS and hold at FF in one session.
BOTH_CORNERS := env -u SIGNOFF_CORNER -u SIGNOFF_ROLE FLOW_CORNERS="SS FF"

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2) RCLK_GRADE_MHZ=$(RCLK_GRADE_MHZ)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(FLOW)/logs
	/usr/bin/time -f '$(1) %e s' -a -o $(FLOW)/logs/times.txt $(2) > $(FLOW)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW)/logs/$(1).log; exit 1; }
endef

# FLOORPLAN
$(FLOW)/floorplan.sha256: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) flow/floorplan.tcl flow/floorplan.py $(FLOW_SCRIPTS))

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.sha256
	$(call run_stage,floorplan,env NETLIST=$(NETLIST) $(PNR) flow/floorplan.tcl)
	@grep '^floorplan:' $(FLOW)/logs/floorplan.log

# SCAN SWAP AND POWER GRID
$(FLOW)/pdn.sha256: $(FLOW)/floorplan.odb FORCE
	$(call content_stamp,$(FLOW)/floorplan.odb flow/pdn.tcl $(SCAN_SCRIPTS) $(FLOW_SCRIPTS),SCAN=$(SCAN))

$(FLOW)/pdn.odb: $(FLOW)/pdn.sha256
	$(call run_stage,pdn,env PDN_IN=$(FLOW)/floorplan.odb SCAN_SWAP=$(SCAN) $(PNR) flow/pdn.tcl)

# PLACEMENT
$(FLOW)/place.sha256: $(FLOW)/pdn.odb FORCE
	$(call content_stamp,$(FLOW)/pdn.odb flow/place.tcl flow/reference/pins_1_0.txt $(SCAN_SCRIPTS) $(FLOW_SCRIPTS) $(CONSTRAINT_SOURCES),SCAN=$(SCAN))

$(FLOW)/place.odb: $(FLOW)/place.sha256
	$(call run_stage,place,env PLACE_IN=$(FLOW)/pdn.odb SCAN_STITCH=$(SCAN) $(PNR) flow/place.tcl)
	@cat $(FLOW)/reports/place_summary.txt

$(FLOW)/placed.def $(FLOW)/placed.v: $(FLOW)/place.odb ;

# CLOCK TREE AND TIMING REPAIR
$(FLOW)/cts.sha256: $(FLOW)/place.odb FORCE
	$(call content_stamp,$(FLOW)/place.odb flow/cts.tcl flow/spares.tcl flow/reports.tcl $(FLOW_SCRIPTS) $(CONSTRAINT_SOURCES))

$(FLOW)/cts.odb: $(FLOW)/cts.sha256
	$(call run_stage,cts,$(BOTH_CORNERS) CTS_IN=$(FLOW)/place.odb $(PNR) flow/cts.tcl)
	@cat $(FLOW)/reports/cts_summary.txt

$(FLOW)/cts.def $(FLOW)/spare_cells.txt: $(FLOW)/cts.odb ;

# ROUTING
$(FLOW)/route.sha256: $(FLOW)/cts.odb FORCE
	$(call content_stamp,$(FLOW)/cts.odb flow/route.tcl flow/reports.tcl $(FLOW_SCRIPTS) $(CONSTRAINT_SOURCES))

$(FLOW)/route.odb: $(FLOW)/route.sha256
	$(call run_stage,route,$(BOTH_CORNERS) ROUTE_IN=$(FLOW)/cts.odb $(PNR) flow/route.tcl)
	@grep -E '^(detailed route|antennas):' $(FLOW)/logs/route.log

# CHANGES ON THE ROUTED LAYOUT
# ECO_CHANGES names a change list to apply first. The margins can be raised for one run.
ECO_CHANGES ?=
ECO_OVERRIDES := $(foreach name,ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_LIMIT_MARGIN,$(if $($(name)),$(name)=$($(name))))

$(FLOW)/eco.sha256: $(FLOW)/route.odb FORCE
	$(call content_stamp,$(FLOW)/route.odb flow/eco.tcl flow/eco_changes.py flow/reports.tcl $(FLOW_SCRIPTS) \
	  $(CONSTRAINT_SOURCES) $(ECO_CHANGES),ECO_CHANGES=$(ECO_CHANGES) $(strip $(ECO_OVERRIDES)))

$(FLOW)/eco.odb: $(FLOW)/eco.sha256
	$(call run_stage,eco,$(BOTH_CORNERS) ECO_IN=$(FLOW)/route.odb ECO_CHANGES=$(ECO_CHANGES) $(ECO_OVERRIDES) \
	  $(PNR) flow/eco.tcl)
	@touch $@
	@cat $(FLOW)/reports/eco_summary.txt

$(FLOW)/eco.def: $(FLOW)/eco.odb ;

# FILL, OUTPUTS AND EXTRACTED TIMING
$(FLOW)/final.sha256: $(FLOW)/eco.odb FORCE
	$(call content_stamp,$(FLOW)/eco.odb flow/final.tcl flow/reports.tcl $(FLOW_SCRIPTS) $(CONSTRAINT_SOURCES))

$(FLOW)/final.odb: $(FLOW)/final.sha256
	$(call run_stage,final,$(BOTH_CORNERS) FINAL_IN=$(FLOW)/eco.odb $(PNR) flow/final.tcl)
	@cat $(FLOW)/reports/final_summary.txt

$(FLOW)/final.def $(FLOW)/final.v: $(FLOW)/final.odb ;

# GDS
$(FLOW)/final.gds: $(FLOW)/final.def flow/gds_merge.py
	$${PYTHON_EXE:-python3} -B flow/gds_merge.py --def $(FLOW)/final.def --platform $(PLATFORM_DIR) \
	  --allow-empty 'fakeregfile_.*' --output $@ > $(FLOW)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW)/logs/gds.log; exit 1; }
	@tail -n 3 $(FLOW)/logs/gds.log

# PICTURES
define layout_picture
	PICTURE_DEF=$(1) PICTURE_PNG=$@ PICTURE_WIDTH=$(2) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW)/logs/$(basename $(notdir $@)).log 2>&1 \
	  || { tail -n 20 $(FLOW)/logs/$(basename $(notdir $@)).log; exit 1; }
endef

doc/layout_placed.png: $(FLOW)/placed.def flow/picture.tcl
	$(call layout_picture,$(FLOW)/placed.def,1200)

doc/layout_routed.png: $(FLOW)/final.def flow/picture.tcl
	$(call layout_picture,$(FLOW)/final.def,480)

# SIGN-OFF CONFIGURATION
signoff/layout.toml: $(FLOW)/pdn.odb flow/layout_config.py flow/settings.tcl
	python3 -B flow/layout_config.py --settings flow/settings.tcl --straps $(FLOW)/feed_straps.txt \
	  --synth $(SYNTH_NETLIST) --def $(FLOW)/final.def --gds $(FLOW)/final.gds --output $@

# EARLY SIGN-OFF AND CHECKS
early: $(FLOW)/placed.def
	env RCLK_GRADE_MHZ=1100 $(SIGNOFF) run signoff/popayan_pd.toml --early $(FLOW)/placed.def --out build/signoff/early
	env RCLK_GRADE_MHZ=1200 $(SIGNOFF) run signoff/popayan_pd_1200.toml --early $(FLOW)/placed.def \
	  --out build/signoff/early_1200

floorplan-check: $(FLOW)/place.odb
	python3 checks/floorplan_check.py --def $(FLOW)/placed.def --floorplan-def $(FLOW)/swapped.def \
	  --settings flow/settings.tcl --chains $(FLOW)/scan_chains.txt --straps $(FLOW)/feed_straps.txt \
	  --pin-order $(FLOW)/pin_order.txt --reference flow/reference

# LISTED MISSES
# A step whose key stands in signoff/pending may fail without stopping CI, and is reported. A listed
# step that passes stops CI, so that its row is removed.
listed = if $(2); then \
	  if grep -q '^$(1) ' signoff/pending 2>/dev/null; then \
	    echo "$(1) passes but is listed in signoff/pending: remove its row"; exit 1; fi; \
	else \
	  if grep -q '^$(1) ' signoff/pending 2>/dev/null; then \
	    echo "LISTED MISS $(1):$$(grep '^$(1) ' signoff/pending | cut -d' ' -f2-)"; else exit 1; fi; \
	fi

# CI keeps the equivalence proof of the placed netlist to 15 minutes, so that a proof that does
# not close fails instead of holding the landing for the full budget.
ci:
	$(SIGNOFF) run signoff/popayan_pd.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(SIGNOFF) run signoff/popayan_pd_1200.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_1200
	$(MAKE) eco-sources
	$(SIGNOFF) run signoff/popayan_pd_2_1.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_2_1
	$(SIGNOFF) run signoff/popayan_pd_2_1_1200.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_2_1_1200
	$(MAKE) design-grade-unchanged
	$(MAKE) place
	$(MAKE) equivalence
	$(call listed,equivalence-placed,$(MAKE) equivalence EQ_NETLIST=$(FLOW)/placed.v EQ_BUDGET=900)
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) floorplan-check-cases
	$(MAKE) clock-gate-probe
	$(MAKE) clock-gate-probe-bad
	$(MAKE) model-replay-bad

floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds
picture: doc/layout_placed.png
picture-routed: doc/layout_routed.png
layout-config: signoff/layout.toml

# WHOLE SIGN-OFF
# Rebuilds the layout and the hand-off views, runs the sign-off command and every own check, and
# fails if any of them fails. Release 2.1 then follows on the same layout (eco/extra_credit.mk). Each step runs even when an earlier one failed, and its log stays in
# build/signoff/steps. The committed sign-off configuration must match the layout it describes.
# The steps of GRADE_STEPS run once for each grade, on the same layout.
SIGNOFF_STEPS := layout-config-unchanged design-grade-unchanged floorplan-check floorplan-check-cases \
  clock-tree-check-cases scan-shift scan-shift-bad scan-shift-parked-high \
  reset-xcheck reset-xcheck-bad clock-gate-probe clock-gate-probe-bad \
  layout-targets layout-targets-bad shift-ir shift-ir-bad handoff-check-cases
GRADE_STEPS := signoff-run clock-tree-check-routed func-ir func-ir-bad
GRADES := 1100 1200

signoff:
	$(MAKE) gds
	$(MAKE) handoff
	@mkdir -p build/signoff/steps
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > build/signoff/steps/$$step.log 2>&1; then \
	    echo "PASS $$step"; else echo "FAIL $$step (build/signoff/steps/$$step.log)"; status=1; fi; \
	done; \
	for grade in $(GRADES); do for step in $(GRADE_STEPS); do \
	  if $(MAKE) --no-print-directory SIGNOFF_GRADE_MHZ=$$grade $$step > build/signoff/steps/$${step}_$$grade.log 2>&1; then \
	    echo "PASS $$step $$grade"; else echo "FAIL $$step $$grade (build/signoff/steps/$${step}_$$grade.log)"; status=1; fi; \
	done; done; \
	$(MAKE) --no-print-directory signoff-2.1 || status=1; exit $$status

# SIGN-OFF OF ONE GRADE
# SIGNOFF_GRADE_MHZ picks the configuration, the sign-off folder and the constraints of the own
# checks. It leaves the layout's own grade alone, so no check rebuilds the layout.
SIGNOFF_GRADE_MHZ ?= 1100
SIGNOFF_CONFIG := signoff/popayan_pd$(if $(filter 1200,$(SIGNOFF_GRADE_MHZ)),_1200).toml
SIGNOFF_FULL := build/signoff/full$(if $(filter 1200,$(SIGNOFF_GRADE_MHZ)),_1200)
GRADE_ENV = env RCLK_GRADE_MHZ=$(SIGNOFF_GRADE_MHZ)

# The run's figures go to runs/signoff.csv, which is committed with the run record.
SIGNOFF_JOBS ?= 6

signoff-run: $(FLOW)/final.gds
	$(GRADE_ENV) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_FULL)

# The 1.2 GHz design description is design.json with the grade's rclk period.
design_1200.json: design.json flow/design_grade.py
	python3 -B flow/design_grade.py --design design.json --period-ns 0.8333 --output $@

design-grade-unchanged:
	$(MAKE) --no-print-directory -W design.json design_1200.json
	@git diff --exit-code --stat design_1200.json \
	  || { echo "design_1200.json no longer follows design.json: commit the new one"; exit 1; }

layout-config-unchanged: $(FLOW)/final.gds
	$(MAKE) --no-print-directory -W flow/layout_config.py layout-config
	@git diff --exit-code --stat signoff/layout.toml \
	  || { echo "signoff/layout.toml no longer matches the layout: commit the new one"; exit 1; }

clock-tree-check-routed: $(FLOW)/final.def
	$(MAKE) --no-print-directory clock-tree-check CLOCK_DEF=$(FLOW)/final.def CLOCK_GRADE_MHZ=$(SIGNOFF_GRADE_MHZ)

clean:
	rm -rf $(FLOW) $(SYNTH_DIR) build/eq build/signoff

.PHONY: floorplan pdn place cts route eco final gds picture picture-routed layout-config early floorplan-check ci clean \
  signoff signoff-run layout-config-unchanged clock-tree-check-routed design-grade-unchanged

include checks/checks.mk
include flow/handoff.mk
include checks/targets.mk
include checks/probe.mk
include eco/extra_credit.mk
-include eco/extra_credit/bench.mk
