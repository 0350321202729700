# Synthesis of the partition and the top with gatesyn

SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY = $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach vt,LVT SLVT,$(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
		$(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
		$(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
		$(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(SYNTH_LIB_DIR)/fakeram7_64x256.lib

# Sources of each level, from its design file; the SRAM model stays out, since the SRAM is a library cell.
# A stepping with RTL of its own names its design file before this include.
synth_design_mrt ?= design.json
synth_design_mrt_subtree ?= designs/mrt_subtree.json
synth_files = $(filter-out models/%,$(if $(wildcard $(synth_design_$1)),$(shell jq -r '.files[]' $(synth_design_$1))))

# The top sees the partition as a black box
synth_blackboxes_mrt = mrt_subtree
synth_blackboxes_mrt_subtree =

define synthesize
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $1 $(@D) constraints/$1$(SDC_GRADE).func.sdc "$(synth_blackboxes_$1)" "$(SYNTH_LIBERTY)" \
		$(call synth_files,$1) > $(@D)/synth.log 2>&1 || (tail -n 40 $(@D)/synth.log; rm -f $@; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log
endef

.PHONY: synth-mrt_subtree synth-mrt
synth-mrt_subtree: $(BUILD)/mrt_subtree/synth/synth.v
synth-mrt: $(BUILD)/mrt/synth/synth.v

$(BUILD)/mrt_subtree/synth/synth.v: tools/synth.tcl tools/synth.mk constraints/mrt_subtree$(SDC_GRADE).func.sdc \
		constraints/mrt_subtree$(SDC_GRADE).common.sdc $(synth_design_mrt_subtree) $(call synth_files,mrt_subtree)
	$(call synthesize,mrt_subtree)

$(BUILD)/mrt/synth/synth.v: tools/synth.tcl tools/synth.mk constraints/mrt$(SDC_GRADE).func.sdc \
		constraints/mrt$(SDC_GRADE).common.sdc $(synth_design_mrt) $(call synth_files,mrt)
	$(call synthesize,mrt)
