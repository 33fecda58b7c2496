# HAND-OFF VIEWS
# The views that chip integration takes, written from the routed database into build/handoff.

HANDOFF := build/handoff
HANDOFF_TOP := popayan_pd
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES := func shift capture
HANDOFF_GRADES := 1100 1200

HANDOFF_GDS := $(HANDOFF)/$(HANDOFF_TOP).gds
HANDOFF_LEF := $(HANDOFF)/$(HANDOFF_TOP).lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_SPEF := $(HANDOFF)/$(HANDOFF_TOP).spef
HANDOFF_MODE_GRADES := $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),$(mode)_$(grade)))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODE_GRADES),$(HANDOFF)/$(HANDOFF_TOP)_$(mode).sdc)
HANDOFF_PORT_SDCS := $(foreach mode,$(HANDOFF_MODE_GRADES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF)/$(HANDOFF_TOP)_$(mode)_$(corner)_ports.sdc))
HANDOFF_NETLIST := $(HANDOFF)/$(HANDOFF_TOP).v
HANDOFF_POWER_NETLIST := $(HANDOFF)/$(HANDOFF_TOP)_power.v
HANDOFF_SCAN := $(HANDOFF)/$(HANDOFF_TOP)_scan.txt
HANDOFF_PINS := $(HANDOFF)/$(HANDOFF_TOP)_pins.txt
HANDOFF_SPARES := $(HANDOFF)/$(HANDOFF_TOP)_spares.txt
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEF) $(HANDOFF_SDCS) \
  $(HANDOFF_PORT_SDCS) $(HANDOFF_NETLIST) $(HANDOFF_POWER_NETLIST) $(HANDOFF_SCAN) $(HANDOFF_PINS) $(HANDOFF_SPARES)

HANDOFF_SCRIPTS := flow/handoff.tcl $(FLOW_SCRIPTS)
HANDOFF_SESSION_INPUTS := $(FLOW)/final.odb $(FLOW)/final.spef $(HANDOFF_SCRIPTS)
HANDOFF_CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Outputs of the flow's stages that no rule of the Makefile names.
$(FLOW)/final.spef: $(FLOW)/final.odb ;
$(FLOW)/scan_chains.txt: $(FLOW)/place.odb ;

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
# One file a mode and grade, named MODE_GRADE. Written with the slow and fast corners loaded, as the
# flow's last stage times them, and then read back in a fresh session, which must time the block
# exactly as the constraints it came from.
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_grade = $(word 2,$(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

$(HANDOFF_SDCS): $(HANDOFF)/$(HANDOFF_TOP)_%.sdc: $(HANDOFF_SESSION_INPUTS) $(CONSTRAINT_SOURCES)
	$(call handoff_session,sdc_$*,$(BOTH_CORNERS) RCLK_GRADE_MHZ=$(call handoff_grade,$*) \
	  HANDOFF_MODE_SDC=constraints/$(call handoff_mode,$*).sdc HANDOFF_SDC=$@ HANDOFF_SLACK=$(HANDOFF)/work/$*_slack.txt,sdc)
	$(call handoff_nonempty,$@)
	$(call handoff_session,sdc_$*_check,$(BOTH_CORNERS) RCLK_GRADE_MHZ=$(call handoff_grade,$*) HANDOFF_SDC=$@ \
	  HANDOFF_SLACK=$(HANDOFF)/work/$*_slack.txt,sdc_check)
	@grep -h -E '^(constraints|slack)' $(HANDOFF)/logs/sdc_$*_check.log

# CONSTRAINTS ON THE PORTS ONLY
# One file a mode and corner, for timing the block from outside: the mode constraints with every
# port budget counted from the block's clock pin instead of a reference register inside it, and
# without the block's derates. A fresh session then times every port with the derates and this file,
# and must find the slacks of the mode constraints once the clock reconvergence credit is taken out
# of both. Files are named MODE_GRADE_CORNER.
$(HANDOFF_PORT_SDCS): $(HANDOFF)/$(HANDOFF_TOP)_%_ports.sdc: $(HANDOFF_SDCS) $(HANDOFF_SESSION_INPUTS)
	@rm -rf $(HANDOFF)/work/ports_$*
	$(call handoff_session,ports_$*,env -u SIGNOFF_ROLE SIGNOFF_CORNER=$(call handoff_corner,$*) \
	  RCLK_GRADE_MHZ=$(call handoff_grade,$*) \
	  HANDOFF_SDC=$(HANDOFF)/$(HANDOFF_TOP)_$(call handoff_mode,$*)_$(call handoff_grade,$*).sdc HANDOFF_PORTS_SDC=$@ \
	  HANDOFF_WORK=$(HANDOFF)/work/ports_$*,ports)
	$(call handoff_nonempty,$@)
	$(call handoff_session,ports_$*_check,env -u SIGNOFF_ROLE SIGNOFF_CORNER=$(call handoff_corner,$*) \
	  RCLK_GRADE_MHZ=$(call handoff_grade,$*) HANDOFF_PORTS_SDC=$@ HANDOFF_WORK=$(HANDOFF)/work/ports_$*,ports_check)
	@grep -h '^ports:' $(HANDOFF)/logs/ports_$*.log $(HANDOFF)/logs/ports_$*_check.log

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

# SPARE CELLS
$(HANDOFF_SPARES): $(FLOW)/spare_cells.txt $(FLOW)/final.def
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_nonempty,$@)

# READ-BACK
# Each view is read once by the tool that an integrator would use for it, and each read writes one
# line to readback.txt, PASS with what it found or FAIL with its last message. The reads run on
# every call, so that a failed read is never taken for a finished one.
STA ?= sta
READBACK := $(HANDOFF)/readback
HANDOFF_READBACK := $(HANDOFF)/readback.txt
READBACK_LIMIT := timeout 900
READBACK_STA = $(READBACK_LIMIT) $(STA) -no_splash -threads 4 -exit flow/readback.tcl
READBACK_KIT_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
READBACK_ENV = READBACK_TOP=$(HANDOFF_TOP) PLATFORM_DIR=$(PLATFORM_DIR)

# Clocks of each mode, and the inputs that the functional mode holds constant.
HANDOFF_CLOCKS_func := rclk cfg_clk
HANDOFF_CLOCKS_capture := rclk cfg_clk
HANDOFF_CLOCKS_shift := shift_clk0 shift_clk1 shift_clk2 shift_clk3
HANDOFF_HELD_func := test_mode scan_en shift_clk0 shift_clk1 shift_clk2 shift_clk3

# The timing models are written in the functional mode, which also serves capture. Through them the
# ports must time within this many ps of the flat timing, which is left to the models' tables.
HANDOFF_MODELLED_func := 1
HANDOFF_MODELLED_capture := 1
READBACK_MODEL_TOLERANCE := 5

define newline


endef

define readback_step
	@if ( $(2) ) > $(READBACK)/$(1).log 2>&1 && grep -q '^readback: ' $(READBACK)/$(1).log; then \
	  sed -n 's/^readback: /PASS /p' $(READBACK)/$(1).log | tee -a $(READBACK)/lines.txt; \
	else \
	  echo "FAIL $(1): $$(grep -v '^[[:space:]]*$$' $(READBACK)/$(1).log | tail -n 1)" | tee -a $(READBACK)/lines.txt; \
	  touch $(READBACK)/failed; \
	fi
endef

define readback_netlist_step
	$(call readback_step,$(1),$(READBACK_LIMIT) yosys -q -l $(READBACK)/$(1)_yosys.log -p '$(3) read_verilog $(2); \
	  hierarchy -check -top $(HANDOFF_TOP); stat' > /dev/null \
	  && $(READBACK_LIMIT) python3 -B flow/readback.py netlist --log $(READBACK)/$(1)_yosys.log --netlist $(2) --top $(HANDOFF_TOP) $(4))
endef

handoff-readback: $(HANDOFF_VIEWS)
	@rm -rf $(READBACK) $(HANDOFF_READBACK) && mkdir -p $(READBACK)
	@touch $(READBACK)/lines.txt
	$(call readback_step,gds,$(READBACK_LIMIT) $${PYTHON_EXE:-python3} -B flow/readback.py gds --gds $(HANDOFF_GDS) --lef $(HANDOFF_LEF) \
	  --top $(HANDOFF_TOP) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fakeregfile_.*')
	$(call readback_step,lef,env $(READBACK_ENV) READBACK_VIEW=lef READBACK_LEF=$(HANDOFF_LEF) READBACK_PINS=$(HANDOFF_PINS) \
	  READBACK_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(READBACK_LIMIT) $(OPENROAD) -no_splash -no_init -threads 4 -exit flow/readback.tcl)
	$(call readback_step,scan,$(READBACK_LIMIT) python3 -B flow/readback.py scan --scan $(HANDOFF_SCAN) --netlist $(HANDOFF_NETLIST) \
	  $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) --idle-inputs $(READBACK)/idle_inputs.txt)
	$(call readback_step,spares,$(READBACK_LIMIT) python3 -B flow/readback.py spares --spares $(HANDOFF_SPARES) \
	  --netlist $(HANDOFF_NETLIST) $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) --abstract $(HANDOFF_LEF))
	$(call readback_step,frozen_pins,$(READBACK_LIMIT) python3 -B checks/floorplan_check.py --only frozen-pins \
	  --def $(FLOW)/final.def --settings flow/settings.tcl --straps $(FLOW)/feed_straps.txt \
	  --pin-order $(FLOW)/pin_order.txt --reference flow/reference | sed 's/^PASS *frozen-pins */readback: final.def: /')
	$(call readback_netlist_step,netlist,$(HANDOFF_NETLIST),$(foreach lib,$(READBACK_KIT_LIBS),read_liberty -lib $(lib);), \
	  --port-bits $$(grep -cE '^ +[0-9]+ ' $(HANDOFF_PINS)))
	@python3 -B flow/readback.py stubs $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) --output $(READBACK)/cells_with_supplies.v
	$(call readback_netlist_step,power_netlist,$(HANDOFF_POWER_NETLIST),read_verilog -lib $(READBACK)/cells_with_supplies.v;, \
	  --port-bits $$(( $$(grep -cE '^ +[0-9]+ ' $(HANDOFF_PINS)) + 2 )) --same-cells-as $(READBACK)/netlist_yosys.log \
	  --supplies VDD VSS)
	$(foreach corner,$(HANDOFF_CORNERS),$(call readback_step,lib_$(corner),env $(READBACK_ENV) READBACK_VIEW=liberty \
	  READBACK_LIB=$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib READBACK_PINS=$(HANDOFF_PINS) READBACK_IDLE=$(READBACK)/idle_inputs.txt \
	  READBACK_CLOCKS="$(HANDOFF_CLOCKS_func)" READBACK_STATIC="$(HANDOFF_HELD_func)" $(READBACK_STA))$(newline))
	$(call readback_step,spef,env $(READBACK_ENV) READBACK_VIEW=spef READBACK_NETLIST=$(HANDOFF_NETLIST) \
	  READBACK_SPEF=$(HANDOFF_SPEF) $(READBACK_STA))
	$(foreach sdc,$(HANDOFF_MODE_GRADES),$(call readback_step,sdc_$(sdc),env $(READBACK_ENV) READBACK_VIEW=sdc \
	  READBACK_SDC=$(HANDOFF)/$(HANDOFF_TOP)_$(sdc).sdc READBACK_NETLIST=$(HANDOFF_NETLIST) READBACK_CORNERS="SS FF" \
	  READBACK_CLOCKS="$(HANDOFF_CLOCKS_$(call handoff_mode,$(sdc)))" $(READBACK_STA))$(newline))
	$(foreach sdc,$(HANDOFF_MODE_GRADES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call readback_step,ports_$(sdc)_$(corner),env $(READBACK_ENV) READBACK_VIEW=ports_sdc \
	    READBACK_SDC=$(HANDOFF)/$(HANDOFF_TOP)_$(sdc)_$(corner)_ports.sdc READBACK_MODEL=$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib \
	    READBACK_FLAT_SDC=$(HANDOFF)/$(HANDOFF_TOP)_$(sdc).sdc READBACK_CORNER=$(corner) READBACK_WORK=$(READBACK) \
	    $(if $(HANDOFF_MODELLED_$(call handoff_mode,$(sdc))),READBACK_FLAT_SLACK=$(HANDOFF)/work/ports_$(sdc)_$(corner)/port_slack.txt) \
	    READBACK_MODEL_TOLERANCE=$(READBACK_MODEL_TOLERANCE) \
	    READBACK_CLOCKS="$(HANDOFF_CLOCKS_$(call handoff_mode,$(sdc)))" $(READBACK_STA))$(newline)))
	@mv $(READBACK)/lines.txt $(HANDOFF_READBACK)
	@echo "read-back: $$(grep -c '^PASS' $(HANDOFF_READBACK)) passed, $$(grep -c '^FAIL' $(HANDOFF_READBACK)) failed"
	@test ! -e $(READBACK)/failed || { echo "a hand-off view did not read back, see $(HANDOFF_READBACK)"; exit 1; }

# MANIFEST
# Rewritten on every call, since the commit can change while the views stay the same.
handoff: $(HANDOFF_VIEWS) handoff-readback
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
handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_PORT_SDCS)
handoff-netlist: $(HANDOFF_NETLIST) $(HANDOFF_POWER_NETLIST)
handoff-scan: $(HANDOFF_SCAN)
handoff-spares: $(HANDOFF_SPARES)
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

handoff-check-cases: $(HANDOFF_LEF) $(HANDOFF)/$(HANDOFF_TOP)_SS.lib $(HANDOFF)/$(HANDOFF_TOP)_func_1100.sdc \
    $(HANDOFF)/$(HANDOFF_TOP)_func_1100_SS_ports.sdc $(HANDOFF_GDS) $(HANDOFF_SPEF) $(HANDOFF_NETLIST) \
    $(HANDOFF_POWER_NETLIST) $(HANDOFF_SCAN) $(HANDOFF_PINS) $(HANDOFF_SPARES) $(FLOW)/scan_chains.txt $(FLOW)/final.def
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@cp $(HANDOFF)/work/func_1100_slack.txt $(HANDOFF_CASES)/func_slack.txt
	@{ cat $(HANDOFF)/$(HANDOFF_TOP)_func_1100.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } \
	  > $(HANDOFF_CASES)/unmatched.sdc
	$(call expect_handoff_failure,sdc_unmatched,$(BOTH_CORNERS) HANDOFF_VIEW=sdc_check \
	  HANDOFF_SDC=$(HANDOFF_CASES)/unmatched.sdc HANDOFF_SLACK=$(HANDOFF_CASES)/func_slack.txt \
	  $(HANDOFF_CASE_SESSION),messages while reading)
	@sed 's/-period 909.1000/-period 950.0000/' $(HANDOFF)/$(HANDOFF_TOP)_func_1100.sdc > $(HANDOFF_CASES)/slower.sdc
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

	@# Ports-only constraints and the read-back, each on one spoiled view.
	@mkdir -p $(HANDOFF_CASES)/ports $(HANDOFF_CASES)/readback
	@cp $(HANDOFF)/work/ports_func_1100_SS/derates.sdc $(HANDOFF)/work/ports_func_1100_SS/port_slack.txt $(HANDOFF_CASES)/ports/
	@awk '/^set_input_delay .* -max .*\[get_ports \{eng0_credit\}\]$$/ { $$2 = $$2 + 50 } { print }' \
	  $(HANDOFF)/$(HANDOFF_TOP)_func_1100_SS_ports.sdc > $(HANDOFF_CASES)/later_credit_ports.sdc
	$(call expect_handoff_failure,ports_other_budget,env -u SIGNOFF_ROLE SIGNOFF_CORNER=SS HANDOFF_VIEW=ports_check \
	  HANDOFF_PORTS_SDC=$(HANDOFF_CASES)/later_credit_ports.sdc HANDOFF_WORK=$(HANDOFF_CASES)/ports \
	  $(HANDOFF_CASE_SESSION),does not time the ports)
	$(call expect_handoff_failure,readback_model_apart,env $(READBACK_ENV) READBACK_VIEW=ports_sdc \
	  READBACK_SDC=$(HANDOFF_CASES)/later_credit_ports.sdc READBACK_MODEL=$(HANDOFF)/$(HANDOFF_TOP)_SS.lib \
	  READBACK_FLAT_SDC=$(HANDOFF)/$(HANDOFF_TOP)_func_1100.sdc READBACK_CORNER=SS READBACK_WORK=$(HANDOFF_CASES)/readback \
	  READBACK_FLAT_SLACK=$(HANDOFF_CASES)/ports/port_slack.txt READBACK_MODEL_TOLERANCE=$(READBACK_MODEL_TOLERANCE) \
	  READBACK_CLOCKS="$(HANDOFF_CLOCKS_func)" $(READBACK_STA),apart from the flat timing)
	$(call expect_handoff_failure,readback_gds_outline,$${PYTHON_EXE:-python3} -B flow/readback.py gds --gds $(HANDOFF_GDS) \
	  --lef $(HANDOFF_CASES)/narrow.lef --top $(HANDOFF_TOP) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --allow-empty 'fakeregfile_.*',where the abstract is)
	@head -c 1000000 $(HANDOFF)/$(HANDOFF_TOP)_SS.lib > $(HANDOFF_CASES)/truncated.lib
	$(call expect_handoff_failure,readback_lib_truncated,env $(READBACK_ENV) READBACK_VIEW=liberty \
	  READBACK_LIB=$(HANDOFF_CASES)/truncated.lib READBACK_PINS=$(HANDOFF_PINS) READBACK_IDLE=/dev/null \
	  READBACK_CLOCKS="$(HANDOFF_CLOCKS_func)" READBACK_STATIC="$(HANDOFF_HELD_func)" $(READBACK_STA),readback failed: reading)
	$(call expect_handoff_failure,readback_sdc_unmatched,env $(READBACK_ENV) READBACK_VIEW=sdc \
	  READBACK_SDC=$(HANDOFF_CASES)/unmatched.sdc READBACK_NETLIST=$(HANDOFF_NETLIST) READBACK_CORNERS="SS FF" \
	  READBACK_CLOCKS="$(HANDOFF_CLOCKS_func)" $(READBACK_STA),gave [0-9]+ messages)
	@awk '$$1 == 3 && $$2 == 10 && NF == 5 { a = NR } $$1 == 3 && $$2 == 11 && NF == 5 { b = NR } { line[NR] = $$0 } \
	  END { split(line[a], x); split(line[b], y); line[a] = x[1] " " x[2] " " y[3] " " y[4] " " y[5]; \
	        line[b] = y[1] " " y[2] " " x[3] " " x[4] " " x[5]; for (i = 1; i <= NR; i++) print line[i] }' \
	  $(HANDOFF_SCAN) > $(HANDOFF_CASES)/swapped_scan.txt
	$(call expect_handoff_failure,readback_scan_order,python3 -B flow/readback.py scan --scan $(HANDOFF_CASES)/swapped_scan.txt \
	  --netlist $(HANDOFF_NETLIST) $(addprefix --lef ,$(HANDOFF_CELL_LEFS)),takes SI from)
	@awk '/^\*D_NET \*2 / { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' $(HANDOFF_SPEF) > $(HANDOFF_CASES)/missing_net.spef
	$(call expect_handoff_failure,readback_spef_net,env $(READBACK_ENV) READBACK_VIEW=spef READBACK_NETLIST=$(HANDOFF_NETLIST) \
	  READBACK_SPEF=$(HANDOFF_CASES)/missing_net.spef $(READBACK_STA),drivers with loads have no parasitics)
	@sed '0,/ INVx1_ASAP7_75t_R /s// INVx2_ASAP7_75t_R /' $(HANDOFF_SPARES) > $(HANDOFF_CASES)/spares_other_master.txt
	$(call expect_handoff_failure,readback_spare_master,python3 -B flow/readback.py spares \
	  --spares $(HANDOFF_CASES)/spares_other_master.txt --netlist $(HANDOFF_NETLIST) $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) \
	  --abstract $(HANDOFF_LEF),listed as INVx2)
	@sed '0,/^    \.VDD(VDD),$$/{/^    \.VDD(VDD),$$/d}' $(HANDOFF_POWER_NETLIST) > $(HANDOFF_CASES)/unpowered.v
	@python3 -B flow/readback.py stubs $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) --output $(HANDOFF_CASES)/cells_with_supplies.v
	$(call expect_handoff_failure,readback_supply,( yosys -q -l $(HANDOFF_CASES)/unpowered_yosys.log \
	  -p 'read_verilog -lib $(HANDOFF_CASES)/cells_with_supplies.v; read_verilog $(HANDOFF_CASES)/unpowered.v; \
	  hierarchy -check -top $(HANDOFF_TOP); stat' > /dev/null && python3 -B flow/readback.py netlist \
	  --log $(HANDOFF_CASES)/unpowered_yosys.log --netlist $(HANDOFF_CASES)/unpowered.v --top $(HANDOFF_TOP) \
	  --port-bits $$(( $$(grep -cE '^ +[0-9]+ ' $(HANDOFF_PINS)) + 2 )) --supplies VDD VSS ),lack VDD)

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-spef handoff-sdc handoff-netlist handoff-scan handoff-spares \
  handoff-pins handoff-readback handoff-check-cases
