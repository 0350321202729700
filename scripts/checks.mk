# The project's own layout checks, read by the router's Tcl on the routed DEF (after tools/pnr.mk)

CHECK_TIMEOUT ?= 900
LAYOUT_DEF_mrt_subtree ?= $(BUILD)/mrt_subtree/pnr/8_finish.def
LAYOUT_DEF_mrt ?= $(BUILD)/mrt/pnr/8_finish.def
CHECK_BLOCK_LEFS_mrt_subtree =
CHECK_BLOCK_LEFS_mrt = $(BLOCK_LEFS_mrt)

# B0's routed DEF of each level, from the ECO, and the name its hold repair gives new cells
B0_DEF_mrt_subtree ?= $(BUILD)/mrt_subtree/eco/9_eco.def
B0_DEF_mrt ?= $(BUILD)/mrt/eco/9_eco.def
HOLD_CELL_PATTERN ?= ^hold[0-9]+$$

# Run a layout check: $(call layout_check,SCRIPT,DEF,BLOCK LEFS,MORE ENVIRONMENT)
define layout_check
	@test -n "$2" || { echo "FAIL no layout given to $1"; exit 1; }
	DEF=$2 BLOCK_LEFS="$3" PLATFORM_DIR=$(PLATFORM_DIR) $4 \
	  timeout $(CHECK_TIMEOUT) $(ROUTER) -exit scripts/$1 2>&1 | grep -E '^(FIGURE|PASS|FAIL|Error|channel|spine|core) '; \
	  exit $${PIPESTATUS[0]}
endef

.PHONY: check-slvt-mrt_subtree check-slvt-mrt check-utilization check-channels
check-slvt-mrt_subtree check-slvt-mrt: check-slvt-%:
	$(call layout_check,slvt_share.tcl,$(LAYOUT_DEF_$*),$(CHECK_BLOCK_LEFS_$*))

check-utilization:
	$(call layout_check,utilization.tcl,$(LAYOUT_DEF_mrt_subtree))

.PHONY: check-utilization-b0
check-utilization-b0:
	$(call layout_check,utilization.tcl,$(B0_DEF_mrt_subtree))

check-channels:
	$(call layout_check,channels.tcl,$(LAYOUT_DEF_mrt),$(CHECK_BLOCK_LEFS_mrt))

# Room for B0's hold cells beside each queue RAM's pin face, a report only
.PHONY: report-pin-face-room-mrt_subtree report-pin-face-room-mrt
report-pin-face-room-mrt_subtree report-pin-face-room-mrt: report-pin-face-room-%:
	$(call layout_check,pin_face_room.tcl,$(LAYOUT_DEF_$*),$(CHECK_BLOCK_LEFS_$*))

# Hold buffers: A0 is measured as the baseline, B0 is held to the specification's 10% of cell area
.PHONY: check-hold-mrt_subtree check-hold-mrt check-hold-b0-mrt_subtree check-hold-b0-mrt
check-hold-mrt_subtree check-hold-mrt: check-hold-%:
	$(call layout_check,hold_buffers.tcl,$(LAYOUT_DEF_$*),$(CHECK_BLOCK_LEFS_$*),HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)')

check-hold-b0-mrt_subtree check-hold-b0-mrt: check-hold-b0-%:
	$(call layout_check,hold_buffers.tcl,$(B0_DEF_$*),$(CHECK_BLOCK_LEFS_$*),HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)' HOLD_AREA_LIMIT_PCT=10)

# A speed grade meets B0's hold uncertainty in its own flow, so its layouts are held to the 10% at once
.PHONY: check-hold-grade-mrt_subtree check-hold-grade-mrt
check-hold-grade-mrt_subtree check-hold-grade-mrt: check-hold-grade-%:
	$(call layout_check,hold_buffers.tcl,$(LAYOUT_DEF_$*),$(CHECK_BLOCK_LEFS_$*),HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)' HOLD_AREA_LIMIT_PCT=10)

# B0's ECO limits against the A0 layout: cells touched, moves, registers, macros, pins, grid and clock tree
.PHONY: check-eco-mrt_subtree check-eco-mrt check-slvt-b0-mrt_subtree check-slvt-b0-mrt
check-eco-mrt_subtree check-eco-mrt: check-eco-%:
	@test -n "$(B0_DEF_$*)" || { echo "FAIL no B0 layout given"; exit 1; }
	timeout $(CHECK_TIMEOUT) python3 scripts/eco_limits.py $(LAYOUT_DEF_$*) $(B0_DEF_$*)

# The ECO limits check on its own cases: the good one passes, each bad one fails on the limit it names
ECO_CASES_BAD := eco_moved_macro_bad:macros eco_moved_strap_bad:power eco_beyond_limits_bad:cells

.PHONY: check-eco-cases
check-eco-cases:
	@python3 scripts/eco_limits.py tests/cases/eco_start.def tests/cases/eco_within_limits_good.def > /dev/null \
	  && echo "PASS eco_within_limits_good passes" || { echo "FAIL eco_within_limits_good fails"; exit 1; }
	@for case in $(ECO_CASES_BAD); do \
	  name=$${case%%:*}; limit=$${case#*:}; \
	  if python3 scripts/eco_limits.py tests/cases/eco_start.def tests/cases/$$name.def > $(BUILD)/eco_case.log 2>&1; then \
	    echo "FAIL $$name passes"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$limit" $(BUILD)/eco_case.log || { echo "FAIL $$name does not fail on $$limit"; exit 1; }; \
	  echo "PASS $$name fails: $$(grep -m 1 "^FAIL $$limit" $(BUILD)/eco_case.log)"; \
	done

check-slvt-b0-mrt_subtree check-slvt-b0-mrt: check-slvt-b0-%:
	$(call layout_check,slvt_share.tcl,$(B0_DEF_$*),$(CHECK_BLOCK_LEFS_$*))

# Flat timing of the top with the four partitions' netlists and parasitics, each mode at SS and FF.
# FLAT_REVISION names the constraints' revision: empty for A0, b0 for the B0 guard band.
FLAT_NETLISTS ?= $(BUILD)/mrt/pnr/8_finish.v $(BUILD)/mrt_subtree/pnr/8_finish.v
FLAT_SPEF ?= $(BUILD)/mrt/pnr/8_finish.spef
FLAT_BLOCK_SPEF ?= $(BUILD)/mrt_subtree/pnr/8_finish.spef
FLAT_BLOCK_INSTANCES ?= u_subtree0 u_subtree1 u_subtree2 u_subtree3
FLAT_REVISION ?=
FLAT_SDC_PREFIX ?= constraints/mrt$(SDC_GRADE)$(if $(FLAT_REVISION),.$(FLAT_REVISION))

define flat_timing
	@mkdir -p $(BUILD)/checks/flat$(if $(FLAT_REVISION),_$(FLAT_REVISION))
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  TOP=mrt NETLISTS="$(FLAT_NETLISTS)" SPEF=$(FLAT_SPEF) BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
	    BLOCK_INSTANCES="$(FLAT_BLOCK_INSTANCES)" MODE=$$mode SDC=$(FLAT_SDC_PREFIX).$$mode.sdc CORNER=$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) timeout $(CHECK_TIMEOUT) $(ROUTER) -exit scripts/flat_timing.tcl \
	    > $(BUILD)/checks/flat$(if $(FLAT_REVISION),_$(FLAT_REVISION))/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|PASS|FAIL|Error)' $(BUILD)/checks/flat$(if $(FLAT_REVISION),_$(FLAT_REVISION))/$$mode.$$corner.log \
	    || { echo "FAIL $$mode $$corner: no result"; status=1; }; \
	done; done; exit $$status
endef

.PHONY: check-flat-timing check-flat-timing-b0
check-flat-timing: $(FLAT_SPEF) $(FLAT_BLOCK_SPEF)
	$(flat_timing)

check-flat-timing-b0: FLAT_REVISION = b0
check-flat-timing-b0: FLAT_NETLISTS = $(BUILD)/mrt/eco/9_eco.v $(BUILD)/mrt_subtree/eco/9_eco.v
check-flat-timing-b0: FLAT_SPEF = $(BUILD)/mrt/eco/9_eco.spef
check-flat-timing-b0: FLAT_BLOCK_SPEF = $(BUILD)/mrt_subtree/eco/9_eco.spef
check-flat-timing-b0: $(BUILD)/mrt/eco/9_eco.odb $(BUILD)/mrt_subtree/eco/9_eco.odb
	$(flat_timing)

# Port buffers at the top, counting the partitions' own buffer at each of their pins
.PHONY: check-port-buffers
check-port-buffers:
	cd scripts && python3 port_buffers.py --top mrt ../$(BUILD)/mrt/pnr/8_finish.v ../$(PARTITION_BUILD)/mrt_subtree/pnr/8_finish.v

.PHONY: check-port-buffers-b0
check-port-buffers-b0:
	cd scripts && python3 port_buffers.py --top mrt ../$(BUILD)/mrt/eco/9_eco.v ../$(BUILD)/mrt_subtree/eco/9_eco.v

.PHONY: checks
checks: check-scan-mrt_subtree check-scan-mrt check-reset-mrt_subtree check-reset-mrt check-slvt-mrt_subtree check-slvt-mrt \
	check-utilization check-channels check-hold-mrt_subtree check-hold-mrt check-flat-timing check-port-buffers \
	check-assertions check-faults check-mutant-proofs

# Node and queue assertions, bound into the RTL beside the bench. Sign-off's own bench may not reach
# inside the design, so these runs are the project's: every run of both levels' benches on the RTL.
ASSERTION_FOLDER := $(CHECKS)/assertions
BENCH_TOP := $(shell jq -r '.bench.top' design.json)
BENCH_SOURCES := $(shell jq -r '.files[], .bench.files[]' design.json)
ASSERTION_SOURCES := $(BENCH_SOURCES) tb/mrt_node_checker.sv tb/mrt_queue_checker.sv tb/mrt_assertions.sv
PERIOD_ARGUMENT := +period_ns=$(shell jq -r '.clocks[0].period_ns' design.json)

# Run the bench with the assertions on a file list: $(call assertion_run,FOLDER,PLUSARGS)
define assertion_run
mkdir -p $1 && cp $(ASSERTION_FOLDER)/files.f $1/ && $(call sim_bench,$1,$(BENCH_TOP),$2 $(PERIOD_ARGUMENT))
endef

.PHONY: check-assertions
check-assertions: $(CELL_MODELS)
	@rm -rf $(ASSERTION_FOLDER)/runs && mkdir -p $(ASSERTION_FOLDER)/runs
	realpath $(CELL_MODELS) $(QUEUE_RAM_MODEL) $(ASSERTION_SOURCES) > $(ASSERTION_FOLDER)/files.f
	@status=0; \
	jq -r '.bench.plusargs[]' design.json designs/mrt_subtree.json | sort -u > $(ASSERTION_FOLDER)/runs/plusargs.txt; \
	while read -r plusargs; do \
	  folder=$(ASSERTION_FOLDER)/runs/$$(echo $$plusargs | tr -d '+' | tr ' =' ',='); \
	  $(call assertion_run,$$folder,$$plusargs); \
	  if [ "$$(cat $$folder/sim.status)" = 0 ] && tail -n 1 $$folder/sim.log | grep -qx 'BENCH PASS'; then \
	    echo "PASS $$plusargs"; \
	  else \
	    echo "FAIL $$plusargs: exit $$(cat $$folder/sim.status)"; grep -E '_checker\.sv' $$folder/sim.log | head -n 5; status=1; \
	  fi; \
	done < $(ASSERTION_FOLDER)/runs/plusargs.txt; exit $$status

# Each deliberate fault in tests/cases, patched into a copy of the RTL, must make the run fail with the
# assertion that its patch names
FAULT_PATCHES := $(wildcard tests/cases/fault_*.patch)
FAULT_RUN := +test=short_reset +seed=8

.PHONY: check-faults
check-faults: $(FAULT_PATCHES:tests/cases/fault_%.patch=check-fault-%)

check-fault-%: tests/cases/fault_%.patch $(CELL_MODELS)
	@rm -rf $(ASSERTION_FOLDER)/faults/$* && mkdir -p $(ASSERTION_FOLDER)/faults/$*
	cp -r rtl $(ASSERTION_FOLDER)/faults/$*/
	patch -s -p1 -d $(ASSERTION_FOLDER)/faults/$* < $<
	echo $(ASSERTION_SOURCES) | tr ' ' '\n' | sed 's|^rtl/|$(ASSERTION_FOLDER)/faults/$*/rtl/|' \
	  | xargs realpath $(CELL_MODELS) $(QUEUE_RAM_MODEL) > $(ASSERTION_FOLDER)/faults/$*/files.f
	$(call sim_bench,$(ASSERTION_FOLDER)/faults/$*,$(BENCH_TOP),$(FAULT_RUN) $(PERIOD_ARGUMENT))
	@folder=$(ASSERTION_FOLDER)/faults/$*; status=$$(cat $$folder/sim.status); \
	  expected="$$(sed -n 's/^Expected assertion: //p' $<)"; \
	  test -n "$$expected" || { echo "FAIL $*: the patch names no assertion"; exit 1; }; \
	  if [ "$$status" != 0 ] && [ "$$status" != 124 ] && grep -qF "$$expected" $$folder/sim.log; then \
	    echo "PASS $*: $$expected"; \
	  else \
	    echo "FAIL $*: exit $$status without '$$expected'"; tail -n 5 $$folder/sim.log; exit 1; \
	  fi; \
	  grep -oE '_checker\.sv:[0-9]+: .*' $$folder/sim.log | cut -d' ' -f2- | sort | uniq -c

# Formal runs on two mutants that the bench cannot catch, each against its module on the partition's
# write phase. Each passes only when its proof holds and its bad input fails.
MUTANT_PROOFS := mutant_node mutant_queue

.PHONY: check-mutant-proofs
check-mutant-proofs:
	@mkdir -p $(BUILD)/formal
	@status=0; for proof in $(MUTANT_PROOFS); do \
	  (cd tests/cases && timeout $(CHECK_TIMEOUT) sby -f --prefix ../../$(BUILD)/formal/$$proof $$proof.sby) \
	    > $(BUILD)/formal/$$proof.log 2>&1 || status=1; \
	  grep -E 'DONE|failed assertion' $(BUILD)/formal/$$proof.log | sed 's/^SBY *[0-9:]* //'; \
	done; exit $$status

# B0's hold uncertainty and data transition in its constraints, which sign-off's locked bars cannot hold
.PHONY: check-b0-bars
check-b0-bars:
	@status=0; for sdc in constraints/mrt_subtree.b0.func.sdc constraints/mrt_subtree.b0.shift.sdc \
	    constraints/mrt.b0.func.sdc constraints/mrt.b0.shift.sdc; do \
	  SDC=$$sdc timeout $(CHECK_TIMEOUT) tclsh scripts/b0_bars.tcl || status=1; \
	done; exit $$status

# A speed grade's bars in its constraints: B0's hold uncertainty and data transition, the grade's
# period on the core clock of func and the same bound on every set_max_delay of either mode. The
# bad case must fail on the period.
GRADE_PERIOD_1250 := 800
GRADE_SDCS = $(foreach level,mrt_subtree mrt,$(foreach mode,func shift,constraints/$(level).$(GRADE).$(mode).sdc))

.PHONY: check-grade-bars
check-grade-bars:
	@test -n "$(GRADE)" || { echo "FAIL no grade given (make GRADE=1250 check-grade-bars)"; exit 1; }
	@mkdir -p $(BUILD)
	@status=0; for sdc in $(GRADE_SDCS); do \
	  case $$sdc in *.func.sdc) period=$(GRADE_PERIOD_$(GRADE));; *) period=;; esac; \
	  SDC=$$sdc CORE_CLOCK=clk CORE_PERIOD=$$period MAX_DELAY=$(GRADE_PERIOD_$(GRADE)) \
	    timeout $(CHECK_TIMEOUT) tclsh scripts/b0_bars.tcl || status=1; \
	done; \
	if SDC=tests/cases/grade_bars_bad.sdc CORE_CLOCK=clk CORE_PERIOD=$(GRADE_PERIOD_$(GRADE)) MAX_DELAY=$(GRADE_PERIOD_$(GRADE)) \
	    tclsh scripts/b0_bars.tcl > $(BUILD)/grade_bars_bad.log 2>&1; then \
	  echo "FAIL grade_bars_bad passes"; status=1; \
	elif grep -q "^FAIL.*period" $(BUILD)/grade_bars_bad.log; then \
	  echo "PASS grade_bars_bad fails: $$(grep -m 1 '^FAIL.*period' $(BUILD)/grade_bars_bad.log)"; \
	else \
	  echo "FAIL grade_bars_bad does not fail on the period"; cat $(BUILD)/grade_bars_bad.log; status=1; \
	fi; exit $$status

# A speed grade's own checks on both levels: the bars, scan shift, four-state reset, SLVT share,
# utilization, channels, hold buffers against 10% of cell area, flat timing and port buffers
.PHONY: checks-grade
checks-grade: check-grade-bars check-scan-mrt_subtree check-scan-mrt check-reset-mrt_subtree check-reset-mrt \
	check-slvt-mrt_subtree check-slvt-mrt check-utilization check-channels check-hold-grade-mrt_subtree \
	check-hold-grade-mrt check-flat-timing check-port-buffers

# The B0 ECO's own checks on both levels
.PHONY: checks-b0
checks-b0: check-b0-bars check-eco-cases check-utilization-b0 check-eco-mrt_subtree check-eco-mrt check-hold-b0-mrt_subtree check-hold-b0-mrt check-slvt-b0-mrt_subtree \
	check-slvt-b0-mrt check-flat-timing-b0 check-port-buffers-b0 eq-b0-mrt_subtree eq-b0-mrt check-scan-b0-mrt_subtree \
	check-scan-b0-mrt

# The kit's KLayout deck from M1 up on a whole GDS. Its front-end sections (well to V0) run for
# hours on a partition, so the deck is cut at run time just before its well rules and resumes at
# its M1 rules. The markers are counted by rule and judged by reading, against sign-off's list.
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_THREADS ?= 4

.PHONY: drc-metal-mrt_subtree drc-metal-mrt
drc-metal-mrt_subtree drc-metal-mrt: drc-metal-%: $(BUILD)/%/final.gds
	@mkdir -p $(BUILD)/drc_metal_$*
	tr -d '\r' < $(DRC_DECK) | awk '/^###[ \t]+WELL/ {skip = 1} /^###[ \t]+M1[ \t]*$$/ {skip = 0} !skip' \
	  | sed 's/^threads([0-9]*)/threads($(DRC_THREADS))/' > $(BUILD)/drc_metal_$*/metal.lydrc
	grep -q '^###[ \t]*M1' $(BUILD)/drc_metal_$*/metal.lydrc && ! grep -q '^###[ \t]*WELL' $(BUILD)/drc_metal_$*/metal.lydrc
	$(KLAYOUT) -b -r $(BUILD)/drc_metal_$*/metal.lydrc -rd in_gds=$(abspath $(BUILD)/$*/final.gds) \
	  -rd report_file=$(abspath $(BUILD)/drc_metal_$*/markers.lyrdb) > $(BUILD)/drc_metal_$*/drc.log 2>&1
	$(PYTHON_EXE) scripts/drc_counts.py $(BUILD)/drc_metal_$*/markers.lyrdb | tee $(BUILD)/drc_metal_$*/counts.txt

# Stepping C0: B0's bars in every C0 constraint file that defines clocks, with its bad case failing
# on the clock transition
C0_SDCS := $(foreach level,mrt_subtree mrt,$(foreach mode,func shift view,constraints/$(level).c0.$(mode).sdc))

.PHONY: check-c0-bars
check-c0-bars:
	@mkdir -p $(BUILD)
	@status=0; for sdc in $(C0_SDCS); do \
	  SDC=$$sdc timeout $(CHECK_TIMEOUT) tclsh scripts/b0_bars.tcl || status=1; \
	done; \
	if SDC=tests/cases/c0_bars_bad.sdc tclsh scripts/b0_bars.tcl > $(BUILD)/c0_bars_bad.log 2>&1; then \
	  echo "FAIL c0_bars_bad passes"; status=1; \
	elif grep -q "^FAIL.*clock transition" $(BUILD)/c0_bars_bad.log; then \
	  echo "PASS c0_bars_bad fails: $$(grep -m 1 '^FAIL.*clock transition' $(BUILD)/c0_bars_bad.log)"; \
	else \
	  echo "FAIL c0_bars_bad does not fail on the clock transition"; cat $(BUILD)/c0_bars_bad.log; status=1; \
	fi; exit $$status

# A new base against the released A0 layout of its level: macro places, pins and the supply grid.
# Its case must fail on a moved macro.
RELEASED_DEF_mrt_subtree ?= build/mrt_subtree/pnr/8_finish.def
RELEASED_DEF_mrt ?= build/mrt/pnr/8_finish.def

.PHONY: check-footprint-mrt_subtree check-footprint-mrt check-footprint-cases
check-footprint-mrt_subtree check-footprint-mrt: check-footprint-%:
	timeout $(CHECK_TIMEOUT) python3 scripts/eco_limits.py --mode footprint $(RELEASED_DEF_$*) $(LAYOUT_DEF_$*)

check-footprint-cases:
	@python3 scripts/eco_limits.py --mode footprint tests/cases/eco_start.def tests/cases/eco_within_limits_good.def > /dev/null \
	  && echo "PASS eco_within_limits_good keeps the footprint" || { echo "FAIL eco_within_limits_good fails the footprint"; exit 1; }
	@if python3 scripts/eco_limits.py --mode footprint tests/cases/eco_start.def tests/cases/eco_moved_macro_bad.def > $(BUILD)/footprint_case.log 2>&1; then \
	  echo "FAIL eco_moved_macro_bad keeps the footprint"; exit 1; \
	fi; grep -q "^FAIL macros" $(BUILD)/footprint_case.log || { echo "FAIL eco_moved_macro_bad does not fail on macros"; exit 1; }; \
	echo "PASS eco_moved_macro_bad fails: $$(grep -m 1 '^FAIL macros' $(BUILD)/footprint_case.log)"

# A metal-only change against its base: every cell, macro, pin, the supply grid and the clock
# nets' wires. Each bad case must fail on what it changes.
METAL_CASES_BAD := metal_moved_strap_bad:power metal_clock_wire_bad:clock metal_moved_cell_bad:cells

.PHONY: check-metal-cases
check-metal-cases:
	@mkdir -p $(BUILD)
	@python3 scripts/eco_limits.py --mode metal tests/cases/metal_start.def tests/cases/metal_change_good.def > /dev/null \
	  && echo "PASS metal_change_good passes" || { echo "FAIL metal_change_good fails"; exit 1; }
	@for case in $(METAL_CASES_BAD); do \
	  name=$${case%%:*}; limit=$${case#*:}; \
	  if python3 scripts/eco_limits.py --mode metal tests/cases/metal_start.def tests/cases/$$name.def > $(BUILD)/metal_case.log 2>&1; then \
	    echo "FAIL $$name passes"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$limit" $(BUILD)/metal_case.log || { echo "FAIL $$name does not fail on $$limit"; exit 1; }; \
	  echo "PASS $$name fails: $$(grep -m 1 "^FAIL $$limit" $(BUILD)/metal_case.log)"; \
	done

# Spare cells by the level's plan: kinds, counts, the gate and flip-flop rules, rows and reach
SPARE_LEFS_mrt_subtree := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SPARE_LEFS_mrt := $(SPARE_LEFS_mrt_subtree) $(BLOCK_LEFS_mrt)
SPARE_PLAN_mrt_subtree ?= flow/spares-mrt_subtree.tcl
SPARE_PLAN_mrt ?= flow/spares-mrt.tcl
spare_check = timeout $(CHECK_TIMEOUT) python3 scripts/spare_cells.py --level $1 --plan $(SPARE_PLAN_$1) --def $2 \
	$(if $(SPARE_OPEN_$1),--pending signoff/pending $(foreach item,$(SPARE_OPEN_$1),--open $(item))) \
	$(foreach lef,$(SPARE_LEFS_$1),--lef $(lef))

.PHONY: check-spares-mrt_subtree check-spares-mrt check-spare-cases
check-spares-mrt_subtree check-spares-mrt: check-spares-%:
	$(call spare_check,$*,$(LAYOUT_DEF_$*))

# The check on faults planted in copies of the routed layouts: a spare flip-flop with its scan
# enable tied, a spare gate with a floating input, a spare flip-flop in a column row. Each case names
# the words that its FAIL line must hold.
SPARE_CASES_mrt_subtree := ff_scan_enable_tied:SE gate_input_floating:floating
SPARE_CASES_mrt := $(SPARE_CASES_mrt_subtree) column_flip_flop:column

.PHONY: check-spare-cases-mrt_subtree check-spare-cases-mrt
check-spare-cases: check-spare-cases-mrt_subtree check-spare-cases-mrt
check-spare-cases-mrt_subtree check-spare-cases-mrt: check-spare-cases-%:
	@rm -rf $(BUILD)/checks/spare_cases/$* && mkdir -p $(BUILD)/checks/spare_cases/$*
	@python3 tests/cases/plant_spare_faults.py $(LAYOUT_DEF_$*) $(BUILD)/checks/spare_cases/$* \
	  > $(BUILD)/checks/spare_cases/$*/plant.log 2>&1 || { echo "FAIL no faults planted in $*"; cat $(BUILD)/checks/spare_cases/$*/plant.log; exit 1; }
	@status=0; for case in $(SPARE_CASES_$*); do \
	  name=$${case%%:*}; words=$${case#*:}; log=$(BUILD)/checks/spare_cases/$*/$$name.log; \
	  if $(call spare_check,$*,$(BUILD)/checks/spare_cases/$*/$$name.def) > $$log 2>&1; then \
	    echo "FAIL $* $$name passes"; status=1; \
	  elif grep -q "^FAIL.*$$words" $$log; then \
	    echo "PASS $* $$name fails: $$(grep -m 1 "^FAIL.*$$words" $$log)"; \
	  else \
	    echo "FAIL $* $$name does not fail on '$$words'"; grep '^FAIL' $$log | head -n 3; status=1; \
	  fi; \
	done; exit $$status

# C0's own checks on both levels
.PHONY: checks-c0
checks-c0: check-c0-bars check-footprint-cases check-footprint-mrt_subtree check-footprint-mrt check-metal-cases \
	check-spares-mrt_subtree check-spares-mrt check-spare-cases check-scan-mrt_subtree check-scan-mrt \
	check-reset-mrt_subtree check-reset-mrt check-slvt-mrt_subtree check-slvt-mrt check-utilization check-channels \
	check-hold-grade-mrt_subtree check-hold-grade-mrt check-flat-timing check-port-buffers

# The trial metal-only change on the C0 top against C0: every cell, macro, pin, the supply grid and the
# clock nets' wires, then flat timing with the trial's netlist and parasitics
.PHONY: check-trial check-flat-timing-trial
check-trial:
	timeout $(CHECK_TIMEOUT) python3 scripts/eco_limits.py --mode metal $(LAYOUT_DEF_mrt) $(BUILD)/mrt/trial/9_trial.def

check-flat-timing-trial: FLAT_REVISION = trial
check-flat-timing-trial: FLAT_SDC_PREFIX = constraints/mrt$(SDC_GRADE)
check-flat-timing-trial: FLAT_NETLISTS = $(BUILD)/mrt/trial/9_trial.v $(BUILD)/mrt_subtree/pnr/8_finish.v
check-flat-timing-trial: FLAT_SPEF = $(BUILD)/mrt/trial/9_trial.spef
check-flat-timing-trial: $(BUILD)/mrt/trial/9_trial.odb $(FLAT_BLOCK_SPEF)
	$(flat_timing)

# Stepping C1 on the routed C0 top, with the C0 partition: the metal-only change against C0 (every
# cell and fill, macros, pins, supply grid and clock nets' wires), flat timing, scan shift, the
# four-state reset on the patched RTL and the C1 netlist, SLVT share, hold and port buffers, the
# spare cells left and used, and B0's bars in the C0 constraints that C1 keeps
C1_DEF := $(C1)/mrt/eco/9_c1.def
C1_NETLISTS := $(C1)/mrt/eco/9_c1.v build/c0/mrt_subtree/pnr/8_finish.v
C1_BLOCK_LEF := $(abspath build/c0/mrt_subtree/pnr/mrt_subtree.lef)
C1_SUB_MAKE := $(MAKE) GRADE= BUILD=$(C1) synth_design_mrt=designs/mrt-c1.json

.PHONY: checks-c1 check-c1-metal check-c1-flat-timing check-c1-scan check-c1-reset check-c1-slvt check-c1-hold \
	check-c1-port-buffers check-c1-spares
checks-c1: check-c0-bars check-metal-cases check-c1-metal check-c1-flat-timing check-c1-scan check-c1-reset \
	check-c1-slvt check-c1-hold check-c1-port-buffers check-c1-spares

check-c1-metal: $(C1)/mrt/eco/9_c1.odb
	timeout $(CHECK_TIMEOUT) python3 scripts/eco_limits.py --mode metal build/c0/mrt/pnr/8_finish.def $(C1_DEF)

check-c1-flat-timing: FLAT_REVISION = c1
check-c1-flat-timing: FLAT_SDC_PREFIX = constraints/mrt.c0
check-c1-flat-timing: FLAT_NETLISTS = $(C1_NETLISTS)
check-c1-flat-timing: FLAT_SPEF = $(C1)/mrt/eco/9_c1.spef
check-c1-flat-timing: FLAT_BLOCK_SPEF = build/c0/mrt_subtree/pnr/8_finish.spef
check-c1-flat-timing: $(C1)/mrt/eco/9_c1.odb build/c0/mrt_subtree/pnr/8_finish.spef
	$(flat_timing)

check-c1-scan: $(C1)/mrt/eco/9_c1.odb
	@mkdir -p $(C1)/mrt/pnr/reports
	cp build/c0/mrt/pnr/reports/scan_chains.rpt $(C1)/mrt/pnr/reports/scan_chains.rpt
	$(C1_SUB_MAKE) check-scan-mrt SCAN_NETLISTS_mrt="$(C1_NETLISTS)"

check-c1-reset: $(C1)/mrt/eco/9_c1.odb $(C1)/src/patched.stamp
	$(C1_SUB_MAKE) check-reset-mrt RESET_CHECK_ARGS=+id=4D525403 RTL_FILES_mrt="$$(jq -r '.files[]' designs/mrt-c1.json | tr '\n' ' ')" \
	  SYNTH_NETLISTS_mrt="$(C1_NETLISTS)"

check-c1-slvt: $(C1)/mrt/eco/9_c1.odb
	$(call layout_check,slvt_share.tcl,$(C1_DEF),$(C1_BLOCK_LEF))

check-c1-hold: $(C1)/mrt/eco/9_c1.odb
	$(call layout_check,hold_buffers.tcl,$(C1_DEF),$(C1_BLOCK_LEF),HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)' HOLD_AREA_LIMIT_PCT=10)

check-c1-port-buffers: $(C1)/mrt/eco/9_c1.odb
	cd scripts && python3 port_buffers.py --top mrt $(foreach netlist,$(C1_NETLISTS),../$(netlist))

check-c1-spares: $(C1)/mrt/eco/9_c1.odb
	timeout $(CHECK_TIMEOUT) python3 scripts/spare_cells.py --level mrt --plan flow/spares-mrt.tcl --def $(C1_DEF) \
	  $(foreach lef,$(SPARE_LEFS_mrt_subtree) $(C1_BLOCK_LEF),--lef $(lef)) --used $(C1)/mrt/eco/reports/c1_used.rpt

# Stepping D0, its own top on C0's partition (make GRADE=d0 ...): B0's bars in C0's constraints, the
# floorplan check on D0's spine and its faulty copies, the spine's figures beside C0's and the cuts at
# the middle band, flat timing, scan shift, the four-state reset on D0's RTL and routed netlist, SLVT
# share, channels, hold buffers against 10% of cell area, port buffers, the spare cells and their
# faulty copies, and equivalence of the routed netlist with D0's RTL
.PHONY: checks-d0 check-floorplan-cases check-spine-figures check-spine-cuts eq-d0-route
checks-d0: check-c0-bars check-floorplan-mrt check-floorplan-cases check-spine-figures check-spine-cuts \
	check-flat-timing check-scan-mrt check-reset-mrt check-slvt-mrt check-channels check-hold-grade-mrt \
	check-port-buffers check-spares-mrt check-spare-cases-mrt eq-mrt eq-d0-route

# Each planted fault names the words that its FAIL line must hold
FLOORPLAN_CASES := ram_turned:expected column_strap_missing:M6.strap

check-floorplan-cases: $(BUILD)/mrt/pnr/4_place.odb
	@rm -rf $(CHECKS)/floorplan_cases && mkdir -p $(CHECKS)/floorplan_cases
	@python3 tests/cases/plant_floorplan_faults.py $(BUILD)/mrt/pnr/4_place.def $(CHECKS)/floorplan_cases \
	  > $(CHECKS)/floorplan_cases/plant.log 2>&1 || { echo "FAIL no faults planted"; cat $(CHECKS)/floorplan_cases/plant.log; exit 1; }
	@status=0; for case in $(FLOORPLAN_CASES); do \
	  name=$${case%%:*}; words=$${case#*:}; log=$(CHECKS)/floorplan_cases/$$name.log; \
	  if LEVEL=mrt DEF=$(CHECKS)/floorplan_cases/$$name.def BLOCK_LEFS="$(BLOCK_LEFS_mrt)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "FAIL $$name passes"; status=1; \
	  elif grep -q "^FAIL.*$$words" $$log; then \
	    echo "PASS $$name fails: $$(grep -m 1 "^FAIL.*$$words" $$log)"; \
	  else \
	    echo "FAIL $$name does not fail on '$$words'"; grep '^FAIL' $$log | head -n 3; status=1; \
	  fi; \
	done; exit $$status

# Die area, spine width, the spine's standard-cell utilization and wire length of this top and of C0's
check-spine-figures: $(BUILD)/mrt/pnr/8_finish.odb build/c0/mrt/pnr/8_finish.odb
	@echo "$(if $(GRADE),$(GRADE),A0) top"
	$(call layout_check,spine_figures.tcl,$(LAYOUT_DEF_mrt),$(CHECK_BLOCK_LEFS_mrt))
	@echo "C0 top"
	$(call layout_check,spine_figures.tcl,build/c0/mrt/pnr/8_finish.def,$(abspath build/c0/mrt_subtree/pnr/mrt_subtree.lef))

# Wires against tracks across the spine at both edges of the middle band, from the global route
check-spine-cuts: $(BUILD)/mrt/pnr/6_groute.odb
	timeout $(CHECK_TIMEOUT) python3 scripts/spine_cuts.py --segments $(BUILD)/mrt/pnr/6_groute.segments \
	  --def $(BUILD)/mrt/pnr/6_groute.def --floorplan $(BUILD)/mrt/pnr/reports/1_floorplan.rpt

# The routed netlist, with scan and spares, against the RTL
eq-d0-route: $(BUILD)/mrt/pnr/8_finish.odb
	$(MAKE) eq-mrt EQ_NETLIST=$(BUILD)/mrt/pnr/8_finish.v EQ_DIR=$(BUILD)/eq/mrt_route

# Stepping E0 on both levels (make GRADE=e0 ...): B0's bars in C0's constraints, the footprint of the
# partition against C0's and of the top against D0's, the floorplan check on D0's spine, spare cells
# and their faulty copies, scan shift, the four-state reset on E0's RTL and netlists, SLVT share,
# utilization, channels, hold and port buffers, flat timing, and equivalence of both levels' routed
# netlists with E0's RTL. The power shares need both sign-off runs and are checked after them.
.PHONY: checks-e0 eq-e0-route-mrt_subtree eq-e0-route-mrt
checks-e0: check-c0-bars check-footprint-cases check-footprint-mrt_subtree check-footprint-mrt \
	check-floorplan-mrt_subtree check-floorplan-mrt check-floorplan-cases check-spares-mrt_subtree check-spares-mrt check-spare-cases \
	check-scan-mrt_subtree check-scan-mrt check-reset-mrt_subtree check-reset-mrt check-slvt-mrt_subtree \
	check-slvt-mrt check-utilization check-channels check-hold-grade-mrt_subtree check-hold-grade-mrt \
	check-flat-timing check-port-buffers eq-mrt_subtree eq-mrt eq-e0-route-mrt_subtree eq-e0-route-mrt

eq-e0-route-mrt_subtree: $(BUILD)/mrt_subtree/pnr/8_finish.odb
	$(MAKE) eq-mrt_subtree EQ_NETLIST=$(BUILD)/mrt_subtree/pnr/8_finish.v EQ_DIR=$(BUILD)/eq/mrt_subtree_route

eq-e0-route-mrt: $(BUILD)/mrt/pnr/8_finish.odb
	$(MAKE) eq-mrt EQ_NETLIST=$(BUILD)/mrt/pnr/8_finish.v EQ_DIR=$(BUILD)/eq/mrt_route

# E0's power against C0's partition (R46) and D0's top (R47), whose figures runs/e0/reference_power.json
# keeps: both levels' breakdowns, which must agree with their reports, then the top's own share and
# the standard cells' saving at each level, where a miss listed in signoff/pending reads OPEN. The
# planted copies of E0's two runs must each fail on the words named, and the copy that meets every
# target must pass.
POWER_REFERENCE := runs/e0/reference_power.json
POWER_RUN_mrt_subtree = $(SIGNOFF_OUT)/mrt_subtree-e0
POWER_RUN_mrt = $(SIGNOFF_OUT)/mrt-e0
POWER_CASES := own_share:shares:share cell_saving:shares:standard-cell truncated:breakdown:unparsed \
	group_mismatch:breakdown:clock_power_mw missing_figure:shares:missing

.PHONY: check-power-shares check-power-cases
check-power-shares:
	@mkdir -p $(CHECKS)/power
	@status=0; for pair in mrt_subtree:$(POWER_RUN_mrt_subtree) mrt:$(POWER_RUN_mrt); do \
	  level=$${pair%%:*}; run=$${pair#*:}; \
	  python3 scripts/power_breakdown.py breakdown $$run --netlist $(BUILD)/$$level/pnr/8_finish.v \
	    --text $(CHECKS)/power/$$level.txt --csv $(CHECKS)/power/$$level.csv > $(CHECKS)/power/$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/power/$$level.log; \
	done; \
	python3 scripts/power_breakdown.py shares --partition $(POWER_RUN_mrt_subtree) --top $(POWER_RUN_mrt) \
	  --reference $(POWER_REFERENCE) --pending signoff/pending | tee $(CHECKS)/power/shares.txt; \
	test $${PIPESTATUS[0]} = 0 && exit $$status

check-power-cases:
	@rm -rf $(CHECKS)/power_cases && mkdir -p $(CHECKS)/power_cases
	@python3 tests/cases/plant_power_report.py --partition $(POWER_RUN_mrt_subtree) --top $(POWER_RUN_mrt) \
	  --reference $(POWER_REFERENCE) $(CHECKS)/power_cases > $(CHECKS)/power_cases/plant.log 2>&1 \
	  || { echo "FAIL no reports planted"; cat $(CHECKS)/power_cases/plant.log; exit 1; }
	@status=0; run=$(CHECKS)/power_cases/targets_met/signoff; \
	if python3 scripts/power_breakdown.py shares --partition $$run/mrt_subtree-targets_met --top $$run/mrt-targets_met \
	    --reference $(POWER_REFERENCE) > $(CHECKS)/power_cases/targets_met.log 2>&1; then \
	  echo "PASS targets_met passes"; \
	else \
	  echo "FAIL targets_met fails"; grep '^FAIL' $(CHECKS)/power_cases/targets_met.log | head -n 3; status=1; \
	fi; \
	for case in $(POWER_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; mode=$${rest%%:*}; words=$${rest#*:}; \
	  run=$(CHECKS)/power_cases/$$name/signoff; log=$(CHECKS)/power_cases/$$name.log; \
	  if [ $$mode = shares ]; then \
	    set -- shares --partition $$run/mrt_subtree-$$name --top $$run/mrt-$$name --reference $(POWER_REFERENCE); \
	  else \
	    set -- breakdown $$run/mrt_subtree-$$name --netlist $(BUILD)/mrt_subtree/pnr/8_finish.v; \
	  fi; \
	  if python3 scripts/power_breakdown.py "$$@" > $$log 2>&1; then \
	    echo "FAIL $$name passes"; status=1; \
	  elif grep -q "^FAIL.*$$words" $$log; then \
	    echo "PASS $$name fails: $$(grep -m 1 "^FAIL.*$$words" $$log)"; \
	  else \
	    echo "FAIL $$name does not fail on '$$words'"; grep '^FAIL' $$log | head -n 3; status=1; \
	  fi; \
	done; exit $$status


# Clock transition and scan_en timing of every released configuration on its routed databases, each
# level alone and the top flat over its partitions, with the planted cases first: every clock pin, the
# queue RAMs' behind their clock gates among them, held to the specification's 80 ps clock transition,
# and scan_en timed in shift, setup and hold (scripts/shift_clocks.sh). Paths are the build folder's
# own, so this runs at any GRADE once the configurations are built.
SHIFT_CONFIGS := a0 b0 1250 c0 c1 d0 e0
CLOCK_LIMIT_PS := 80

.PHONY: check-shift-clocks check-shift-clocks-cases
check-shift-clocks: check-shift-clocks-cases
	@mkdir -p build/checks/shift_clocks
	ROUTER=$(ROUTER) PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_LIMIT_PS=$(CLOCK_LIMIT_PS) CHECK_TIMEOUT=$(CHECK_TIMEOUT) \
	  bash scripts/shift_clocks.sh build/checks/shift_clocks $(SHIFT_CONFIGS) | tee build/checks/shift_clocks/all.log; \
	  test $${PIPESTATUS[0]} = 0

check-shift-clocks-cases:
	@mkdir -p build/checks/shift_clocks
	ROUTER=$(ROUTER) PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_LIMIT_PS=$(CLOCK_LIMIT_PS) CHECK_TIMEOUT=$(CHECK_TIMEOUT) \
	  bash scripts/shift_clocks.sh build/checks/shift_clocks cases
