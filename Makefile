# Pupuke-MRT: synthesis, layout, checks and sign-off of mrt_subtree and mrt

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Speed grade: empty for the 1.06 GHz design, 1250 for the 1.25 GHz grade (make GRADE=1250 ...).
# A grade builds in a folder of its own, from constraints of its own (LEVEL.GRADE.MODE.sdc) and
# with its own settings over the level's (flow/LEVEL-GRADE.tcl).
GRADE ?=
BUILD := build$(if $(GRADE),/$(GRADE))
SDC_GRADE := $(if $(GRADE),.$(GRADE))
export GRADE

# Stepping C0 (make GRADE=c0 ...) is built the same way: at 1.06 GHz, with B0's figures in its own
# constraints (LEVEL.c0.MODE.sdc) and spare cells by its settings (flow/LEVEL-c0.tcl). It lays out
# A0's netlists, since its RTL is A0's, and its placement reads the spare plan of each level.
ifeq ($(GRADE),c0)
NETLIST_mrt_subtree := build/mrt_subtree/synth/synth.v
NETLIST_mrt := build/mrt/synth/synth.v
PNR_PLACE_INPUTS_mrt_subtree := flow/spares.tcl flow/spares-mrt_subtree.tcl
PNR_PLACE_INPUTS_mrt := flow/spares.tcl flow/spares-mrt.tcl
endif

# Stepping C1 (make c1 ...) is a functional change made in metal on the routed C0 top, in build/c1
C1 := build/c1

# Stepping D0 (make GRADE=d0 ...) is a new top on a narrower spine (flow/mrt-d0.tcl), synthesized from
# the frozen RTL with C1's and D0's patches applied to copies in build/d0/src. It keeps C0's
# constraints, which carry B0's figures, and places C0's partition unchanged.
D0 := build/d0
ifeq ($(GRADE),d0)
SDC_GRADE := .c0
PARTITION_BUILD := build/c0
synth_design_mrt := designs/mrt-d0.json
PNR_PLACE_INPUTS_mrt := flow/spares.tcl flow/spares-mrt.tcl
FLAT_NETLISTS := $(D0)/mrt/pnr/8_finish.v build/c0/mrt_subtree/pnr/8_finish.v
FLAT_BLOCK_SPEF := build/c0/mrt_subtree/pnr/8_finish.spef
RESET_CHECK_ARGS := +id=4D525404
endif

# Stepping E0 (make GRADE=e0 ...) recovers power at both levels: the frozen RTL with C1's, D0's and
# E0's patches applied to copies in build/e0/src, a new partition in C0's outline and a top on D0's
# floorplan over four E0 partitions, both with C0's constraints and settings of their own over C0's
# and D0's.
E0 := build/e0
ifeq ($(GRADE),e0)
SDC_GRADE := .c0
synth_design_mrt := designs/mrt-e0.json
synth_design_mrt_subtree := designs/mrt_subtree-e0.json
PNR_PLACE_INPUTS_mrt_subtree := flow/spares.tcl flow/spares-mrt_subtree.tcl
PNR_PLACE_INPUTS_mrt := flow/spares.tcl flow/spares-mrt.tcl flow/spares-mrt-e0.tcl
SPARE_PLAN_mrt := flow/spares-mrt-e0.tcl
SPARE_OPEN_mrt_subtree := reach=e0:spares:mrt_subtree_reach
FLAT_NETLISTS := $(E0)/mrt/pnr/8_finish.v $(E0)/mrt_subtree/pnr/8_finish.v
FLAT_BLOCK_SPEF := $(E0)/mrt_subtree/pnr/8_finish.spef
RESET_CHECK_ARGS := +id=4D525405
RELEASED_DEF_mrt_subtree := build/c0/mrt_subtree/pnr/8_finish.def
RELEASED_DEF_mrt := build/d0/mrt/pnr/8_finish.def
endif

include tools/synth.mk
include tools/equivalence.mk
include tools/pnr.mk
include tools/eco.mk
include tools/sim.mk
include tools/handoff.mk
include scripts/checks.mk

LEVELS := mrt_subtree mrt

# C0's netlists are A0's, made by A0's synthesis. Its four-state reset runs on its routed netlists,
# which hold the spares.
ifeq ($(GRADE),c0)
build/mrt_subtree/synth/synth.v build/mrt/synth/synth.v:
	$(MAKE) GRADE= $@

SYNTH_NETLISTS_mrt_subtree = $(BUILD)/mrt_subtree/pnr/8_finish.v
SYNTH_NETLISTS_mrt = $(BUILD)/mrt/pnr/8_finish.v $(BUILD)/mrt_subtree/pnr/8_finish.v
endif

# D0's checks read its routed top beside C0's routed partition
ifeq ($(GRADE),d0)
SCAN_NETLISTS_mrt = $(D0)/mrt/pnr/8_finish.v build/c0/mrt_subtree/pnr/8_finish.v
SYNTH_NETLISTS_mrt = $(D0)/mrt/pnr/8_finish.v build/c0/mrt_subtree/pnr/8_finish.v
endif
SIGNOFF_OUT := build/signoff

.PHONY: help synth place route gds views handoff bench model ci signoff early

help:
	@echo "make ci          checks run on every landing (see README)"
	@echo "make synth       synthesize both levels"
	@echo "make place       layout of both levels through placement"
	@echo "make gds         layout of both levels to GDS"
	@echo "make handoff     hand-off views of every revision and level"
	@echo "make b0          B0 hold and slew ECO of both levels on their A0 layouts"
	@echo "make bench       design and bench checks of both levels"
	@echo "make model       Murphi models of the credit link and the node"
	@echo "make signoff     every level from a clean checkout to GDS and B0, then sign-off"
	@echo "make signoff-1250  the speed grade 1250 from a clean checkout to GDS, then sign-off"
	@echo "make GRADE=1250 TARGET  any layout or check target on the speed grade 1250"
	@echo "make signoff-c0  stepping C0 from a clean checkout: A0's layouts, then C0's, then sign-off"
	@echo "make GRADE=c0 TARGET  any layout or check target on stepping C0"
	@echo "make c1          stepping C1, a metal-only change on the routed C0 top, with its proof"
	@echo "make signoff-c1  stepping C1 from a clean checkout: A0's and C0's layouts, C1, then sign-off"
	@echo "make signoff-d0  stepping D0 from a clean checkout: C0's partition, D0's top, then sign-off"
	@echo "make GRADE=d0 TARGET  any layout or check target on stepping D0's top"
	@echo "make signoff-e0  stepping E0 from a clean checkout: both levels, sign-off, checks and views"
	@echo "make GRADE=e0 TARGET  any layout or check target on stepping E0"
	@echo "make signoff-all  every released configuration's layouts, then its record and release runs"

synth: synth-mrt_subtree synth-mrt

place: mrt_subtree-place mrt-place

gds: mrt_subtree-gds mrt-gds

views: mrt_subtree-views

handoff: $(HANDOFF_TARGETS)

model:
	$(MAKE) -C model

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done

early: build/mrt_subtree/pnr/4_place.odb build/mrt/synth/synth.v
	signoff run signoff/mrt_subtree.toml --early build/mrt_subtree/pnr/4_place.def --out $(SIGNOFF_OUT)/mrt_subtree.early
	signoff run signoff/mrt.toml --early build/mrt/synth/synth.v --out $(SIGNOFF_OUT)/mrt.early

ci:
	bash scripts/ci.sh

# Sign-off of A0 and B0 from the built layouts: record runs, then release runs, then the project's
# own checks and the hand-off views. Each top's run reads its partition's record run, and each
# release run compares its figures with the record, so the runs follow that order and make runs
# what is ready side by side. Sign-off refuses to record in a release run.
SIGNOFF_CONFIGS := $(if $(GRADE),mrt_subtree-$(GRADE) mrt-$(GRADE),mrt_subtree mrt_subtree-b0 mrt mrt-b0)
SIGNOFF_PARALLEL ?= 4
SIGNOFF_JOBS ?= 3
RECORD_RUNS := $(SIGNOFF_CONFIGS:%=signoff-record-%)
RELEASE_RUNS := $(SIGNOFF_CONFIGS:%=signoff-release-%)

.PHONY: signoff signoff-inputs $(RECORD_RUNS) $(RELEASE_RUNS)

signoff:
	$(MAKE) signoff-inputs
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(RELEASE_RUNS) checks checks-b0 handoff

# Every layout and view that the four configurations read, the partition's TT views included
signoff-inputs: gds views b0

# One run of a configuration: $(call signoff_run,CONFIG,FLAGS,FOLDER). It passes on SIGNOFF PASS only.
define signoff_run
	@mkdir -p $(dir $(3))
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(2) --out $(3) > $(3).log 2>&1; status=$$?; \
	  tail -n 1 $(3).log; test $$status = 0 && tail -n 1 $(3).log | grep -q '^SIGNOFF PASS'
endef

$(RECORD_RUNS): signoff-record-%:
	$(call signoff_run,$*,--record,$(SIGNOFF_OUT)/$*)

$(RELEASE_RUNS): signoff-release-%: signoff-record-%
	$(call signoff_run,$*,--release,$(SIGNOFF_OUT)/release/$*)

signoff-record-mrt: signoff-record-mrt_subtree
signoff-record-mrt-b0: signoff-record-mrt_subtree-b0
ifneq ($(GRADE),)
signoff-record-mrt-$(GRADE): signoff-record-mrt_subtree-$(GRADE)
endif

# Sign-off of the speed grade 1250 from its own layouts, in the same order: its two configurations,
# record then release, its own checks and its hand-off views. The 1.06 GHz design is not touched.
.PHONY: signoff-1250 signoff-grade signoff-inputs-grade
signoff-1250:
	$(MAKE) GRADE=1250 signoff-grade

GRADE_CHECKS := $(if $(filter c0,$(GRADE)),checks-c0,checks-grade)
signoff-grade:
	$(MAKE) signoff-inputs-grade
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(RELEASE_RUNS) $(GRADE_CHECKS) handoff

# Every layout and view that the grade's configurations read
signoff-inputs-grade: gds views

# Sign-off of stepping C0 in the same order, after the released A0 layouts that its frozen tables
# and footprint checks compare with: its two configurations, record then release, its own checks and
# its hand-off views
.PHONY: signoff-c0 signoff-trial
signoff-c0:
	$(MAKE) GRADE= gds
	$(MAKE) GRADE=c0 signoff-grade

# The trial metal-only change on the C0 top, not for release: its frozen table, timing and layout,
# in a folder of its own, then its ECO check and flat timing. With --only the verdict is PARTIAL, so the
# run passes when no group it ran failed.
TRIAL_CHECKS := frozen,timing,placement,routing,grid
signoff-trial:
	$(MAKE) GRADE=c0 trial
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/mrt-c0-trial.toml -j $(SIGNOFF_JOBS) --only $(TRIAL_CHECKS) --out $(SIGNOFF_OUT)/mrt-c0-trial \
	  > $(SIGNOFF_OUT)/mrt-c0-trial.log 2>&1; status=$$?; tail -n 1 $(SIGNOFF_OUT)/mrt-c0-trial.log; \
	  test $$status = 0 && tail -n 1 $(SIGNOFF_OUT)/mrt-c0-trial.log | grep -q '^SIGNOFF PARTIAL' \
	  && ! grep -q '^FAIL' $(SIGNOFF_OUT)/mrt-c0-trial.log
	$(MAKE) GRADE=c0 check-trial check-flat-timing-trial

# Stepping C1: RTL, testbench and reference model as copies of the frozen ones with the patches in
# eco/ applied
C1_PATCHES := eco/c1_rtl.patch $(wildcard eco/c1_bench.patch)

.PHONY: c1-sources
c1-sources: $(C1)/src/patched.stamp

$(C1)/src/patched.stamp: $(C1_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(C1)/src
	mkdir -p $(C1)/src
	cp -r rtl tb $(C1)/src/
	$(foreach patch,$(C1_PATCHES),patch -d $(C1)/src -p1 -F 0 --no-backup-if-mismatch < $(patch) &&) true
	touch $@

$(C1)/src/rtl/%.sv $(C1)/src/tb/%.sv: $(C1)/src/patched.stamp ;

# Synthesis of the patched RTL: the netlist that sign-off's equivalence compares C1's with
ifneq ($(BUILD),$(C1))
$(C1)/mrt/synth/synth.v: $(C1)/src/patched.stamp designs/mrt-c1.json tools/synth.tcl tools/synth.mk \
	  constraints/mrt.func.sdc constraints/mrt.common.sdc
	$(MAKE) GRADE= BUILD=$(C1) synth_design_mrt=designs/mrt-c1.json $@
endif

# C1 starts from the routed C0 layouts, which make GRADE=c0 builds, and D0 places C0's partition
ifneq ($(GRADE),c0)
build/c0/%:
	$(MAKE) GRADE=c0 $@
endif

# Stepping D0: RTL, testbench and reference model as copies of the frozen ones with C1's patches and
# then D0's applied
D0_PATCHES := eco/c1_rtl.patch eco/c1_bench.patch eco/d0_rtl.patch eco/d0_bench.patch

.PHONY: d0-sources
d0-sources: $(D0)/src/patched.stamp

$(D0)/src/patched.stamp: $(D0_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(D0)/src
	mkdir -p $(D0)/src
	cp -r rtl tb $(D0)/src/
	$(foreach patch,$(D0_PATCHES),patch -d $(D0)/src -p1 -F 0 --no-backup-if-mismatch < $(patch) &&) true
	touch $@

$(D0)/src/rtl/%.sv $(D0)/src/tb/%.sv: $(D0)/src/patched.stamp ;

.PHONY: c1 signoff-c1
c1: $(C1)/mrt/c1.gds $(C1)/mrt/synth/synth.v eq-c1-edit eq-c1 check-c1-eq-case

# Sign-off of stepping C1 from a clean checkout: the released A0 layouts and C0's, whose frozen tables
# and ECO checks C1 compares with, then C1 itself, the partition's C0 record run that C1's levels
# check reads, C1's record and release runs, its own checks and its hand-off views
signoff-c1:
	$(MAKE) GRADE= gds
	$(MAKE) GRADE=c0 signoff-inputs-grade
	$(MAKE) c1
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) signoff-release-mrt-c1 checks-c1 handoff-c1

ifeq ($(GRADE),)
.PHONY: signoff-record-mrt_subtree-c0 signoff-record-mrt-c1 signoff-release-mrt-c1
signoff-record-mrt_subtree-c0:
	$(call signoff_run,mrt_subtree-c0,--record,$(SIGNOFF_OUT)/mrt_subtree-c0)

signoff-record-mrt-c1: signoff-record-mrt_subtree-c0
	$(call signoff_run,mrt-c1,--record,$(SIGNOFF_OUT)/mrt-c1)

signoff-release-mrt-c1: signoff-record-mrt-c1
	$(call signoff_run,mrt-c1,--release,$(SIGNOFF_OUT)/release/mrt-c1)
endif

# Sign-off of stepping D0 from a clean checkout: the A0 partition that C0's frozen table starts from,
# C0's partition with its views and parasitics, D0's top, then the partition's C0 record run that
# D0's levels check reads, D0's record and release runs, its own checks and its hand-off views
.PHONY: signoff-d0 checks-d0-top handoff-d0
signoff-d0:
	$(MAKE) GRADE= mrt_subtree-gds
	$(MAKE) GRADE=c0 mrt_subtree-gds mrt_subtree-views mrt_subtree-spef
	$(MAKE) GRADE=d0 mrt-gds mrt-spef
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) signoff-release-mrt-d0 checks-d0-top handoff-d0

checks-d0-top:
	$(MAKE) GRADE=d0 checks-d0

handoff-d0:
	$(MAKE) GRADE=d0 handoff

ifeq ($(GRADE),)
.PHONY: signoff-record-mrt-d0 signoff-release-mrt-d0
signoff-record-mrt-d0: signoff-record-mrt_subtree-c0
	$(call signoff_run,mrt-d0,--record,$(SIGNOFF_OUT)/mrt-d0)

signoff-release-mrt-d0: signoff-record-mrt-d0
	$(call signoff_run,mrt-d0,--release,$(SIGNOFF_OUT)/release/mrt-d0)
endif

# Stepping E0: RTL, testbench and reference model as copies of the frozen ones with C1's, D0's and
# E0's patches applied
E0_PATCHES := $(D0_PATCHES) eco/e0_rtl.patch eco/e0_bench.patch

.PHONY: e0-sources
e0-sources: $(E0)/src/patched.stamp

$(E0)/src/patched.stamp: $(E0_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(E0)/src
	mkdir -p $(E0)/src
	cp -r rtl tb $(E0)/src/
	$(foreach patch,$(E0_PATCHES),patch -d $(E0)/src -p1 -F 0 --no-backup-if-mismatch < $(patch) &&) true
	touch $@

$(E0)/src/rtl/%.sv $(E0)/src/tb/%.sv: $(E0)/src/patched.stamp ;

# E0's settings are read over C0's partition settings and D0's top settings
$(E0)/mrt_subtree/pnr/1_floorplan.odb: flow/mrt_subtree-c0.tcl
$(E0)/mrt/pnr/1_floorplan.odb: flow/mrt-d0.tcl

# Sign-off of stepping E0 from a clean checkout: C0's partition and D0's top, which E0's frozen tables
# and footprint checks compare with, then E0's partition with its views and parasitics and E0's top,
# the record and release runs of both levels, E0's own checks and its hand-off views
.PHONY: signoff-e0 checks-e0-levels handoff-e0
signoff-e0:
	$(MAKE) GRADE=c0 mrt_subtree-gds
	$(MAKE) GRADE=d0 mrt-gds
	$(MAKE) GRADE=e0 mrt_subtree-gds mrt_subtree-views mrt_subtree-spef mrt-gds mrt-spef
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) signoff-release-mrt_subtree-e0 signoff-release-mrt-e0 checks-e0-levels handoff-e0 \
	  || status=1; \
	$(MAKE) -k GRADE=e0 check-power-shares check-power-cases || status=1; \
	exit $$status

checks-e0-levels:
	$(MAKE) GRADE=e0 checks-e0

handoff-e0:
	$(MAKE) GRADE=e0 handoff

ifeq ($(GRADE),)
.PHONY: signoff-record-mrt_subtree-e0 signoff-release-mrt_subtree-e0 signoff-record-mrt-e0 signoff-release-mrt-e0
signoff-record-mrt_subtree-e0:
	$(call signoff_run,mrt_subtree-e0,--record,$(SIGNOFF_OUT)/mrt_subtree-e0)

signoff-release-mrt_subtree-e0: signoff-record-mrt_subtree-e0
	$(call signoff_run,mrt_subtree-e0,--release,$(SIGNOFF_OUT)/release/mrt_subtree-e0)

signoff-record-mrt-e0: signoff-record-mrt_subtree-e0
	$(call signoff_run,mrt-e0,--record,$(SIGNOFF_OUT)/mrt-e0)

signoff-release-mrt-e0: signoff-record-mrt-e0
	$(call signoff_run,mrt-e0,--release,$(SIGNOFF_OUT)/release/mrt-e0)
endif

# Every released configuration's record and release runs in one call, for a change that reaches all
# of them, such as the constraints of a mode: newest first, so that make -j starts those first. The
# layouts, views and parasitics that they read are built beforehand (make signoff-inputs-all).
ALL_CONFIGS := mrt_subtree-e0 mrt-e0 mrt-d0 mrt-c1 mrt_subtree-c0 mrt-c0 mrt_subtree-1250 mrt-1250 \
	mrt_subtree mrt mrt_subtree-b0 mrt-b0

ifeq ($(GRADE),)
.PHONY: signoff-all signoff-inputs-all signoff-release-mrt_subtree-c0 signoff-record-mrt-c0 signoff-release-mrt-c0 \
	signoff-record-mrt_subtree-1250 signoff-release-mrt_subtree-1250 signoff-record-mrt-1250 signoff-release-mrt-1250
signoff-all:
	$(MAKE) signoff-inputs-all
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(ALL_CONFIGS:%=signoff-release-%)

signoff-inputs-all:
	$(MAKE) signoff-inputs mrt_subtree-spef mrt-spef
	$(MAKE) GRADE=1250 signoff-inputs-grade mrt_subtree-spef mrt-spef
	$(MAKE) GRADE=c0 signoff-inputs-grade mrt_subtree-spef mrt-spef
	$(MAKE) c1
	$(MAKE) GRADE=d0 mrt-gds mrt-spef
	$(MAKE) GRADE=e0 mrt_subtree-gds mrt_subtree-views mrt_subtree-spef mrt-gds mrt-spef

signoff-release-mrt_subtree-c0: signoff-record-mrt_subtree-c0
	$(call signoff_run,mrt_subtree-c0,--release,$(SIGNOFF_OUT)/release/mrt_subtree-c0)

signoff-record-mrt-c0: signoff-record-mrt_subtree-c0
	$(call signoff_run,mrt-c0,--record,$(SIGNOFF_OUT)/mrt-c0)

signoff-release-mrt-c0: signoff-record-mrt-c0
	$(call signoff_run,mrt-c0,--release,$(SIGNOFF_OUT)/release/mrt-c0)

signoff-record-mrt_subtree-1250:
	$(call signoff_run,mrt_subtree-1250,--record,$(SIGNOFF_OUT)/mrt_subtree-1250)

signoff-release-mrt_subtree-1250: signoff-record-mrt_subtree-1250
	$(call signoff_run,mrt_subtree-1250,--release,$(SIGNOFF_OUT)/release/mrt_subtree-1250)

signoff-record-mrt-1250: signoff-record-mrt_subtree-1250
	$(call signoff_run,mrt-1250,--record,$(SIGNOFF_OUT)/mrt-1250)

signoff-release-mrt-1250: signoff-record-mrt-1250
	$(call signoff_run,mrt-1250,--release,$(SIGNOFF_OUT)/release/mrt-1250)
endif

# Placement picture of C1, with the spares that the change used drawn apart
.PHONY: c1-picture
c1-picture: $(C1)/mrt/eco/9_c1.odb flow/placement_map.py
	$(KLAYOUT) -zz -r flow/placement_map.py -rd in_def=$(C1)/mrt/eco/9_c1.def \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef build/c0/mrt_subtree/pnr/mrt_subtree.lef" \
	  -rd used_spares=$(C1)/mrt/eco/reports/c1_used.rpt -rd out_png=runs/mrt-c1_placement.png
	convert runs/mrt-c1_placement.png -colors 16 runs/mrt-c1_placement.png
