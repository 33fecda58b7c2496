FLOW ?= build/flow

# LAYOUT TARGETS
# Starting and final utilization, SLVT share, hold-buffer area and cells that drive nothing, read
# from the DEFs, the routed netlist, the spare list and the kit's LEF in place.
LAYOUT_TARGETS := build/checks/layout_targets
TARGET_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
                $(foreach flavour,R L SL,asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                fakeregfile_128x64.lef fakeregfile_64x64.lef)

layout-targets: $(FLOW)/final.def $(FLOW)/final.v
	@mkdir -p $(LAYOUT_TARGETS)
	python3 -B checks/layout_targets.py --floorplan-def $(FLOW)/swapped.def --def $(FLOW)/final.def \
	  --netlist $(FLOW)/final.v --spares $(FLOW)/spare_cells.txt $(TARGET_LEFS) > $(LAYOUT_TARGETS)/final.txt; \
	  status=$$?; cat $(LAYOUT_TARGETS)/final.txt; exit $$status

# Each case must fail, and on the item it was made for.
define expect_target_failure
	@if python3 -B checks/layout_targets.py $(TARGET_LEFS) $(2) > $(LAYOUT_TARGETS)/$(1).out 2>&1; then \
	  cat $(LAYOUT_TARGETS)/$(1).out; echo "layout targets passed the bad input $(1)"; exit 1; fi
	@grep -q -E '^FAIL $(3)' $(LAYOUT_TARGETS)/$(1).out \
	  || { cat $(LAYOUT_TARGETS)/$(1).out; echo "layout targets failed $(1), but not on $(3)"; exit 1; }
	@echo "layout targets fail on $(1): $$(grep '^FAIL' $(LAYOUT_TARGETS)/$(1).out | cut -d' ' -f2-3 | xargs)"
endef

layout-targets-bad:
	@mkdir -p $(LAYOUT_TARGETS)
	$(call expect_target_failure,slvt_heavy,--only slvt-share \
	  --netlist tests/cases/layout_targets_slvt_heavy.v,slvt-share [0-9.]+%)
	$(call expect_target_failure,unknown_cell,--only slvt-share \
	  --netlist tests/cases/layout_targets_unknown_cell.v,slvt-share unreadable .*unknown cell)
	$(call expect_target_failure,hold_heavy,--only hold-buffers \
	  --def tests/cases/layout_targets_hold_heavy.def,hold-buffers [0-9.]+%)
	$(call expect_target_failure,low_start,--only start-utilization \
	  --floorplan-def tests/cases/layout_targets_hold_heavy.def,start-utilization [0-9.]+%)
	$(call expect_target_failure,unparsed,--only hold-buffers \
	  --def tests/cases/layout_targets_unparsed.def,hold-buffers unreadable)
	$(call expect_target_failure,missing_file,--only netlist-def \
	  --netlist tests/cases/no_such_file.v,netlist-def unreadable)
	$(call expect_target_failure,unloaded_output,--only unloaded-outputs --def tests/cases/layout_targets_unloaded.def \
	  --spares tests/cases/layout_targets_spares.txt,unloaded-outputs 1 0 .*)
	$(call expect_target_failure,missing_spares,--only unloaded-outputs --def tests/cases/layout_targets_unloaded.def \
	  --spares tests/cases/no_such_file.txt,unloaded-outputs unreadable .*cannot read)
	$(call expect_target_failure,spare_share,--only spare-cells --def tests/cases/layout_targets_unloaded.def \
	  --spares tests/cases/layout_targets_spares.txt,spare-cells [0-9.]+% [^;]*$$)
	$(call expect_target_failure,spare_moved,--only spare-cells --def tests/cases/layout_targets_unloaded.def \
	  --spares tests/cases/layout_targets_spares_moved.txt --spare-share 0 100,spare-cells .*not in the layout as listed)

.PHONY: layout-targets layout-targets-bad

# SHIFT IR DROP
# Static drop per rail at the random-fill shift load, judged at 1.25 times that load, then the
# functional estimate by the same method. Each run writes its feed points, power report and pin
# voltages under its own folder.
SHIFT_IR := build/checks/shift_ir
SHIFT_IR_LIMIT := 3
SHIFT_IR_SOURCES := signoff/layout.toml

define shift_ir_run
	mkdir -p $(2) && env RCLK_GRADE_MHZ=$(SIGNOFF_GRADE_MHZ) IR_MODE=$(1) IR_OUT=$(2) IR_SOURCES=$(3) IR_LIMIT_PCT=$(4) IR_DB=$(FLOW)/final.odb \
	  IR_POWER=$(5) SIGNOFF_CORNER=SS $(PNR) checks/shift_ir.tcl > $(2)/run.log 2>&1; status=$$?; \
	  grep -E '^(shift-ir|func-ir|PASS|FAIL|FLOW ERROR|Error)' $(2)/run.log; exit $$status
endef

shift-ir: $(FLOW)/final.odb
	@$(call shift_ir_run,shift,$(SHIFT_IR)/shift,$(SHIFT_IR_SOURCES),$(SHIFT_IR_LIMIT))

# The functional drop takes each instance's power in the workload's peak window from the last whole
# sign-off run, which must be of this layout.
FUNC_IR_POWER ?= $(SIGNOFF_FULL)/power/instances.tsv

func-ir: $(FLOW)/final.odb
	@test -s $(FUNC_IR_POWER) || { echo "FAIL func-ir: no sign-off power of this layout in $(FUNC_IR_POWER)"; exit 1; }
	@test $(FUNC_IR_POWER) -nt $(FLOW)/final.odb \
	  || { echo "FAIL func-ir: $(FUNC_IR_POWER) is older than the layout"; exit 1; }
	@$(call shift_ir_run,func,$(SHIFT_IR)/func_$(SIGNOFF_GRADE_MHZ),$(SHIFT_IR_SOURCES),$(SHIFT_IR_LIMIT),$(FUNC_IR_POWER))

# Each case must fail, and on the item it was made for. The corner case feeds the grid only from
# one point under the south-west VDD bump and one under the VSS bump nearest to it.
define expect_ir_failure
	@if ( $(call shift_ir_run,$(5),$(SHIFT_IR)/$(1),$(2),$(3),$(6)) ) > $(SHIFT_IR)/$(1).out 2>&1; then \
	  cat $(SHIFT_IR)/$(1).out; echo "IR check passed the bad input $(1)"; exit 1; fi
	@grep -q -E '$(strip $(4))' $(SHIFT_IR)/$(1).out \
	  || { cat $(SHIFT_IR)/$(1).out; echo "IR check failed $(1), but not on $(strip $(4))"; exit 1; }
	@echo "IR check fails on $(1): $$(grep -m 1 -E '^(FAIL|FLOW ERROR)' $(SHIFT_IR)/$(1).out)"
endef

shift-ir-bad: $(FLOW)/final.odb
	@mkdir -p $(SHIFT_IR)
	$(call expect_ir_failure,tight_limit,$(SHIFT_IR_SOURCES),0.1,^FAIL shift-ir VDD [0-9.]+%,shift)
	$(call expect_ir_failure,corner_feed,tests/cases/shift_ir_corner_sources.toml,$(SHIFT_IR_LIMIT), \
	  ^FAIL shift-ir VDD [0-9.]+%,shift)
	$(call expect_ir_failure,off_grid_feed,tests/cases/shift_ir_off_grid_sources.toml,$(SHIFT_IR_LIMIT), \
	  ^FAIL shift-ir sources,shift)
	$(call expect_ir_failure,missing_sources,tests/cases/no_such_file.toml,$(SHIFT_IR_LIMIT), \
	  ^FLOW ERROR: cannot read,shift)

# The functional cases: a limit below the drop, and a power file that lacks most instances.
func-ir-bad: $(FLOW)/final.odb
	@mkdir -p $(SHIFT_IR)
	@test -s $(FUNC_IR_POWER) || { echo "FAIL func-ir-bad: no sign-off power in $(FUNC_IR_POWER)"; exit 1; }
	head -n 1000 $(FUNC_IR_POWER) > $(SHIFT_IR)/short_power.tsv
	$(call expect_ir_failure,func_tight_limit,$(SHIFT_IR_SOURCES),0.1,^FAIL func-ir VDD [0-9.]+%,func,$(FUNC_IR_POWER))
	$(call expect_ir_failure,func_short_power,$(SHIFT_IR_SOURCES),$(SHIFT_IR_LIMIT), \
	  ^FLOW ERROR: [0-9]+ instances have no power,func,$(SHIFT_IR)/short_power.tsv)

.PHONY: shift-ir shift-ir-bad func-ir func-ir-bad

# DROP BY LAYER
# A diagnosis, not a check: the router's supply network of one net at sign-off's peak-window power,
# solved by the circuit simulator, and the drop along the path of largest current from the worst
# node back to a feed point.
IR_LAYERS := build/checks/ir_layers
IR_LAYERS_NET ?= VDD
CIRCUIT_SIM ?= ngspice

ir-layers: $(FLOW)/final.odb
	@test -s $(FUNC_IR_POWER) || { echo "ir-layers: no sign-off power in $(FUNC_IR_POWER)"; exit 1; }
	mkdir -p $(IR_LAYERS)
	python3 -B -c "import re, sys; text = open('signoff/layout.toml').read(); \
	  points = re.findall(r'\[\"M9\", ([0-9.]+), ([0-9.]+)\]', re.search(r'^sources\.$(IR_LAYERS_NET) = (.*)$$', text, re.M).group(1)); \
	  print('\n'.join(f'{x}, {y}, 2.0, {0.63 if \"$(IR_LAYERS_NET)\" == \"VDD\" else 0.0}' for x, y in points))" \
	  > $(IR_LAYERS)/$(IR_LAYERS_NET).vsrc
	env IR_NET=$(IR_LAYERS_NET) IR_OUT=$(IR_LAYERS) IR_DB=$(FLOW)/final.odb IR_POWER=$(FUNC_IR_POWER) \
	  IR_VSRC=$(IR_LAYERS)/$(IR_LAYERS_NET).vsrc SIGNOFF_CORNER=SS \
	  $(PNR) checks/ir_layers/network.tcl > $(IR_LAYERS)/$(IR_LAYERS_NET).log 2>&1 \
	  || { tail -n 20 $(IR_LAYERS)/$(IR_LAYERS_NET).log; exit 1; }
	grep '^ir-layers' $(IR_LAYERS)/$(IR_LAYERS_NET).log
	sed -e '/^\.SAVE/d' -e '/^\.OPTION/d' -e 's/^\.OP/.options klu\n.OP/' $(IR_LAYERS)/$(IR_LAYERS_NET).sp \
	  > $(IR_LAYERS)/$(IR_LAYERS_NET).cir
	$(CIRCUIT_SIM) -b -r $(IR_LAYERS)/$(IR_LAYERS_NET).raw $(IR_LAYERS)/$(IR_LAYERS_NET).cir \
	  > $(IR_LAYERS)/$(IR_LAYERS_NET).sim.log 2>&1 || { tail -n 20 $(IR_LAYERS)/$(IR_LAYERS_NET).sim.log; exit 1; }
	python3 -B checks/ir_layers/layers.py --network $(IR_LAYERS)/$(IR_LAYERS_NET).sp \
	  --raw $(IR_LAYERS)/$(IR_LAYERS_NET).raw --net $(IR_LAYERS_NET)

.PHONY: ir-layers

# IR TRIAL
# Drop per rail at per-instance power scaled to another clock rate, with an optional grid change on
# a copy of the routed database. A diagnosis for choosing the grid, not a check.
IR_TRIAL := build/checks/ir_trial
IR_TRIAL_MHZ ?= 1200
IR_TRIAL_CHANGE ?=

ir-trial: $(FLOW)/final.odb
	@test -s $(FUNC_IR_POWER) || { echo "ir-trial: no sign-off power in $(FUNC_IR_POWER)"; exit 1; }
	mkdir -p $(IR_TRIAL)
	python3 -B checks/ir_trial/scale_power.py --power $(FUNC_IR_POWER) --out $(IR_TRIAL)/power.tsv \
	  --from-mhz 1100 --to-mhz $(IR_TRIAL_MHZ)
	env IR_OUT=$(IR_TRIAL) IR_DB=$(FLOW)/final.odb IR_POWER=$(IR_TRIAL)/power.tsv IR_SOURCES=signoff/layout.toml \
	  IR_GRID_CHANGE=$(IR_TRIAL_CHANGE) IR_SAVE_DB=$(if $(IR_TRIAL_CHANGE),$(IR_TRIAL)/final.odb) SIGNOFF_CORNER=SS \
	  $(PNR) checks/ir_trial/grid_ir.tcl > $(IR_TRIAL)/run.log 2>&1 || { tail -n 20 $(IR_TRIAL)/run.log; exit 1; }
	grep -E '^(grid-ir|far-rail)' $(IR_TRIAL)/run.log

.PHONY: ir-trial

# DRC OVER THE WHOLE DIE
# Sign-off's DRC checks 55 of the die's 273 windows a run, and a seed draws others. The draw favours
# windows with many wires, so the seeds were picked from screened draws, which checks/drc_screen.py
# stops once their windows are cut. With the default draw, these seeds draw every window of this
# layout at least once. A changed layout needs a new pick.
DRC_DRAWS := build/signoff/drc
DRC_SEEDS := default 4 14 34 42 49 55 79 82 84 97 105 107 110 124 125 141 142 146 155 206 221 263 274 313 332 \
  436 444 452 471 474 506 527 557 565 571 640
DRC_DRAW_REPORTS := $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS)/$(seed)/report.json)
DRC_GRID := --die 204.66 127.98 --columns 21 --lines 13
DRC_WINDOWS = python3 -B checks/drc_windows.py $(DRC_GRID) --jobs 8

$(DRC_DRAWS)/gds.sha256: $(FLOW)/final.gds FORCE
	$(call content_stamp,$(FLOW)/final.gds $(FLOW)/final.def signoff/popayan_pd.toml signoff/block.toml signoff/layout.toml)

$(DRC_DRAW_REPORTS): $(DRC_DRAWS)/%/report.json: $(DRC_DRAWS)/gds.sha256
	$(SIGNOFF) run signoff/popayan_pd.toml --only drc $(if $(filter default,$*),,--seed $*) -j 2 --out $(@D) \
	  > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }

# Every draw must pass, and every window must be drawn.
drc-draws: $(DRC_DRAW_REPORTS)
	$(DRC_WINDOWS) --every $(addsuffix drc,$(dir $(DRC_DRAW_REPORTS))) > $(DRC_DRAWS)/windows.txt \
	  || { tail -n 3 $(DRC_DRAWS)/windows.txt; exit 1; }
	tail -n 1 $(DRC_DRAWS)/windows.txt

# The default draw alone leaves windows out, which the tally must fail on.
drc-windows-bad: $(DRC_DRAWS)/default/report.json
	@if $(DRC_WINDOWS) --every $(DRC_DRAWS)/default/drc > $(DRC_DRAWS)/windows_bad.txt; then \
	  echo "the window tally passed one draw as the whole die"; exit 1; fi
	@grep -q '^not drawn: ' $(DRC_DRAWS)/windows_bad.txt \
	  || { echo "the window tally failed, but not on the windows left out"; exit 1; }
	@echo "the window tally fails when windows are left out"

# Screening for a new pick: SCREEN_SEEDS as 1-34,47. The output lists each seed's windows.
SCREEN_SEEDS ?= 1-40
SCREEN_JOBS ?= 4

drc-screen: $(FLOW)/final.gds
	python3 -B checks/drc_screen.py $(DRC_GRID) --config signoff/popayan_pd.toml --scratch $(DRC_DRAWS)/screen \
	  --seeds $(SCREEN_SEEDS) --default --jobs $(SCREEN_JOBS) > $(DRC_DRAWS)/screen.txt
	python3 -B checks/drc_screen.py $(DRC_GRID) --pick --screening $(DRC_DRAWS)/screen.txt --keep default

.PHONY: drc-draws drc-windows-bad drc-screen
