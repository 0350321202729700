# Equivalence of a level's netlist with its RTL by eqcheck, after tools/synth.mk

eq_clocks_mrt = clk reg_clk
eq_clocks_mrt_subtree = clk

# Several clocks leave the glitch and crossing guard off: crossings are judged by sign-off
eq_control_rule = $(if $(word 2,$(eq_clocks_$1)),off,on)

# A reference with x or undriven bits lets those bits take any value in the netlist
eq_golden_x = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $1 && echo dont_care || echo free)

# eqcheck refuses a path through a link, so it runs in the real folder behind build/, with its inputs one below
define equivalence
	rm -rf $(BUILD)/eq/$1
	mkdir -p $(BUILD)/eq/$1/in
	gatesyn ref --top $1 $(foreach library,$(SYNTH_LIBERTY),--lib $(library)) \
		$(foreach box,$(synth_blackboxes_$1),--blackbox $(box)) --remove-port scan_out \
		--findings $(BUILD)/eq/$1/in/ref.findings -o $(BUILD)/eq/$1/in/ref.v $(call synth_files,$1) \
		> $(BUILD)/eq/$1/ref.log 2>&1 || (cat $(BUILD)/eq/$1/ref.log; exit 1)
	python3 tools/remove_ports.py $(EQ_NETLIST) $(BUILD)/eq/$1/in/net.v $1 scan_out
	cp -r $(BUILD)/$1/synth/stages $(BUILD)/eq/$1/in/stages
	sed -e "s|@TOP@|$1|" -e "s|@LIBERTY@|$(call eq_list,$(SYNTH_LIBERTY))|" -e "s|@CLOCKS@|$(call eq_list,$(eq_clocks_$1))|" \
		-e "s|@CONTROL_RULE@|$(call eq_control_rule,$1)|" \
		-e "s|@GOLDEN_X@|$(call eq_golden_x,$(BUILD)/eq/$1/in/ref.findings)|" tools/eqcheck.yaml > $(BUILD)/eq/$1/job.yaml
	cd $$(realpath $(BUILD)/eq/$1) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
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
