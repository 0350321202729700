# Equivalence of a level's netlist with its RTL by eqcheck, after tools/synth.mk

eq_clocks_mrt = clk reg_clk
eq_clocks_mrt_subtree = clk

# Several clocks leave the glitch and crossing guard off: crossings are judged by sign-off
eq_control_rule = $(if $(word 2,$(eq_clocks_$1)),off,on)

# A reference with x or undriven bits lets those bits take any value in the netlist
eq_golden_x = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $1 && echo dont_care || echo free)

# Folder of a level's job; EQ_DIR names another, so that several netlists of one level keep their jobs
eq_dir = $(if $(EQ_DIR),$(EQ_DIR),$(BUILD)/eq/$1)

# eqcheck refuses a path through a link, so it runs in the real folder behind build/, with its inputs one below
define equivalence
	rm -rf $(call eq_dir,$1)
	mkdir -p $(call eq_dir,$1)/in
	gatesyn ref --top $1 $(foreach library,$(SYNTH_LIBERTY),--lib $(library)) \
		$(foreach box,$(synth_blackboxes_$1),--blackbox $(box)) --remove-port scan_out \
		--findings $(call eq_dir,$1)/in/ref.findings -o $(call eq_dir,$1)/in/ref.v $(call synth_files,$1) \
		> $(call eq_dir,$1)/ref.log 2>&1 || (cat $(call eq_dir,$1)/ref.log; exit 1)
	python3 tools/remove_ports.py $(EQ_NETLIST) $(call eq_dir,$1)/in/net.v $1 scan_out
	cp -r $(BUILD)/$1/synth/stages $(call eq_dir,$1)/in/stages
	sed -e "s|@TOP@|$1|" -e "s|@LIBERTY@|$(call eq_list,$(SYNTH_LIBERTY))|" -e "s|@CLOCKS@|$(call eq_list,$(eq_clocks_$1))|" \
		-e "s|@CONTROL_RULE@|$(call eq_control_rule,$1)|" \
		-e "s|@GOLDEN_X@|$(call eq_golden_x,$(call eq_dir,$1)/in/ref.findings)|" tools/eqcheck.yaml > $(call eq_dir,$1)/job.yaml
	cd $$(realpath $(call eq_dir,$1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -E 'Verdict|UNDECIDED|DIFFERENT' eqcheck.out || tail -n 20 eqcheck.out; exit $$status
endef

# A YAML list of quoted words
comma = ,
space = $(eval) $(eval)
eq_list = $(subst $(space),$(comma)$(space),$(foreach item,$1,'$(item)'))

# EQ_NETLIST names another netlist of the level, such as the placed one with scan
.PHONY: eq-mrt_subtree eq-mrt
eq-mrt_subtree: EQ_NETLIST ?= $(BUILD)/mrt_subtree/synth/synth.v
eq-mrt_subtree: $(BUILD)/mrt_subtree/synth/synth.v
	$(call equivalence,mrt_subtree)

eq-mrt: EQ_NETLIST ?= $(BUILD)/mrt/synth/synth.v
eq-mrt: $(BUILD)/mrt/synth/synth.v
	$(call equivalence,mrt)

# Stepping C1 against its patched RTL, with the patched RTL's synthesis stages as hints: the change's
# netlist before routing, then the routed one
.PHONY: eq-c1-edit eq-c1
eq-c1-edit: $(C1)/mrt/eco/9_c1_edit.odb $(C1)/src/patched.stamp
	$(MAKE) GRADE= BUILD=$(C1) synth_design_mrt=designs/mrt-c1.json EQ_DIR=$(C1)/eq/edit eq-mrt EQ_NETLIST=$(C1)/mrt/eco/9_c1_edit.v

eq-c1: $(C1)/mrt/eco/9_c1.odb $(C1)/src/patched.stamp
	$(MAKE) GRADE= BUILD=$(C1) synth_design_mrt=designs/mrt-c1.json EQ_DIR=$(C1)/eq/route eq-mrt EQ_NETLIST=$(C1)/mrt/eco/9_c1.v
