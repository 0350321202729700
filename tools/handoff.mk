# Hand-off views of each revision and level, written by laypnr from the routed databases

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Routed database, GDS and constraint names of each revision
HANDOFF_DB_A0_mrt_subtree := $(BUILD)/mrt_subtree/pnr/8_finish.odb
HANDOFF_DB_A0_mrt := $(BUILD)/mrt/pnr/8_finish.odb
HANDOFF_GDS_A0_mrt_subtree := $(BUILD)/mrt_subtree/final.gds
HANDOFF_GDS_A0_mrt := $(BUILD)/mrt/final.gds
HANDOFF_SDC_A0 :=
HANDOFF_BLOCK_A0 := $(BUILD)/mrt_subtree/pnr
HANDOFF_DB_B0_mrt_subtree := $(BUILD)/mrt_subtree/eco/9_eco.odb
HANDOFF_DB_B0_mrt := $(BUILD)/mrt/eco/9_eco.odb
HANDOFF_GDS_B0_mrt_subtree := $(BUILD)/mrt_subtree/eco/final.gds
HANDOFF_GDS_B0_mrt := $(BUILD)/mrt/eco/final.gds
HANDOFF_SDC_B0 := .b0
HANDOFF_BLOCK_B0 := $(BUILD)/mrt_subtree/eco

# A speed grade has one revision, its routed layout, named by the grade and built in its own folder
HANDOFF_DB_$(GRADE)_mrt_subtree := $(BUILD)/mrt_subtree/pnr/8_finish.odb
HANDOFF_DB_$(GRADE)_mrt := $(BUILD)/mrt/pnr/8_finish.odb
HANDOFF_GDS_$(GRADE)_mrt_subtree := $(BUILD)/mrt_subtree/final.gds
HANDOFF_GDS_$(GRADE)_mrt := $(BUILD)/mrt/final.gds
HANDOFF_SDC_$(GRADE) := $(SDC_GRADE)
HANDOFF_BLOCK_$(GRADE) := $(BUILD)/mrt_subtree/pnr
HANDOFF_REVISIONS := $(if $(filter d0 e0,$(GRADE)),,$(if $(GRADE),$(GRADE),A0 B0))

# Views of revision R at level L: $(call handoff_level,R,L)
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2)/done: $(HANDOFF_DB_$(1)_$(2)) $(HANDOFF_GDS_$(1)_$(2)) flow/handoff.tcl
	@rm -rf $$(@D) && mkdir -p $$(@D)/logs
	@echo "hand-off $(1) $(2)"
	@for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=$(2) RESULTS=$(abspath $$(@D))/logs FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PNR_THREADS=$(PNR_THREADS) HANDOFF_DIR=$(abspath $$(@D)) DATABASE=$(abspath $(HANDOFF_DB_$(1)_$(2))) \
	    CORNER=$$$$corner VIEW_SDC=$(abspath constraints/$(2)$(HANDOFF_SDC_$(1)).view.sdc) \
	    $(foreach corner,$(HANDOFF_CORNERS),BLOCK_LIBS_$(corner)="$(if $(filter mrt,$(2)),$(abspath $(HANDOFF_BLOCK_$(1))/mrt_subtree_$(corner).lib))") \
	    $(ROUTER) -exit $(abspath flow/handoff.tcl) > $$(@D)/logs/$$$$corner.log 2>&1 \
	    || { tail -n 20 $$(@D)/logs/$$$$corner.log; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  LEVEL=$(2) RESULTS=$(abspath $$(@D))/logs FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PNR_THREADS=$(PNR_THREADS) HANDOFF_DIR=$(abspath $$(@D)) DATABASE=$(abspath $(HANDOFF_DB_$(1)_$(2))) \
	    MODE=$$$$mode MODE_SDC=$(abspath constraints/$(2)$(HANDOFF_SDC_$(1)).$$$$mode.sdc) \
	    BLOCK_LIBS_SS="$(if $(filter mrt,$(2)),$(abspath $(HANDOFF_BLOCK_$(1))/mrt_subtree_SS.lib))" \
	    $(ROUTER) -exit $(abspath flow/handoff.tcl) > $$(@D)/logs/$$$$mode.log 2>&1 \
	    || { tail -n 20 $$(@D)/logs/$$$$mode.log; exit 1; }; \
	done
	@cp $(HANDOFF_DB_$(1)_$(2)) $$(@D)/$(2).odb
	@cp $(HANDOFF_GDS_$(1)_$(2)) $$(@D)/$(2).gds
	@ls $$(@D) > $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,mrt_subtree mrt,$(eval $(call handoff_level,$(revision),$(level)))))

HANDOFF_TARGETS := $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/mrt_subtree/done $(HANDOFF_DIR)/$(revision)/mrt/done)

# Stepping C1: the top alone, over the C0 partition's views and with C0's constraints
HANDOFF_DB_C1_mrt := $(C1)/mrt/eco/9_c1.odb
HANDOFF_GDS_C1_mrt := $(C1)/mrt/c1.gds
HANDOFF_SDC_C1 := .c0
HANDOFF_BLOCK_C1 := build/c0/mrt_subtree/pnr
ifeq ($(GRADE),)
$(eval $(call handoff_level,C1,mrt))
endif

.PHONY: handoff-c1
handoff-c1: $(HANDOFF_DIR)/C1/mrt/done

# Stepping D0: its own top alone, over the C0 partition's views and with C0's constraints
ifeq ($(GRADE),d0)
HANDOFF_DB_D0_mrt := $(BUILD)/mrt/pnr/8_finish.odb
HANDOFF_GDS_D0_mrt := $(BUILD)/mrt/final.gds
HANDOFF_SDC_D0 := .c0
HANDOFF_BLOCK_D0 := build/c0/mrt_subtree/pnr
$(eval $(call handoff_level,D0,mrt))
HANDOFF_TARGETS := $(HANDOFF_DIR)/D0/mrt/done
endif

# Stepping E0: both levels, the top over E0's partition views, with C0's constraints
ifeq ($(GRADE),e0)
HANDOFF_DB_E0_mrt_subtree := $(BUILD)/mrt_subtree/pnr/8_finish.odb
HANDOFF_DB_E0_mrt := $(BUILD)/mrt/pnr/8_finish.odb
HANDOFF_GDS_E0_mrt_subtree := $(BUILD)/mrt_subtree/final.gds
HANDOFF_GDS_E0_mrt := $(BUILD)/mrt/final.gds
HANDOFF_SDC_E0 := .c0
HANDOFF_BLOCK_E0 := $(BUILD)/mrt_subtree/pnr
$(eval $(call handoff_level,E0,mrt_subtree))
$(eval $(call handoff_level,E0,mrt))
HANDOFF_TARGETS := $(HANDOFF_DIR)/E0/mrt_subtree/done $(HANDOFF_DIR)/E0/mrt/done
endif
