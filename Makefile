# Pupuke-MRT: synthesis, layout, checks and sign-off of mrt_subtree and mrt

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/synth.mk
include tools/equivalence.mk
include tools/pnr.mk
include tools/eco.mk
include tools/sim.mk
include tools/handoff.mk
include scripts/checks.mk

LEVELS := mrt_subtree mrt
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

# Sign-off of A0 and B0: the partitions first, since each top's run reads its partition's passing
# run, each revision's pair side by side. SIGNOFF_FLAGS takes --record or --release, one at a
# time, since sign-off refuses to record in a release run.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6

signoff: gds views b0
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; for configs in "mrt_subtree mrt_subtree-b0" "mrt mrt-b0"; do \
	  pids=""; \
	  for config in $$configs; do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$config \
	      > $(SIGNOFF_OUT)/$$config.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for config in $$configs; do tail -n 1 $(SIGNOFF_OUT)/$$config.log; done; \
	done; \
	$(MAKE) checks checks-b0 || status=1; exit $$status
