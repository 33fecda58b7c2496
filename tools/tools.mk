# TOOL COMMANDS

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR ?= laypnr -no_init -exit
SIM ?= poppy

# Gate-level run of a file list $(1) with top $(2), without delays, two threads.
SIM_GATES = $(SIM) sim -nospecify --seed 1 --threads 2 --top $(2) -f $(1)

# SYNTHESIS

SYNTH_TOP := popayan_pd
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC := constraints/func.sdc
SYNTH_THREADS := 4
SYNTH_VT ?= RVT LVT SLVT
SKID_DEPTH ?=
SYNTH_SEED ?= 0

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
CONSTRAINT_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)

# Synthesis reruns when the content of its inputs changes, not their dates.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -n "$(RTL_FILES)" || { echo "synthesis: design.json lists no RTL files"; exit 1; }
	@{ sha256sum $(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl; \
	   echo "SKID_DEPTH=$(SKID_DEPTH) SYNTH_VT=$(SYNTH_VT) SYNTH_SEED=$(SYNTH_SEED) RCLK_GRADE_MHZ=$(RCLK_GRADE_MHZ)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_FILES="$(RTL_FILES)" \
	SKID_DEPTH=$(SKID_DEPTH) SYNTH_SEED=$(SYNTH_SEED) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# EQUIVALENCE

# The checker refuses paths through links and inputs in its own folder, so each run works in the
# real build folder with its inputs one level below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_RUN = $(realpath build)/eq/$(EQ_NAME)
EQ_BUDGET ?= 600
EQ_THREADS := 4
EQ_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA, \
            $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
          $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib

equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(if $(SKID_DEPTH),-G SKID_DEPTH=$(SKID_DEPTH)) --remove-port scan_out \
	  --findings $(EQ_RUN)/ref.findings -o $(EQ_RUN)/in/ref.v $(RTL_FILES) > $(EQ_RUN)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_RUN)/ref.log; exit 1; }
	python3 tools/eq_job.py --netlist $(EQ_NETLIST) --run $(EQ_RUN) --top $(SYNTH_TOP) \
	  $(addprefix --lib ,$(EQ_LIBS)) --clock rclk --clock cfg_clk \
	  --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
	  --hints $(SYNTH_DIR)/stages --budget $(EQ_BUDGET) --threads $(EQ_THREADS)
	cd $(EQ_RUN) && { /usr/bin/time -f 'wall %e s' $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -n 5 eqcheck.out; exit $$status; }

.PHONY: synth equivalence FORCE
FORCE:
