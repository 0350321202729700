# B0 ECO of each level, run by laypnr on the routed A0 database (after tools/pnr.mk)

SDC_B0_mrt_subtree := constraints/mrt_subtree.b0.func.sdc
SDC_B0_mrt := constraints/mrt.b0.func.sdc

# The top's ECO reads the partition's B0 timing views over its unchanged abstract
ECO_BLOCK_LIBS_SS_mrt := $(abspath $(BUILD)/mrt_subtree/eco/mrt_subtree_SS.lib)
ECO_BLOCK_LIBS_TT_mrt := $(abspath $(BUILD)/mrt_subtree/eco/mrt_subtree_TT.lib)
ECO_BLOCK_LIBS_FF_mrt := $(abspath $(BUILD)/mrt_subtree/eco/mrt_subtree_FF.lib)
ECO_BLOCK_VIEWS_mrt := $(BUILD)/mrt_subtree/eco/mrt_subtree_SS.lib $(BUILD)/mrt_subtree/eco/mrt_subtree_TT.lib \
	$(BUILD)/mrt_subtree/eco/mrt_subtree_FF.lib \
	$(BUILD)/mrt_subtree/pnr/mrt_subtree.lef
ECO_BLOCK_GDS_mrt := $(BUILD)/mrt_subtree/eco/final.gds

# The top's dry run reads the partition's A0 views, since it judges A0 before any ECO
PLAN_BLOCK_LIBS_SS_mrt := $(BLOCK_LIBS_SS_mrt)
PLAN_BLOCK_LIBS_TT_mrt := $(BLOCK_LIBS_TT_mrt)
PLAN_BLOCK_LIBS_FF_mrt := $(BLOCK_LIBS_FF_mrt)
PLAN_BLOCK_VIEWS_mrt := $(PNR_BLOCK_VIEWS_mrt)

# Hold repair's own options: ends that meet the margin get no padding, and placed cells stay
ECO_HOLD_REPAIR_OPTIONS := -hold_missed_only -skip_cell_moves -skip_placing_again

# Step N of level L's ECO: $(call eco_run,L,N,script[,VARIABLE=value])
define eco_run
	@mkdir -p $(BUILD)/$(1)/eco/logs
	@echo "eco $(1) $(2)"
	@cd $(BUILD)/$(1)/eco && /usr/bin/env LEVEL=$(1) RESULTS=$(abspath $(BUILD)/$(1)/eco) FLOW_DIR=$(abspath flow) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) START_DB=$(abspath $(BUILD)/$(1)/pnr/8_finish.odb) \
	  SDC=$(abspath $(SDC_B0_$(1))) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS_SS="$(ECO_BLOCK_LIBS_SS_$(1))" \
	  BLOCK_LIBS_TT="$(ECO_BLOCK_LIBS_TT_$(1))" BLOCK_LIBS_FF="$(ECO_BLOCK_LIBS_FF_$(1))" HOLD_REPAIR_OPTIONS="$(ECO_HOLD_REPAIR_OPTIONS)" $(4) \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" $(ROUTER) -exit $(abspath eco/$(3)) > logs/$(2).log 2>&1 \
	  || { tail -n 30 logs/$(2).log; exit 1; }
	@grep -E '^(FIGURE|eco:)' $(BUILD)/$(1)/eco/logs/$(2).log; tail -n 1 $(BUILD)/$(1)/eco/logs/$(2).log
endef

define eco_level
$(BUILD)/$(1)/eco/9_eco.odb: $(BUILD)/$(1)/pnr/8_finish.odb eco/$(1).tcl eco/common.tcl $$(SDC_B0_$(1)) \
	  constraints/$(1).b0.common.sdc $$(ECO_BLOCK_VIEWS_$(1))
	$$(call eco_run,$(1),9_eco,$(1).tcl)

$(BUILD)/$(1)/eco/final.gds: $(BUILD)/$(1)/eco/9_eco.odb flow/merge_gds.py $$(ECO_BLOCK_GDS_$(1))
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd in_def=$(BUILD)/$(1)/eco/9_eco.def -rd out_gds=$$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd block_gds_files="$(abspath $(ECO_BLOCK_GDS_$(1)))" \
	  -rd block_lef_files="$(BLOCK_LEFS_$(1))" > $(BUILD)/$(1)/eco/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/eco/logs/gds.log; exit 1; }

$(BUILD)/$(1)/eco/$(1)_%.lib: $(BUILD)/$(1)/eco/9_eco.odb eco/views.tcl constraints/$(1).b0.view.sdc
	$$(call eco_run,$(1),views_$$*,views.tcl,CORNER=$$*)

$(BUILD)/$(1)/eco/$(1).lef: $(BUILD)/$(1)/eco/$(1)_SS.lib

# Dry run on the A0 database: B0's expected work against its budget; nothing is saved
$(BUILD)/$(1)/eco/reports/eco_plan.rpt: $(BUILD)/$(1)/pnr/8_finish.odb eco/$(1).tcl eco/common.tcl $$(SDC_B0_$(1)) \
	  constraints/$(1).b0.common.sdc $$(PLAN_BLOCK_VIEWS_$(1))
	$$(call eco_run,$(1),plan,$(1).tcl,ECO_DRY_RUN=1 BLOCK_LIBS_SS="$$(PLAN_BLOCK_LIBS_SS_$(1))" BLOCK_LIBS_TT="$$(PLAN_BLOCK_LIBS_TT_$(1))" BLOCK_LIBS_FF="$$(PLAN_BLOCK_LIBS_FF_$(1))")

.PHONY: $(1)-b0 $(1)-b0-gds $(1)-b0-plan
$(1)-b0-gds: $(BUILD)/$(1)/eco/final.gds
$(1)-b0-plan: $(BUILD)/$(1)/eco/reports/eco_plan.rpt
endef

$(eval $(call eco_level,mrt_subtree))
$(eval $(call eco_level,mrt))

# The partition's abstract must come out of the B0 layout exactly as from A0's, since the top keeps it
mrt_subtree-b0: $(BUILD)/mrt_subtree/eco/final.gds $(BUILD)/mrt_subtree/eco/mrt_subtree_SS.lib \
	  $(BUILD)/mrt_subtree/eco/mrt_subtree_TT.lib $(BUILD)/mrt_subtree/eco/mrt_subtree_FF.lib $(BUILD)/mrt_subtree/eco/mrt_subtree.lef \
	  $(BUILD)/mrt_subtree/pnr/mrt_subtree.lef
	@cmp -s $(BUILD)/mrt_subtree/eco/mrt_subtree.lef $(BUILD)/mrt_subtree/pnr/mrt_subtree.lef \
	  || { echo "FAIL the B0 partition's abstract differs from A0's"; exit 1; }

mrt-b0: $(BUILD)/mrt/eco/final.gds

.PHONY: b0 b0-plan
b0: mrt_subtree-b0 mrt-b0
b0-plan: mrt_subtree-b0-plan mrt-b0-plan

# Equivalence of each B0 netlist with the frozen RTL, as for A0's
.PHONY: eq-b0-mrt_subtree eq-b0-mrt
eq-b0-mrt_subtree eq-b0-mrt: eq-b0-%: $(BUILD)/%/eco/9_eco.odb
	$(MAKE) eq-$* EQ_NETLIST=$(BUILD)/$*/eco/9_eco.v

# Scan chains flushed through the B0 netlists
.PHONY: check-scan-b0-mrt_subtree check-scan-b0-mrt
check-scan-b0-mrt_subtree: $(BUILD)/mrt_subtree/eco/9_eco.odb
	$(MAKE) check-scan-mrt_subtree SCAN_NETLISTS_mrt_subtree=$(BUILD)/mrt_subtree/eco/9_eco.v

check-scan-b0-mrt: $(BUILD)/mrt/eco/9_eco.odb $(BUILD)/mrt_subtree/eco/9_eco.odb
	$(MAKE) check-scan-mrt SCAN_NETLISTS_mrt="$(BUILD)/mrt/eco/9_eco.v $(BUILD)/mrt_subtree/eco/9_eco.v"

# Trial metal-only change on the routed C0 top (make GRADE=c0 trial), not for release, with the
# partition's C0 views
TRIAL_DIR := $(BUILD)/mrt/trial

$(TRIAL_DIR)/9_trial.odb: $(BUILD)/mrt/pnr/8_finish.odb eco/trial.tcl eco/common.tcl $(SDC_mrt) $(PNR_BLOCK_VIEWS_mrt)
	@mkdir -p $(TRIAL_DIR)/logs
	@echo "trial mrt 9_trial"
	@cd $(TRIAL_DIR) && /usr/bin/env LEVEL=mrt RESULTS=$(abspath $(TRIAL_DIR)) FLOW_DIR=$(abspath flow) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) START_DB=$(abspath $(BUILD)/mrt/pnr/8_finish.odb) \
	  SDC=$(abspath $(SDC_mrt)) BLOCK_LEFS="$(BLOCK_LEFS_mrt)" BLOCK_LIBS_SS="$(BLOCK_LIBS_SS_mrt)" \
	  BLOCK_LIBS_TT="$(BLOCK_LIBS_TT_mrt)" BLOCK_LIBS_FF="$(BLOCK_LIBS_FF_mrt)" \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" $(ROUTER) -exit $(abspath eco/trial.tcl) > logs/9_trial.log 2>&1 \
	  || { tail -n 30 logs/9_trial.log; exit 1; }
	@grep -E '^(FIGURE|trial:)' $(TRIAL_DIR)/logs/9_trial.log; tail -n 1 $(TRIAL_DIR)/logs/9_trial.log

$(TRIAL_DIR)/final.gds: $(TRIAL_DIR)/9_trial.odb flow/merge_gds.py $(PNR_BLOCK_GDS_mrt)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd in_def=$(TRIAL_DIR)/9_trial.def -rd out_gds=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd block_gds_files="$(abspath $(PNR_BLOCK_GDS_mrt))" \
	  -rd block_lef_files="$(BLOCK_LEFS_mrt)" > $(TRIAL_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TRIAL_DIR)/logs/gds.log; exit 1; }

.PHONY: trial
trial: $(TRIAL_DIR)/final.gds

# Stepping C1 on the routed C0 top (after the C1 block of the Makefile): the netlist change and its
# global route, then the detailed route, both with C0's settings and the C0 partition's views
C1_C0 := build/c0
C1_LAYOUT := $(C1)/mrt/eco
C1_BLOCK_VIEWS := $(C1_C0)/mrt_subtree/pnr/mrt_subtree.lef $(C1_C0)/mrt_subtree/pnr/mrt_subtree_SS.lib \
	$(C1_C0)/mrt_subtree/pnr/mrt_subtree_TT.lib $(C1_C0)/mrt_subtree/pnr/mrt_subtree_FF.lib

# Stage of the C1 change: $(call c1_run,LOG,STAGE)
define c1_run
	@mkdir -p $(C1_LAYOUT)/logs
	@echo "c1 mrt $(1)"
	@cd $(C1_LAYOUT) && /usr/bin/env LEVEL=mrt GRADE=c0 C1_STAGE=$(2) RESULTS=$(abspath $(C1_LAYOUT)) FLOW_DIR=$(abspath flow) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) START_DB=$(abspath $(C1_C0)/mrt/pnr/8_finish.odb) \
	  SDC=$(abspath constraints/mrt.c0.func.sdc) BLOCK_LEFS="$(abspath $(C1_C0)/mrt_subtree/pnr/mrt_subtree.lef)" \
	  BLOCK_LIBS_SS="$(abspath $(C1_C0)/mrt_subtree/pnr/mrt_subtree_SS.lib)" \
	  BLOCK_LIBS_TT="$(abspath $(C1_C0)/mrt_subtree/pnr/mrt_subtree_TT.lib)" \
	  BLOCK_LIBS_FF="$(abspath $(C1_C0)/mrt_subtree/pnr/mrt_subtree_FF.lib)" \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" $(ROUTER) -exit $(abspath eco/c1.tcl) > logs/$(1).log 2>&1 \
	  || { tail -n 30 logs/$(1).log; exit 1; }
	@grep -E '^(FIGURE|c1:)' $(C1_LAYOUT)/logs/$(1).log; tail -n 1 $(C1_LAYOUT)/logs/$(1).log
endef

$(C1_LAYOUT)/9_c1_edit.odb: $(C1_C0)/mrt/pnr/8_finish.odb eco/c1.tcl eco/common.tcl constraints/mrt.c0.func.sdc \
	  constraints/mrt.c0.common.sdc $(C1_BLOCK_VIEWS)
	$(call c1_run,9_c1_edit,edit)

$(C1_LAYOUT)/9_c1.odb: $(C1_LAYOUT)/9_c1_edit.odb
	$(call c1_run,9_c1,route)

$(C1)/mrt/c1.gds: $(C1_LAYOUT)/9_c1.odb flow/merge_gds.py $(C1_C0)/mrt_subtree/final.gds
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd in_def=$(C1_LAYOUT)/9_c1.def -rd out_gds=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd block_gds_files="$(abspath $(C1_C0)/mrt_subtree/final.gds)" \
	  -rd block_lef_files="$(abspath $(C1_C0)/mrt_subtree/pnr/mrt_subtree.lef)" > $(C1_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(C1_LAYOUT)/logs/gds.log; exit 1; }

.PHONY: c1-edit c1-route c1-gds
c1-edit: $(C1_LAYOUT)/9_c1_edit.odb
c1-route: $(C1_LAYOUT)/9_c1.odb
c1-gds: $(C1)/mrt/c1.gds
