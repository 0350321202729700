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

# Stepping C1 against its patched RTL in two jobs (tools/c1_equivalence.py): the patched RTL against
# the bridge netlist, with the patched RTL's synthesis stages as hints and its register map pointing the
# flag and write data bit 1 at their spare flip-flops, then the bridge against C1's netlist.
# $(call c1_equivalence,NETLIST,FOLDER[,keep]): with keep, the status is written to FOLDER/status
C1_EQ_MAPS := u_regs.empty_bitmap_flag=spare_registers_ff0 u_csr_port.access_data[1]=spare_register_port_ff0

define c1_equivalence
	rm -rf $2
	mkdir -p $2/rtl/in $2/bridge/in
	gatesyn ref --top mrt $(foreach library,$(SYNTH_LIBERTY),--lib $(library)) --blackbox mrt_subtree \
		--remove-port scan_out --findings $2/rtl/in/ref.findings -o $2/rtl/in/ref.v \
		$(filter-out models/%,$(shell jq -r '.files[]' designs/mrt-c1.json)) > $2/rtl/ref.log 2>&1 \
		|| (cat $2/rtl/ref.log; exit 1)
	python3 tools/remove_ports.py $1 $2/bridge/in/net.v mrt scan_out
	python3 tools/c1_equivalence.py --netlist $2/bridge/in/net.v --bridge $2/rtl/in/net.v \
		--stages $(C1)/mrt/synth/stages --hints $2/rtl/in/stages --held spare_register_port_ff0 \
		--held-data c1_write_data_1_port --gated-like 'u_csr_port.access_data[0]$$_DFF_P_' \
		$(foreach pair,$(C1_EQ_MAPS),--map '$(pair)')
	cp $2/rtl/in/net.v $2/bridge/in/ref.v
	cp $2/rtl/in/ref.v.boxes $2/bridge/in/ref.v.boxes
	for job in rtl bridge; do \
	  sed -e "s|@TOP@|mrt|" -e "s|@LIBERTY@|$(call eq_list,$(SYNTH_LIBERTY))|" -e "s|@CLOCKS@|$(call eq_list,$(eq_clocks_mrt))|" \
	    -e "s|@CONTROL_RULE@|$(call eq_control_rule,mrt)|" \
	    -e "s|@GOLDEN_X@|$(call eq_golden_x,$2/rtl/in/ref.findings)|" tools/eqcheck.yaml > $2/$$job/job.yaml; \
	done
	sed -i '/^hints:/d' $2/bridge/job.yaml
	status=0; for job in rtl bridge; do \
	  (cd $$(realpath $2/$$job) && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=1; \
	  echo "$$job: $$(grep -E 'Verdict' $2/$$job/eqcheck.out || tail -n 5 $2/$$job/eqcheck.out)"; \
	done; $(if $3,echo $$status > $2/status,exit $$status)
endef

.PHONY: eq-c1-edit eq-c1
eq-c1-edit: $(C1)/mrt/eco/9_c1_edit.odb $(C1)/mrt/synth/synth.v
	$(call c1_equivalence,$(C1)/mrt/eco/9_c1_edit.v,$(C1)/eq/edit)

eq-c1: $(C1)/mrt/eco/9_c1.odb $(C1)/mrt/synth/synth.v
	$(call c1_equivalence,$(C1)/mrt/eco/9_c1.v,$(C1)/eq/route)

# The proof on a copy of C1's netlist whose read term skips the read clear: the first job must fail
.PHONY: check-c1-eq-case
check-c1-eq-case: $(C1)/mrt/eco/9_c1.odb $(C1)/mrt/synth/synth.v
	@mkdir -p $(C1)/eq
	python3 tests/cases/c1_read_clear_fault.py $(C1)/mrt/eco/9_c1.v $(C1)/eq/read_clear_fault.v
	$(call c1_equivalence,$(C1)/eq/read_clear_fault.v,$(C1)/eq/case,keep)
	@if grep -qx 0 $(C1)/eq/case/status; then \
	  echo "FAIL the read term without the read clear is proved equal"; exit 1; \
	elif grep -q "Verdict: NOT-EQUIVALENT" $(C1)/eq/case/rtl/eqcheck.out; then \
	  echo "PASS the read term without the read clear fails: $$(grep -m 1 -o 'Verdict: .*' $(C1)/eq/case/rtl/eqcheck.out | cut -c 1-80)"; \
	else \
	  echo "FAIL the read clear fault does not fail as a difference"; exit 1; \
	fi

# Stepping E0's RTL against D0's, ID aside: E0's RTL, with D0's package so that the revision code is
# D0's, against D0's synthesized netlist, which the release of D0 proved equal to D0's RTL. The queue
# RAMs' clocks come through E0's clock gates, and E0's flit register holds between flits, so this job
# is expected not to prove equality: its status and points are kept for the record.
E0_D0_NETLIST_mrt_subtree := build/mrt_subtree/synth/synth.v
E0_D0_NETLIST_mrt := $(D0)/mrt/synth/synth.v

.PHONY: eq-e0-d0-mrt_subtree eq-e0-d0-mrt
eq-e0-d0-mrt_subtree eq-e0-d0-mrt: eq-e0-d0-%:
	@test -f $(E0_D0_NETLIST_$*) || { echo "FAIL no D0 netlist $(E0_D0_NETLIST_$*)"; exit 1; }
	rm -rf $(BUILD)/eq/$*_d0
	mkdir -p $(BUILD)/eq/$*_d0/in
	gatesyn ref --top $* $(foreach library,$(SYNTH_LIBERTY),--lib $(library)) \
		$(foreach box,$(synth_blackboxes_$*),--blackbox $(box)) --remove-port scan_out \
		--findings $(BUILD)/eq/$*_d0/in/ref.findings -o $(BUILD)/eq/$*_d0/in/ref.v \
		$(patsubst %/mrt_pkg.sv,$(D0)/src/rtl/mrt_pkg.sv,$(call synth_files,$*)) \
		> $(BUILD)/eq/$*_d0/ref.log 2>&1 || (cat $(BUILD)/eq/$*_d0/ref.log; exit 1)
	python3 tools/remove_ports.py $(E0_D0_NETLIST_$*) $(BUILD)/eq/$*_d0/in/net.v $* scan_out
	sed -e "s|@TOP@|$*|" -e "s|@LIBERTY@|$(call eq_list,$(SYNTH_LIBERTY))|" -e "s|@CLOCKS@|$(call eq_list,$(eq_clocks_$*))|" \
		-e "s|@CONTROL_RULE@|$(call eq_control_rule,$*)|" \
		-e "s|@GOLDEN_X@|$(call eq_golden_x,$(BUILD)/eq/$*_d0/in/ref.findings)|" tools/eqcheck.yaml \
		| sed '/^hints:/d' > $(BUILD)/eq/$*_d0/job.yaml
	cd $$(realpath $(BUILD)/eq/$*_d0) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		echo "exit $$?" > status; grep -E 'Verdict|UNDECIDED|DIFFERENT' eqcheck.out | cut -c 1-300 || tail -n 20 eqcheck.out
