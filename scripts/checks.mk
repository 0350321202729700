# The project's own layout checks, read by the router's Tcl on the routed DEF (after tools/pnr.mk)

CHECK_TIMEOUT ?= 900
LAYOUT_DEF_mrt_subtree ?= build/mrt_subtree/pnr/8_finish.def
LAYOUT_DEF_mrt ?= build/mrt/pnr/8_finish.def
CHECK_BLOCK_LEFS_mrt_subtree =
CHECK_BLOCK_LEFS_mrt = $(BLOCK_LEFS_mrt)

# B0's routed DEF of each level, set by the ECO, and the name its hold repair gives new cells
B0_DEF_mrt_subtree ?=
B0_DEF_mrt ?=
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

check-channels:
	$(call layout_check,channels.tcl,$(LAYOUT_DEF_mrt),$(CHECK_BLOCK_LEFS_mrt))

# Hold buffers: A0 is measured as the baseline, B0 is held to the specification's 10% of cell area
.PHONY: check-hold-mrt_subtree check-hold-mrt check-hold-b0-mrt_subtree check-hold-b0-mrt
check-hold-mrt_subtree check-hold-mrt: check-hold-%:
	$(call layout_check,hold_buffers.tcl,$(LAYOUT_DEF_$*),$(CHECK_BLOCK_LEFS_$*),HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)')

check-hold-b0-mrt_subtree check-hold-b0-mrt: check-hold-b0-%:
	$(call layout_check,hold_buffers.tcl,$(B0_DEF_$*),$(CHECK_BLOCK_LEFS_$*),HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)' HOLD_AREA_LIMIT_PCT=10)

# Flat timing of the top with the four partitions' netlists and parasitics, each mode at SS and FF
FLAT_NETLISTS ?= build/mrt/pnr/8_finish.v build/mrt_subtree/pnr/8_finish.v
FLAT_SPEF ?= build/mrt/pnr/8_finish.spef
FLAT_BLOCK_SPEF ?= build/mrt_subtree/pnr/8_finish.spef
FLAT_BLOCK_INSTANCES ?= u_subtree0 u_subtree1 u_subtree2 u_subtree3

.PHONY: check-flat-timing
check-flat-timing: $(FLAT_SPEF) $(FLAT_BLOCK_SPEF)
	@mkdir -p build/checks/flat
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  TOP=mrt NETLISTS="$(FLAT_NETLISTS)" SPEF=$(FLAT_SPEF) BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
	    BLOCK_INSTANCES="$(FLAT_BLOCK_INSTANCES)" MODE=$$mode SDC=constraints/mrt.$$mode.sdc CORNER=$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) timeout $(CHECK_TIMEOUT) $(ROUTER) -exit scripts/flat_timing.tcl \
	    > build/checks/flat/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|PASS|FAIL|Error)' build/checks/flat/$$mode.$$corner.log || { echo "FAIL $$mode $$corner: no result"; status=1; }; \
	done; done; exit $$status

# Port buffers at the top, counting the partitions' own buffer at each of their pins
.PHONY: check-port-buffers
check-port-buffers:
	cd scripts && python3 port_buffers.py --top mrt ../build/mrt/pnr/8_finish.v ../build/mrt_subtree/pnr/8_finish.v

.PHONY: checks
checks: check-scan-mrt_subtree check-scan-mrt check-reset-mrt_subtree check-reset-mrt check-slvt-mrt_subtree check-slvt-mrt \
	check-utilization check-channels check-hold-mrt_subtree check-hold-mrt check-flat-timing check-port-buffers
