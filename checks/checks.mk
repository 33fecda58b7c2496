FLOW ?= build/flow

# FLOORPLAN CHECK ON BAD INPUTS
# Every case must fail, and on the check that it was written for.
CHECK_CASES := build/scan/cases

define expect_floorplan_failure
	@if python3 checks/floorplan_check.py $(2) > $(CHECK_CASES)/$(1).out 2>&1; then \
	  cat $(CHECK_CASES)/$(1).out; echo "floorplan check passed the bad input $(1)"; exit 1; fi
	@grep -q '^FAIL $(3) ' $(CHECK_CASES)/$(1).out \
	  || { cat $(CHECK_CASES)/$(1).out; echo "floorplan check failed $(1), but not on $(3)"; exit 1; }
	@echo "floorplan check fails on $(1): $$(grep '^FAIL' $(CHECK_CASES)/$(1).out | cut -c6-19 | xargs)"
endef

# The same, where the check's other misses would hide the one the case was written for.
define expect_floorplan_miss
	$(call expect_floorplan_failure,$(1),$(2),$(3))
	@grep -q -E '$(4)' $(CHECK_CASES)/$(1).out \
	  || { cat $(CHECK_CASES)/$(1).out; echo "floorplan check failed $(1), but without $(4)"; exit 1; }
	@echo "  $$(grep -m 1 -E '$(4)' $(CHECK_CASES)/$(1).out | xargs)"
endef

floorplan-check-cases:
	@mkdir -p $(CHECK_CASES)
	$(call expect_floorplan_failure,bad_pins,--only pins --def tests/cases/floorplan_bad_pins.def,pins)
	$(call expect_floorplan_failure,bad_macros,--only macros --def tests/cases/floorplan_bad_macros.def,orientation)
	$(call expect_floorplan_failure,bad_channels,--only macros --def tests/cases/floorplan_bad_macros.def,channels)
	$(call expect_floorplan_failure,bad_settings,--only settings --only layers \
	  --def tests/cases/floorplan_bad_pins.def --settings tests/cases/floorplan_bad_settings.tcl,layers)
	$(call expect_floorplan_failure,bad_chains,--only chains \
	  --def tests/cases/floorplan_bad_macros.def --chains tests/cases/floorplan_bad_chains.txt,chains)
	$(call expect_floorplan_miss,unchained_flop,--only chains --def tests/cases/floorplan_unchained.def \
	  --chains tests/cases/floorplan_unchained_chains.txt --spares tests/cases/floorplan_unchained_spares.txt,chains, \
	  flops on no scan chain \(1\): u_lost_flop \(DFFHQNx1_ASAP7_75t_R\)$$)
	$(call expect_floorplan_miss,chained_spare,--only chains --def tests/cases/floorplan_unchained.def \
	  --chains tests/cases/floorplan_unchained_chains.txt --spares tests/cases/floorplan_chained_spares.txt,chains, \
	  spare cells on a scan chain \(1\): spare_1_dff \(chain 0\)$$)
	$(call expect_floorplan_failure,missing_spares,--only chains --def tests/cases/floorplan_unchained.def \
	  --chains tests/cases/floorplan_unchained_chains.txt --spares tests/cases/no_such_file.txt,unreadable)
	@grep -E '^(die|strap) ' flow/reference/feed_points_1_0.txt > $(CHECK_CASES)/feed_straps_1_0.txt
	$(call expect_floorplan_miss,moved_pin,--only frozen-pins --def tests/cases/floorplan_moved_pin.def \
	  --settings flow/settings.tcl --straps $(CHECK_CASES)/feed_straps_1_0.txt \
	  --pin-order flow/reference/pin_order_1_0.txt --reference flow/reference,frozen-pins, \
	  pins: now has pin cfg_clk .* FIXED 100620 127780 N$$)
	$(call expect_floorplan_failure,unparsed,--only outline --def tests/cases/floorplan_unparsed.def,unreadable)
	$(call expect_floorplan_failure,missing_file,--def tests/cases/no_such_file.def,unreadable)

# SCAN SHIFT SIMULATION
# On the routed netlist, hold buffers and repair included.
# SIM_GATES from tools/tools.mk runs a gate-level file list with a given top, without delays.
SCAN_SHIFT := build/scan/shift
SCAN_SHIFT_MODELS := $(addprefix --macro-model ,$(wildcard sim/fakeregfile_*.sv))

define scan_shift_run
	@test -n '$(value SIM_GATES)' || { echo "tools/tools.mk defines no SIM_GATES"; exit 1; }
	@mkdir -p $(1)
	python3 checks/scan_shift/scan_shift.py prepare --netlist $(FLOW)/final.v --chains $(2) \
	  --out $(1) $(SCAN_SHIFT_MODELS)
	$(call SIM_GATES,$(1)/files.f,scan_shift_tb) > $(1)/sim.log 2>&1; status=$$?; \
	  python3 checks/scan_shift/scan_shift.py check --chains $(2) --log $(1)/sim.log && test $$status -eq 0
endef

scan-shift: $(FLOW)/final.odb
	$(call scan_shift_run,$(SCAN_SHIFT),$(FLOW)/scan_chains.txt)

# The same run with chain 0 given the wrong inversion must fail on chain 0.
scan-shift-bad: $(FLOW)/final.odb
	@mkdir -p $(SCAN_SHIFT)_bad
	sed -E '/^chain 0 /{s/inversion 0/inversion 1/;t;s/inversion 1/inversion 0/}' \
	  $(FLOW)/scan_chains.txt > $(SCAN_SHIFT)_bad/scan_chains.txt
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-run-bad > $(SCAN_SHIFT)_bad/make.log 2>&1; then \
	  cat $(SCAN_SHIFT)_bad/make.log; echo "scan shift passed a wrong chain definition"; exit 1; fi
	@grep -q 'chains not passed: \[0\]' $(SCAN_SHIFT)_bad/make.log \
	  || { cat $(SCAN_SHIFT)_bad/make.log; echo "scan shift failed, but not on chain 0"; exit 1; }
	@echo "scan shift fails on the wrong inversion of chain 0"

scan-shift-run-bad:
	$(call scan_shift_run,$(SCAN_SHIFT)_bad,$(SCAN_SHIFT)_bad/scan_chains.txt)

# With shift_clk0 parked high while test_mode and scan_en rise, group 0's mux switches from the
# low rclk to the high shift clock and gives the group an edge of its own. The run must report it.
# This is why every clock must be stopped low when the mode changes.
SCAN_PARKED := build/scan/parked_high

scan-shift-parked-high: $(FLOW)/final.odb
	@test -n '$(value SIM_GATES)' || { echo "tools/tools.mk defines no SIM_GATES"; exit 1; }
	@mkdir -p $(SCAN_PARKED)
	python3 checks/scan_shift/scan_shift.py prepare --netlist $(FLOW)/final.v --chains $(FLOW)/scan_chains.txt \
	  --out $(SCAN_PARKED) $(SCAN_SHIFT_MODELS) --park-high 0
	@if $(call SIM_GATES,$(SCAN_PARKED)/files.f,scan_shift_tb) > $(SCAN_PARKED)/sim.log 2>&1; then \
	  echo "scan shift saw no extra edge with shift_clk0 parked high"; exit 1; fi
	@grep -q 'group 0 flops changed at .* off their own edge' $(SCAN_PARKED)/sim.log \
	  || { tail -n 20 $(SCAN_PARKED)/sim.log; echo "scan shift failed, but not on group 0's extra edge"; exit 1; }
	@echo "scan shift with shift_clk0 parked high: $$(grep -m1 -o 'group 0 flops changed at [0-9]*' $(SCAN_PARKED)/sim.log) ps"

.PHONY: floorplan-check-cases scan-shift scan-shift-bad scan-shift-run-bad scan-shift-parked-high

# CLOCK TREE CHECK
# rclk insertion and skew over every register and macro clock pin, on the tree's database or, with
# CLOCK_DEF=build/flow/final.def, on the routed one.
CLOCK_DEF ?= $(FLOW)/cts.def
CLOCK_GRADE_MHZ ?= $(RCLK_GRADE_MHZ)
CLOCK_RUNS := $(FLOW)/clock_check
CLOCK_MAX_INSERTION := 350
CLOCK_MAX_SKEW := 80

define clock_check
	env RCLK_GRADE_MHZ=$(CLOCK_GRADE_MHZ) CLOCK_DEF=$(1) CLOCK_MAX_INSERTION=$(2) CLOCK_MAX_SKEW=$(3) CLOCK_SPEF=$(CLOCK_RUNS)/$(4).spef \
	  $(OPENROAD) -no_splash -exit checks/clock_tree.tcl > $(CLOCK_RUNS)/$(4).log 2>&1; status=$$?; \
	  grep -E '^(clock |  |PASS|FAIL)' $(CLOCK_RUNS)/$(4).log; exit $$status
endef

clock-tree-check: $(CLOCK_DEF)
	@mkdir -p $(CLOCK_RUNS)
	@$(call clock_check,$(CLOCK_DEF),$(CLOCK_MAX_INSERTION),$(CLOCK_MAX_SKEW),$(basename $(notdir $(CLOCK_DEF)))_$(CLOCK_GRADE_MHZ))

# Each case must fail, and on the item it was made for.
define expect_clock_failure
	@if ( $(call clock_check,$(2),$(3),$(4),$(1)) ) > $(CLOCK_RUNS)/$(1).out; then \
	  cat $(CLOCK_RUNS)/$(1).out; echo "clock tree check passed the bad input $(1)"; exit 1; fi
	@grep -q '^FAIL $(5) ' $(CLOCK_RUNS)/$(1).out \
	  || { cat $(CLOCK_RUNS)/$(1).out; echo "clock tree check failed $(1), but not on $(5)"; exit 1; }
	@echo "clock tree check fails on $(1): $$(grep '^FAIL' $(CLOCK_RUNS)/$(1).out | cut -c6-16 | xargs)"
endef

clock-tree-check-cases: $(FLOW)/cts.def
	@mkdir -p $(CLOCK_RUNS)
	$(call expect_clock_failure,tight_limits,$(FLOW)/cts.def,200,20,skew)
	env CLOCK_DEF=$(FLOW)/cts.def CLOCK_BAD_DEF=$(CLOCK_RUNS)/detached.def \
	  $(OPENROAD) -no_splash -exit checks/clock_tree_detach.tcl > $(CLOCK_RUNS)/detach.log 2>&1 \
	  || { tail -n 20 $(CLOCK_RUNS)/detach.log; exit 1; }
	$(call expect_clock_failure,detached_macro,$(CLOCK_RUNS)/detached.def,$(CLOCK_MAX_INSERTION),$(CLOCK_MAX_SKEW),skew)

.PHONY: clock-tree-check clock-tree-check-cases

# RESET X CHECK
# Four-state runs from an unknown start through both resets, on the RTL and on a netlist.
XCHECK := build/xcheck
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_MODELS := $(addprefix --macro-model ,$(wildcard sim/fakeregfile_*.sv))

define reset_xcheck_run
	@test -n '$(value SIM_GATES)' || { echo "tools/tools.mk defines no SIM_GATES"; exit 1; }
	@rm -rf $(1)
	python3 checks/reset_xcheck/file_list.py --out $(1) $(2) $(XCHECK_MODELS)
	$(call SIM_GATES,$(1)/files.f,reset_xcheck_tb) > $(1)/sim.log 2>&1; status=$$?; \
	  grep -E 'reset xcheck: ' $(1)/sim.log | head -n 12; \
	  test $$status -eq 0 && grep -q '^reset xcheck: PASS' $(1)/sim.log \
	  || { echo "reset xcheck: $(1) failed, see $(1)/sim.log"; exit 1; }
endef

reset-xcheck: $(XCHECK_NETLIST)
	@test -n "$(RTL_FILES)" || { echo "reset xcheck: design.json lists no RTL files"; exit 1; }
	$(call reset_xcheck_run,$(XCHECK)/rtl,--rtl $(RTL_FILES))
	$(call reset_xcheck_run,$(XCHECK)/netlist,--netlist $(XCHECK_NETLIST))

# A copy of the RTL with reg_ack left out of its reset must fail on reg_ack.
XCHECK_BAD := $(XCHECK)/bad

reset-xcheck-bad:
	@test -n "$(RTL_FILES)" || { echo "reset xcheck: design.json lists no RTL files"; exit 1; }
	@rm -rf $(XCHECK_BAD)/rtl
	@mkdir -p $(XCHECK_BAD)/rtl
	cp $(RTL_FILES) $(XCHECK_BAD)/rtl/
	patch --quiet --no-backup-if-mismatch -d $(XCHECK_BAD)/rtl -p1 < checks/reset_xcheck/reg_ack_no_reset.patch
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-xcheck-run-bad > $(XCHECK_BAD)/make.log 2>&1; then \
	  cat $(XCHECK_BAD)/make.log; echo "reset xcheck passed reg_ack without its reset"; exit 1; fi
	@grep -q 'unknown at .*reg_ack=x' $(XCHECK_BAD)/make.log \
	  || { cat $(XCHECK_BAD)/make.log; echo "reset xcheck failed, but not on reg_ack"; exit 1; }
	@grep -E 'reset xcheck: (FAIL|unknown|in reset)' $(XCHECK_BAD)/make.log | head -n 4
	@echo "reset xcheck fails on reg_ack without its reset"

reset-xcheck-run-bad:
	$(call reset_xcheck_run,$(XCHECK_BAD)/run,--rtl $(addprefix $(XCHECK_BAD)/rtl/,$(notdir $(RTL_FILES))))

.PHONY: reset-xcheck reset-xcheck-bad reset-xcheck-run-bad
