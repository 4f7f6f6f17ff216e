# Strawberry-SLC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/top.mk
include tools/equivalence.mk
include tools/checks.mk
include tools/handoff.mk
include tools/breakdown.mk
include tools/hold.mk

.PHONY: help ci model sim restart-mutants bench-check early pictures part-check-final top-feed top-feed-check \
    own-checks signoff signoff-part signoff-top

help:
	@echo "make ci           what continuous integration runs"
	@echo "make model        reference model tests, test cases and schedule check"
	@echo "make sim          every testbench run in the simulator"
	@echo "make restart-mutants  restart mutants of the RTL, each failing its bench runs"
	@echo "make part-place   partition through global placement"
	@echo "make top-place    top level through global placement"
	@echo "make top-feed     IR check's feed points rewritten from the top's final DEF"
	@echo "make signoff      every level rebuilt to GDS, signed off and checked"
	@echo "make handoff      hand-off views of both levels, read back, in build/handoff"
	@echo "make breakdown    cells by kind at every layout stage and power by group, in build/breakdown"

# Reference model, cases and schedule
# The schedule check must also fail, at both lane counts, with the detector's
# pending write moved after the fold's restart copy.
MODEL_BUILD = build/model

model:
	python3 model/test_model.py
	python3 model/make_cases.py
	python3 model/schedule.py
	@mkdir -p $(MODEL_BUILD)
	@echo "model: the schedule check with the pending write at offset 31 must fail"
	! python3 model/schedule.py --pending-offset 31 > $(MODEL_BUILD)/pending_offset_31.txt
	test "$$(grep -c '^ *pending write before restart copy .*FAIL$$' $(MODEL_BUILD)/pending_offset_31.txt)" -eq 2

# Testbench runs
sim:
	scripts/run_bench.sh

# Restart mutants of the RTL, each caught by the bench runs that the model names
restart-mutants:
	scripts/restart_mutants.sh

# Design, bench, coverage and mutants under the sign-off command
bench-check:
	signoff run signoff/slc_top.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_bench

# Early sign-off of both levels
early: part-early top-early

# Continuous integration
ci: sim model restart-mutants bench-check part-place part-check part-equivalence early

# Pictures for the documents, scaled from the layout pictures of the flow
pictures: part-final top-picture top-final-picture $(TOP_BUILD)/spine_congestion.png
	mkdir -p doc/images
	magick $(TOP_BUILD)/final/slc_top.png -resize 800x doc/images/slc_top_routed.png
	magick $(PART_BUILD)/final/slc_part.png -resize 800x -colors 64 doc/images/slc_part_routed.png
	magick $(TOP_BUILD)/placed.png -resize 800x doc/images/slc_top_placed.png
	magick $(TOP_BUILD)/spine_congestion.png -resize 800x doc/images/spine_congestion.png

# Partition floorplan and scan targets on the final layout
part-check-final: $(PART_BUILD)/final/slc_part.def
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    SLC_DEF=$(abspath $<) SLC_CHAINS=$(abspath $(PART_BUILD))/scan_chains.txt

# Feed points of the top's IR check, at the ends of its TopMetal2 straps
TOP_FEED_DEF ?= $(TOP_BUILD)/final/slc_top.def
TOP_FEED_CONFIG ?= signoff/slc_top.toml

top-feed: $(TOP_FEED_DEF)
	python3 scripts/supply_feed.py $< $(TOP_FEED_CONFIG)

top-feed-check: $(TOP_FEED_DEF)
	python3 scripts/supply_feed.py --check $< $(TOP_FEED_CONFIG)

# Project checks beside the sign-off command, each run even after a failure
OWN_CHECKS = part-check-final part-clock-slew part-trunks top-checks top-clock-slew top-trunks \
    flat-timing scan-shift-part scan-shift-top xcheck-rtl xcheck-netlist

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Every level rebuilt to GDS and signed off, then the project checks
# SIGNOFF_FLAGS=--release holds both levels to the release bars. Each step
# runs in a make of its own and even after a failure, and the target fails if
# any step did. The top's make reads at start whether the partition's views
# exist, so the partition is built to GDS and views in a make of its own first
# (targets joined by commas share a make). No recipe line holds both make and
# a sign-off run, since make -n runs every line that calls make.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = part-final,part-views signoff-part top-final top-feed-check signoff-top own-checks

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    $(MAKE) --no-print-directory $${step//,/ } || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

signoff-part:
	signoff run signoff/slc_part.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/slc_part

signoff-top:
	signoff run signoff/slc_top.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/slc_top
