# The project's own simulations in poppy: scan shift through every chain and the four-state reset check

SIM ?= poppy
SIM_TIMEOUT ?= 900
SIM_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS := $(BUILD)/checks
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
QUEUE_RAM_MODEL := models/fakeram7_64x256.sv

# Netlists of each level as simulated: a routed top takes the routed partition, a synthesized one the synthesized
SCAN_NETLISTS_mrt_subtree = $(BUILD)/mrt_subtree/pnr/8_finish.v
SCAN_NETLISTS_mrt = $(BUILD)/mrt/pnr/8_finish.v $(BUILD)/mrt_subtree/pnr/8_finish.v
SYNTH_NETLISTS_mrt_subtree = $(BUILD)/mrt_subtree/synth/synth.v
SYNTH_NETLISTS_mrt = $(BUILD)/mrt/synth/synth.v $(BUILD)/mrt_subtree/synth/synth.v
RTL_FILES_mrt_subtree = $(shell jq -r '.files[]' $(synth_design_mrt_subtree))
RTL_FILES_mrt = $(shell jq -r '.files[]' $(synth_design_mrt))

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(SIM_CELL_DIR) $@

# Run a bench from a file list and a top, and pass only on its PASS line:
# $(call sim_run,FOLDER,TOP,PASS WORD[,PLUSARGS])
define sim_run
	cd $1 && timeout $(SIM_TIMEOUT) $(SIM) sim -f files.f --top $2 -nospecify $4 > sim.log 2>&1; \
	  status=$$?; grep -E '^(scan|reset): |^FIGURE|ERROR' sim.log | head -n 60; \
	  if [ $$status -eq 124 ]; then echo "$1: time-out after $(SIM_TIMEOUT) s"; exit 1; fi; \
	  [ $$status -eq 0 ] && grep -qx '$3' sim.log || { echo "$1: FAIL (exit $$status)"; tail -n 5 sim.log; exit 1; }
	@echo "$1: PASS"
endef

# Scan shift: trace the chains in the routed netlist, then flush a pattern through each
.PHONY: check-scan-mrt_subtree check-scan-mrt
check-scan-mrt_subtree check-scan-mrt: check-scan-%: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_$*
	python3 scripts/scan_chains.py --top $* --report $(BUILD)/$*/pnr/reports/scan_chains.rpt \
	  --testbench $(CHECKS)/scan_$*/scan_tb.sv $(SCAN_NETLISTS_$*)
	realpath $(CELL_MODELS) $(QUEUE_RAM_MODEL) $(SCAN_NETLISTS_$*) $(CHECKS)/scan_$*/scan_tb.sv > $(CHECKS)/scan_$*/files.f
	$(call sim_run,$(CHECKS)/scan_$*,scan_tb,SCAN PASS)

# Four-state reset: the level's RTL and its synthesized netlist, from an unknown start
.PHONY: check-reset-mrt_subtree check-reset-mrt
check-reset-mrt_subtree check-reset-mrt: check-reset-%: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset_$*_rtl $(CHECKS)/reset_$*_synth
	realpath $(CELL_MODELS) $(QUEUE_RAM_MODEL) $(RTL_FILES_$*) scripts/reset_check_$*.sv > $(CHECKS)/reset_$*_rtl/files.f
	$(call sim_run,$(CHECKS)/reset_$*_rtl,reset_check_$*,RESET PASS,$(RESET_CHECK_ARGS))
	realpath $(CELL_MODELS) $(QUEUE_RAM_MODEL) $(SYNTH_NETLISTS_$*) scripts/reset_check_$*.sv > $(CHECKS)/reset_$*_synth/files.f
	$(call sim_run,$(CHECKS)/reset_$*_synth,reset_check_$*,RESET PASS,$(RESET_CHECK_ARGS))

# Run the testbench from a file list and plusargs, keeping its exit status beside the log:
# $(call sim_bench,FOLDER,TOP,PLUSARGS)
SIM_THREADS ?= 4

define sim_bench
(cd $1 && timeout $(SIM_TIMEOUT) $(SIM) sim -f files.f --top $2 --threads $(SIM_THREADS) $3 > sim.log 2>&1; echo $$? > sim.status)
endef
