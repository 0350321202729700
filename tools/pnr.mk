# Layout stages, run by laypnr on the Tcl stages in flow/

ROUTER ?= laypnr
PNR_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout

PNR_SCRIPTS_mrt_subtree := floorplan_subtree.tcl pdn_subtree.tcl scan_swap.tcl place.tcl cts.tcl groute.tcl route.tcl finish.tcl
PNR_SCRIPTS_mrt := floorplan_top.tcl pdn_top.tcl scan_swap.tcl place.tcl cts.tcl groute.tcl route.tcl finish.tcl

NETLIST_mrt_subtree ?= $(BUILD)/mrt_subtree/synth/synth.v
NETLIST_mrt ?= $(BUILD)/mrt/synth/synth.v
SDC_mrt_subtree ?= constraints/mrt_subtree$(SDC_GRADE).func.sdc
SDC_mrt ?= constraints/mrt$(SDC_GRADE).func.sdc

# The top reads the placed partition's abstract and timing views, from the build folder of its own
# grade or stepping unless PARTITION_BUILD names another
PARTITION_BUILD ?= $(BUILD)
BLOCK_LEFS_mrt := $(abspath $(PARTITION_BUILD)/mrt_subtree/pnr/mrt_subtree.lef)
BLOCK_LIBS_SS_mrt := $(abspath $(PARTITION_BUILD)/mrt_subtree/pnr/mrt_subtree_SS.lib)
BLOCK_LIBS_TT_mrt := $(abspath $(PARTITION_BUILD)/mrt_subtree/pnr/mrt_subtree_TT.lib)
BLOCK_LIBS_FF_mrt := $(abspath $(PARTITION_BUILD)/mrt_subtree/pnr/mrt_subtree_FF.lib)

# Hold repair's own option: ends that meet the level's margin get no further padding
PNR_HOLD_REPAIR_OPTIONS := -hold_missed_only

# Stage N of level L: $(call pnr_run,L,N,script[,VARIABLE=value])
define pnr_run
	@mkdir -p $(BUILD)/$(1)/pnr/logs
	@echo "layout $(1) $(2)"
	@cd $(BUILD)/$(1)/pnr && /usr/bin/env LEVEL=$(1) RESULTS=$(abspath $(BUILD)/$(1)/pnr) FLOW_DIR=$(abspath flow) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) NETLIST=$(abspath $(NETLIST_$(1))) \
	  SDC=$(abspath $(SDC_$(1))) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS_SS="$(BLOCK_LIBS_SS_$(1))" \
	  BLOCK_LIBS_TT="$(BLOCK_LIBS_TT_$(1))" BLOCK_LIBS_FF="$(BLOCK_LIBS_FF_$(1))" \
	  HOLD_REPAIR_OPTIONS="$(PNR_HOLD_REPAIR_OPTIONS)" $(4) \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" $(ROUTER) -exit $(abspath flow/$(3)) > logs/$(2).log 2>&1 \
	  || { tail -n 30 logs/$(2).log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/pnr/logs/$(2).log
endef

define pnr_level
$(BUILD)/$(1)/pnr/1_floorplan.odb: $$(NETLIST_$(1)) flow/$(word 1,$(PNR_SCRIPTS_$(1))) flow/common.tcl flow/$(1).tcl \
	  $(if $(GRADE),flow/$(1)-$(GRADE).tcl) $$(PNR_BLOCK_VIEWS_$(1))
	$$(call pnr_run,$(1),1_floorplan,$(word 1,$(PNR_SCRIPTS_$(1))))

$(BUILD)/$(1)/pnr/2_pdn.odb: $(BUILD)/$(1)/pnr/1_floorplan.odb flow/$(word 2,$(PNR_SCRIPTS_$(1)))
	$$(call pnr_run,$(1),2_pdn,$(word 2,$(PNR_SCRIPTS_$(1))))

$(BUILD)/$(1)/pnr/3_scan.odb: $(BUILD)/$(1)/pnr/2_pdn.odb flow/scan_swap.tcl
	$$(call pnr_run,$(1),3_scan,scan_swap.tcl)

$(BUILD)/$(1)/pnr/4_place.odb: $(BUILD)/$(1)/pnr/3_scan.odb flow/place.tcl flow/scan_stitch.tcl $$(SDC_$(1)) $$(PNR_PLACE_INPUTS_$(1))
	$$(call pnr_run,$(1),4_place,place.tcl)

$(BUILD)/$(1)/pnr/5_cts.odb: $(BUILD)/$(1)/pnr/4_place.odb flow/cts.tcl
	$$(call pnr_run,$(1),5_cts,cts.tcl)

$(BUILD)/$(1)/pnr/6_groute.odb: $(BUILD)/$(1)/pnr/5_cts.odb flow/groute.tcl
	$$(call pnr_run,$(1),6_groute,groute.tcl)

$(BUILD)/$(1)/pnr/7_route.odb: $(BUILD)/$(1)/pnr/6_groute.odb flow/route.tcl
	$$(call pnr_run,$(1),7_route,route.tcl)

$(BUILD)/$(1)/pnr/8_finish.odb: $(BUILD)/$(1)/pnr/7_route.odb flow/finish.tcl
	$$(call pnr_run,$(1),8_finish,finish.tcl)

$(BUILD)/$(1)/pnr/$(1)_%.lib: $(BUILD)/$(1)/pnr/8_finish.odb flow/views.tcl constraints/$(1)$(SDC_GRADE).view.sdc
	$$(call pnr_run,$(1),views_$$*,views.tcl,CORNER=$$*)

$(BUILD)/$(1)/pnr/$(1).lef: $(BUILD)/$(1)/pnr/$(1)_SS.lib

$(BUILD)/$(1)/pnr/8_finish.spef: $(BUILD)/$(1)/pnr/8_finish.odb flow/spef.tcl
	$$(call pnr_run,$(1),spef,spef.tcl)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/pnr/8_finish.odb flow/merge_gds.py $$(PNR_BLOCK_GDS_$(1))
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd in_def=$(BUILD)/$(1)/pnr/8_finish.def -rd out_gds=$$@ \
	  -rd platform_dir=$(PLATFORM_DIR) -rd block_gds_files="$(abspath $(PNR_BLOCK_GDS_$(1)))" \
	  -rd block_lef_files="$(BLOCK_LEFS_$(1))" > $(BUILD)/$(1)/pnr/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/pnr/logs/gds.log; exit 1; }

.PHONY: check-floorplan-$(1) $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-finish $(1)-gds $(1)-spef $(1)-views $(1)-pictures
$(1)-floorplan: $(BUILD)/$(1)/pnr/1_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pnr/2_pdn.odb
$(1)-scan: $(BUILD)/$(1)/pnr/3_scan.odb
$(1)-place: $(BUILD)/$(1)/pnr/4_place.odb
$(1)-cts: $(BUILD)/$(1)/pnr/5_cts.odb
$(1)-groute: $(BUILD)/$(1)/pnr/6_groute.odb
$(1)-route: $(BUILD)/$(1)/pnr/7_route.odb
$(1)-finish: $(BUILD)/$(1)/pnr/8_finish.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-spef: $(BUILD)/$(1)/pnr/8_finish.spef
$(1)-views: $(BUILD)/$(1)/pnr/$(1)_SS.lib $(BUILD)/$(1)/pnr/$(1)_TT.lib $(BUILD)/$(1)/pnr/$(1)_FF.lib $(BUILD)/$(1)/pnr/$(1).lef

check-floorplan-$(1): $(BUILD)/$(1)/pnr/4_place.odb scripts/check_floorplan.tcl
	LEVEL=$(1) DEF=$(BUILD)/$(1)/pnr/4_place.def BLOCK_LEFS="$(BLOCK_LEFS_$(1))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/$(1)/pnr/logs/check_floorplan.log 2>&1; \
	  status=$$$$?; grep -E '^(ok|FAIL|check_floorplan)' $(BUILD)/$(1)/pnr/logs/check_floorplan.log; exit $$$$status

$(1)-pictures: $(BUILD)/$(1)/pnr/6_groute.odb flow/placement_map.py flow/congestion_map.py
	$(KLAYOUT) -zz -r flow/placement_map.py -rd in_def=$(BUILD)/$(1)/pnr/4_place.def \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BLOCK_LEFS_$(1))" \
	  -rd out_png=runs/$(1)$(if $(GRADE),-$(GRADE))_placement.png > $(BUILD)/$(1)/pnr/logs/pictures.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/pnr/logs/pictures.log; exit 1; }
	convert runs/$(1)$(if $(GRADE),-$(GRADE))_placement.png -colors 16 runs/$(1)$(if $(GRADE),-$(GRADE))_placement.png
	$(KLAYOUT) -zz -r flow/congestion_map.py -rd segments=$(BUILD)/$(1)/pnr/6_groute.segments \
	  -rd in_def=$(BUILD)/$(1)/pnr/6_groute.def -rd platform_dir=$(PLATFORM_DIR) \
	  -rd adjustments="$$$$(sed -n 's/^set layer_adjustments {\(.*\)}/\1/p' flow/$(1).tcl)" \
	  -rd out_png=runs/$(1)$(if $(GRADE),-$(GRADE))_congestion.png >> $(BUILD)/$(1)/pnr/logs/pictures.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/pnr/logs/pictures.log; exit 1; }
endef

PNR_BLOCK_VIEWS_mrt := $(PARTITION_BUILD)/mrt_subtree/pnr/mrt_subtree.lef $(PARTITION_BUILD)/mrt_subtree/pnr/mrt_subtree_SS.lib \
	$(PARTITION_BUILD)/mrt_subtree/pnr/mrt_subtree_TT.lib $(PARTITION_BUILD)/mrt_subtree/pnr/mrt_subtree_FF.lib
PNR_BLOCK_GDS_mrt := $(PARTITION_BUILD)/mrt_subtree/final.gds

$(eval $(call pnr_level,mrt_subtree))
$(eval $(call pnr_level,mrt))

# Floorplan and scan targets on the placed design of each level
.PHONY: check-floorplan
check-floorplan: check-floorplan-mrt_subtree check-floorplan-mrt
