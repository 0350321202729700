# Murphi models of the credit links and the node pipeline

BUILD ?= $(CURDIR)/../build/model
RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS = --deadlock-detection off --threads $(THREADS)

PASSING = credit_link node_pipeline node_pipeline_branch1
NEGATIVE = credit_link_short_reset node_pipeline_no_credit

.PHONY: all clean
all: $(PASSING:%=$(BUILD)/%.pass) $(NEGATIVE:%=$(BUILD)/%.fail)

# Model variants
$(BUILD)/credit_link.m: credit_link.m | $(BUILD)
	cp $< $@

$(BUILD)/node_pipeline.m: node_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/node_pipeline_branch1.m: node_pipeline.m | $(BUILD)
	sed 's/^  BRANCH_CELLS: 2;/  BRANCH_CELLS: 1;/' $< > $@
	grep -q '^  BRANCH_CELLS: 1;' $@

# A one-cycle core reset lets a credit pulse from before the reset survive it,
# when the partition resets one cycle after the top.
$(BUILD)/credit_link_short_reset.m: credit_link.m | $(BUILD)
	sed 's/^  RESET_CYCLES: 15;/  RESET_CYCLES: 1;/; s/-> lag_next = no_lag)$$/&\n    \& (reset_next \& !reset_now \& !reset_before -> lag_next = receiver_lags)/' $< > $@
	grep -q '^  RESET_CYCLES: 1;' $@
	grep -q 'lag_next = receiver_lags)' $@

# A node that admits a cell to branch 1 without its credit overruns the queue.
$(BUILD)/node_pipeline_no_credit.m: node_pipeline.m | $(BUILD)
	sed 's/needs_branch(n, b) -> credit\[b\] > 0/needs_branch(n, b) -> (b = 1 | credit[b] > 0)/; s/take\[b\] := true;/take[b] := credit[b] > 0;/; /^invariant "credits conserved"/,/^  end;/d' $< > $@
	grep -q 'b = 1 | credit' $@

# Verifiers, single-threaded for the negative runs so that they stop on the same error
$(NEGATIVE:%=$(BUILD)/%): THREADS = 1

.SECONDARY:

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $<.log 2>&1 || (tail -40 $<.log; exit 1)
	grep -q 'No error found' $<.log
	grep 'states,' $<.log
	touch $@

# Negative runs must fail on the expected check and on nothing else
$(BUILD)/credit_link_short_reset.fail: $(BUILD)/credit_link_short_reset
	! timeout $(TIME_LIMIT) $< > $<.log 2>&1
	grep -q 'owed beyond capacity' $<.log
	touch $@

$(BUILD)/node_pipeline_no_credit.fail: $(BUILD)/node_pipeline_no_credit
	! timeout $(TIME_LIMIT) $< > $<.log 2>&1
	grep -q 'write into a full branch queue' $<.log
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
