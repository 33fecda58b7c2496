# HAND-OFF VIEWS
# The views that chip integration takes, written from the routed database into build/handoff.

HANDOFF := build/handoff
HANDOFF_TOP := popayan_pd
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES := func shift capture

HANDOFF_GDS := $(HANDOFF)/$(HANDOFF_TOP).gds
HANDOFF_LEF := $(HANDOFF)/$(HANDOFF_TOP).lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_SPEF := $(HANDOFF)/$(HANDOFF_TOP).spef
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(HANDOFF_TOP)_$(mode).sdc)
HANDOFF_NETLIST := $(HANDOFF)/$(HANDOFF_TOP).v
HANDOFF_POWER_NETLIST := $(HANDOFF)/$(HANDOFF_TOP)_power.v
HANDOFF_SCAN := $(HANDOFF)/$(HANDOFF_TOP)_scan.txt
HANDOFF_PINS := $(HANDOFF)/$(HANDOFF_TOP)_pins.txt
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEF) $(HANDOFF_SDCS) \
  $(HANDOFF_NETLIST) $(HANDOFF_POWER_NETLIST) $(HANDOFF_SCAN) $(HANDOFF_PINS)

HANDOFF_SCRIPTS := flow/handoff.tcl $(FLOW_SCRIPTS)
HANDOFF_SESSION_INPUTS := $(FLOW)/final.odb $(FLOW)/final.spef $(HANDOFF_SCRIPTS)
HANDOFF_CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Outputs of the flow's stages that no rule of the Makefile names.
$(FLOW)/final.spef: $(FLOW)/final.odb
$(FLOW)/scan_chains.txt: $(FLOW)/place.odb

# A layout session on the routed database: log name, environment, view.
define handoff_session
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/work
	$(2) HANDOFF_VIEW=$(3) HANDOFF_DB=$(FLOW)/final.odb HANDOFF_SPEF=$(FLOW)/final.spef \
	  $(PNR) flow/handoff.tcl > $(HANDOFF)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/$(1).log; exit 1; }
endef

define handoff_nonempty
	@test -s $(1) || { echo "$(1) is missing or empty"; exit 1; }
endef

# GDS
$(HANDOFF_GDS): $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_nonempty,$@)

# ABSTRACT
$(HANDOFF_LEF): $(HANDOFF_SESSION_INPUTS)
	$(call handoff_session,lef,env HANDOFF_LEF=$@,lef)
	$(call handoff_nonempty,$@)
	@grep '^lef:' $(HANDOFF)/logs/lef.log

# TIMING MODELS
# One session a corner, because with several corners loaded the fast model takes the slow
# clock-to-output. The func constraints are read without their driving cells, which the model
# would otherwise count into every arc.
$(HANDOFF_LIBS): $(HANDOFF)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_SESSION_INPUTS) $(CONSTRAINT_SOURCES)
	$(call handoff_session,lib_$*,env -u SIGNOFF_ROLE SIGNOFF_CORNER=$* HANDOFF_LIB=$@ \
	  HANDOFF_MODE_SDC=constraints/func.sdc HANDOFF_LIB_SDC=$(HANDOFF)/work/func_$*_without_drivers.sdc,lib)
	$(call handoff_nonempty,$@)
	@grep -h '^liberty:' $(HANDOFF)/logs/lib_$*.log

# PARASITICS
# The kit's extraction rules hold one process corner, so one SPEF serves every corner.
$(HANDOFF_SPEF): $(FLOW)/final.spef $(EXTRACTION_RULES)
	@models=$$(grep -c '^DensityModel' $(EXTRACTION_RULES)); test "$$models" -eq 1 \
	  || { echo "the extraction rules hold $$models corners, so each corner needs a SPEF of its own"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_nonempty,$@)

# MODE CONSTRAINTS
# Written with the slow and fast corners loaded, as the flow's last stage times them, and then read
# back in a fresh session, which must time the block exactly as the constraints it came from.
$(HANDOFF_SDCS): $(HANDOFF)/$(HANDOFF_TOP)_%.sdc: $(HANDOFF_SESSION_INPUTS) $(CONSTRAINT_SOURCES)
	$(call handoff_session,sdc_$*,$(BOTH_CORNERS) HANDOFF_MODE_SDC=constraints/$*.sdc HANDOFF_SDC=$@ \
	  HANDOFF_SLACK=$(HANDOFF)/work/$*_slack.txt,sdc)
	$(call handoff_nonempty,$@)
	$(call handoff_session,sdc_$*_check,$(BOTH_CORNERS) HANDOFF_SDC=$@ \
	  HANDOFF_SLACK=$(HANDOFF)/work/$*_slack.txt,sdc_check)
	@grep -h -E '^(constraints|slack)' $(HANDOFF)/logs/sdc_$*_check.log

# NETLISTS
# Instance lines are counted in both, so that the supply variant holds the same cells.
HANDOFF_INSTANCE_LINE := '^ [A-Za-z0-9_]+ +[^ ]+ +\('

$(HANDOFF_NETLIST): $(FLOW)/final.v
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_nonempty,$@)

$(HANDOFF_POWER_NETLIST): $(HANDOFF_SESSION_INPUTS) $(FLOW)/final.v
	$(call handoff_session,netlist,env HANDOFF_NETLIST=$@,netlist)
	$(call handoff_nonempty,$@)
	@plain=$$(grep -cE $(HANDOFF_INSTANCE_LINE) $(FLOW)/final.v); power=$$(grep -cE $(HANDOFF_INSTANCE_LINE) $@); \
	  test "$$plain" -eq "$$power" || { echo "$@ holds $$power instances, $(FLOW)/final.v $$plain"; exit 1; }; \
	  echo "netlist: $$power instances in both variants"

# SCAN CHAINS AND PIN ORDERS
$(HANDOFF_SCAN): $(FLOW)/scan_chains.txt $(FLOW)/final.def flow/scan_definition.py constraints/clocks_shift.tcl
	@mkdir -p $(@D)
	python3 -B flow/scan_definition.py --chains $(FLOW)/scan_chains.txt --def $(FLOW)/final.def \
	  $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) --clocks constraints/clocks_shift.tcl --output $@
	$(call handoff_nonempty,$@)

$(HANDOFF_PINS): $(FLOW)/final.def flow/pin_orders.py
	@mkdir -p $(@D)
	python3 -B flow/pin_orders.py --def $(FLOW)/final.def --output $@
	$(call handoff_nonempty,$@)

# MANIFEST
# Rewritten on every call, since the commit can change while the views stay the same.
handoff: $(HANDOFF_VIEWS)
	@commit=$$(git rev-parse HEAD) && { test -z "$$(git status --porcelain)" || commit=$$commit-dirty; } \
	  && { echo "design $(HANDOFF_TOP)"; echo "commit $$commit"; \
	       echo "# $(notdir $(HANDOFF_SPEF)) serves every corner: the extraction rules hold one process corner."; \
	       echo "# sha256, bytes, file"; \
	       for view in $(HANDOFF_VIEWS); do \
	         printf '%s %12d %s\n' $$(sha256sum $$view | cut -c1-64) $$(stat -c %s $$view) $$(basename $$view); \
	       done; } > $(HANDOFF)/manifest.txt.new
	@mv $(HANDOFF)/manifest.txt.new $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt

handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-lib: $(HANDOFF_LIBS)
handoff-spef: $(HANDOFF_SPEF)
handoff-sdc: $(HANDOFF_SDCS)
handoff-netlist: $(HANDOFF_NETLIST) $(HANDOFF_POWER_NETLIST)
handoff-scan: $(HANDOFF_SCAN)
handoff-pins: $(HANDOFF_PINS)

# CHECKS ON BAD INPUTS
# Each case spoils one good view or input and must fail with the message given.
HANDOFF_CASES := $(HANDOFF)/cases
HANDOFF_CASE_SESSION = HANDOFF_DB=$(FLOW)/final.odb HANDOFF_SPEF=$(FLOW)/final.spef $(PNR) flow/handoff.tcl

define expect_handoff_failure
	@if $(2) > $(HANDOFF_CASES)/$(1).out 2>&1; then \
	  tail -n 5 $(HANDOFF_CASES)/$(1).out; echo "hand-off check passed the bad input $(1)"; exit 1; fi
	@grep -q -E '$(3)' $(HANDOFF_CASES)/$(1).out \
	  || { tail -n 5 $(HANDOFF_CASES)/$(1).out; echo "hand-off check failed $(1), but not on '$(3)'"; exit 1; }
	@echo "hand-off check fails on $(1): $$(grep -m1 -E '$(3)' $(HANDOFF_CASES)/$(1).out)"
endef

handoff-check-cases: $(HANDOFF_LEF) $(HANDOFF)/$(HANDOFF_TOP)_SS.lib $(HANDOFF)/$(HANDOFF_TOP)_func.sdc \
    $(FLOW)/scan_chains.txt $(FLOW)/final.def
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@cp $(HANDOFF)/work/func_slack.txt $(HANDOFF_CASES)/func_slack.txt
	@{ cat $(HANDOFF)/$(HANDOFF_TOP)_func.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } \
	  > $(HANDOFF_CASES)/unmatched.sdc
	$(call expect_handoff_failure,sdc_unmatched,$(BOTH_CORNERS) HANDOFF_VIEW=sdc_check \
	  HANDOFF_SDC=$(HANDOFF_CASES)/unmatched.sdc HANDOFF_SLACK=$(HANDOFF_CASES)/func_slack.txt \
	  $(HANDOFF_CASE_SESSION),messages while reading)
	@sed 's/-period 909.1000/-period 950.0000/' $(HANDOFF)/$(HANDOFF_TOP)_func.sdc > $(HANDOFF_CASES)/slower.sdc
	$(call expect_handoff_failure,sdc_other_timing,$(BOTH_CORNERS) HANDOFF_VIEW=sdc_check \
	  HANDOFF_SDC=$(HANDOFF_CASES)/slower.sdc HANDOFF_SLACK=$(HANDOFF_CASES)/func_slack.txt \
	  $(HANDOFF_CASE_SESSION),does not time the block)
	@cp -r constraints $(HANDOFF_CASES)/constraints
	@sed -i '/electrical.tcl/d' $(HANDOFF_CASES)/constraints/func.sdc
	$(call expect_handoff_failure,sdc_without_drivers,env -u SIGNOFF_ROLE SIGNOFF_CORNER=SS HANDOFF_VIEW=lib \
	  HANDOFF_MODE_SDC=$(HANDOFF_CASES)/constraints/func.sdc HANDOFF_LIB_SDC=$(HANDOFF_CASES)/filtered.sdc \
	  HANDOFF_LIB=$(HANDOFF_CASES)/no.lib $(HANDOFF_CASE_SESSION),sets no driving cell)
	@sed 's/pin("eng0_credit")/pin("eng0_credit_spare")/' $(HANDOFF)/$(HANDOFF_TOP)_SS.lib > $(HANDOFF_CASES)/renamed_pin.lib
	$(call expect_handoff_failure,lib_port,env -u SIGNOFF_ROLE SIGNOFF_CORNER=SS HANDOFF_VIEW=lib_check \
	  HANDOFF_LIB=$(HANDOFF_CASES)/renamed_pin.lib HANDOFF_LIB_SDC=$(HANDOFF)/work/func_SS_without_drivers.sdc \
	  $(HANDOFF_CASE_SESSION),lacks 1 ports)
	@sed '0,/clock : true/{/clock : true/d}' $(HANDOFF)/$(HANDOFF_TOP)_SS.lib > $(HANDOFF_CASES)/no_clock.lib
	$(call expect_handoff_failure,lib_clock,env -u SIGNOFF_ROLE SIGNOFF_CORNER=SS HANDOFF_VIEW=lib_check \
	  HANDOFF_LIB=$(HANDOFF_CASES)/no_clock.lib HANDOFF_LIB_SDC=$(HANDOFF)/work/func_SS_without_drivers.sdc \
	  $(HANDOFF_CASE_SESSION),as clocks)
	@sed 's/^  SIZE .*/  SIZE 200 BY 127.98 ;/' $(HANDOFF_LEF) > $(HANDOFF_CASES)/narrow.lef
	$(call expect_handoff_failure,lef_size,HANDOFF_VIEW=lef_check HANDOFF_LEF=$(HANDOFF_CASES)/narrow.lef \
	  $(HANDOFF_CASE_SESSION),where the die is)
	@sed 's/^  PIN rclk$$/  PIN rclk_spare/' $(HANDOFF_LEF) > $(HANDOFF_CASES)/renamed_pin.lef
	$(call expect_handoff_failure,lef_pin,HANDOFF_VIEW=lef_check HANDOFF_LEF=$(HANDOFF_CASES)/renamed_pin.lef \
	  $(HANDOFF_CASE_SESSION),lacks 1 ports)
	@awk '{ line[NR] = $$0 } $$1 == "flop" && $$2 == 3 && $$3 == 10 { a = NR } $$1 == "flop" && $$2 == 3 && $$3 == 11 { b = NR } \
	  END { split(line[a], x); split(line[b], y); line[a] = x[1] " " x[2] " " x[3] " " y[4] " " y[5]; \
	        line[b] = y[1] " " y[2] " " y[3] " " x[4] " " x[5]; for (i = 1; i <= NR; i++) print line[i] }' \
	  $(FLOW)/scan_chains.txt > $(HANDOFF_CASES)/swapped_chains.txt
	$(call expect_handoff_failure,scan_order,python3 -B flow/scan_definition.py \
	  --chains $(HANDOFF_CASES)/swapped_chains.txt --def $(FLOW)/final.def $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) \
	  --clocks constraints/clocks_shift.tcl --output $(HANDOFF_CASES)/scan.txt,takes SI from)
	@sed 's/^\(chain 1 .* inversion \)0/\11/' $(FLOW)/scan_chains.txt > $(HANDOFF_CASES)/inverted_chains.txt
	$(call expect_handoff_failure,scan_inversion,python3 -B flow/scan_definition.py \
	  --chains $(HANDOFF_CASES)/inverted_chains.txt --def $(FLOW)/final.def $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) \
	  --clocks constraints/clocks_shift.tcl --output $(HANDOFF_CASES)/scan.txt,listed with inversion)
	@sed '/^    - rclk /,/;/s/FIXED ( \([0-9]*\) 127780 )/FIXED ( \1 100000 )/' $(FLOW)/final.def > $(HANDOFF_CASES)/inner_pin.def
	$(call expect_handoff_failure,pins_inner,python3 -B flow/pin_orders.py --def $(HANDOFF_CASES)/inner_pin.def \
	  --output $(HANDOFF_CASES)/pins.txt,rclk lies on no edge)
	@sed '/^END PINS/d' $(FLOW)/final.def > $(HANDOFF_CASES)/unended.def
	$(call expect_handoff_failure,pins_unended,python3 -B flow/pin_orders.py --def $(HANDOFF_CASES)/unended.def \
	  --output $(HANDOFF_CASES)/pins.txt,cannot read)

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-spef handoff-sdc handoff-netlist handoff-scan \
  handoff-pins handoff-check-cases
