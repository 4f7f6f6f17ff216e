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
include tools/eco_layout.mk

.PHONY: help ci model sim config-reset bench-check eco-bench-check early pictures part-check-final top-feed top-feed-check \
    own-checks own-checks-eco signoff signoff-frozen

help:
	@echo "make ci           what continuous integration runs"
	@echo "make model        reference model tests, test cases and schedule check"
	@echo "make sim          every testbench run in the simulator"
	@echo "make config-reset the configuration's reset values after every core reset, by a probe"
	@echo "make reset-stages the reset release stages in the RTL and the synthesized top"
	@echo "make eco          the release 1.2 change: model, cases, checks and bench in build/eco/tree"
	@echo "make part-place   partition through global placement"
	@echo "make top-place    top level through global placement"
	@echo "make top-feed     IR check's feed points rewritten from the top's final DEF"
	@echo "make signoff      release 1.2: frozen levels rebuilt, ECO'd, signed off and checked"
	@echo "make signoff-frozen  release 1.1: every level rebuilt to GDS, signed off and checked"
	@echo "make handoff      hand-off views of both ECO'd levels, read back, in build/handoff"
	@echo "make handoff-frozen  the same for release 1.1's levels, in build/handoff-1.1"
	@echo "make breakdown    cells by kind at every layout stage and power by group, in build/breakdown"

# Reference model, cases and schedule
model:
	python3 model/test_model.py
	python3 model/make_cases.py
	python3 model/schedule.py

# Patched copy of the project for the release 1.2 change
ECO_TREE = build/eco/tree

.PHONY: eco-tree eco-model eco-check eco-check-demo eco-sim eco-frozen eco-mutants eco-figures eco
eco-tree:
	scripts/eco_tree.sh $(ECO_TREE)

# Model tests, cases and schedule check of the copy
# The schedule check must fail with the pending write moved after the fold.
eco-model: eco-tree
	cd $(ECO_TREE) && python3 model/test_model.py
	cd $(ECO_TREE) && python3 model/make_cases.py
	cd $(ECO_TREE) && python3 model/schedule.py
	@echo "eco-model: the schedule check with the pending write at offset 31 must fail"
	cd $(ECO_TREE) && ! python3 model/schedule.py --pending-offset 31 > /dev/null

# Testbench and limits of the copy against the checkout, and the check seen to fail
eco-check: eco-tree
	scripts/eco_check.sh $(ECO_TREE)

eco-check-demo: eco-tree
	scripts/eco_check_demo.sh $(ECO_TREE)

# Every testbench run on the patched RTL and cases, with the frozen rate and latency
eco-sim: eco-model sim
	cd $(ECO_TREE) && BENCH_BUILD=build/eco/bench scripts/run_bench.sh
	scripts/eco_same_figures.sh build/bench build/eco/bench

# The patched cases on the frozen RTL, where every changed case must fail
eco-frozen: eco-model
	scripts/eco_frozen_bench.sh $(ECO_TREE)

# Restart mutants of the patched RTL, each caught by the bench run that the model names
eco-mutants: eco-model
	scripts/eco_mutants.sh $(ECO_TREE)

# Suppression figures of both models with the bench's rate and latency, and the one-bit
# restart seen to miss the targets
eco-figures: eco-sim
	python3 scripts/eco_figures.py --out build/eco/figures.rst
	@echo "eco-figures: the one-bit restart must miss the targets"
	! python3 scripts/eco_figures.py --restart-fault one_bit > build/eco/figures_one_bit.rst

eco: eco-model eco-check eco-check-demo eco-sim eco-frozen eco-mutants eco-figures

# Testbench runs
sim:
	scripts/run_bench.sh

# Reset values of the active configuration at the first load after every core
# reset, read by a probe bound into slc_config
config-reset:
	BENCH_BUILD=build/config_reset BENCH_RUNS="config reset_core" BENCH_SOURCES=tests/config_reset_probe.sv \
	    scripts/run_bench.sh

# Design, bench, coverage and mutants under the sign-off command
bench-check:
	signoff run signoff/slc_top.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_bench

# The same for the ECO, from the patched copy and the cases its model writes
eco-bench-check: eco-model
	cd $(ECO_TREE) && signoff run signoff/slc_top_eco.toml --only lock,design,bench,coverage,mutants -j 8 \
	    --out build/signoff/ci_bench_eco

# Early sign-off of both levels
early: part-early top-early

# Speed grades
# One layout, made at 130 MHz, is signed off at 115 and at 130 MHz. GRADE
# picks the grade whose mode constraints and sign-off runs the project's own
# checks read, and a grade's files carry _130 in their names.
GRADE ?= 130
ifeq ($(filter 115 130,$(GRADE)),)
$(error GRADE is "$(GRADE)", and must be 115 or 130)
endif
GRADE_SUFFIX = $(if $(filter 130,$(GRADE)),_130)

.PHONY: grade-check grade-check-demo bench-check-130 early-130 boundary-paths

# The 130 MHz descriptions and configurations against the 115 MHz ones, and
# the check seen to fail on planted differences
grade-check:
	python3 scripts/grade_check.py

grade-check-demo:
	scripts/grade_check_demo.sh

# Descriptions and bench at 130 MHz, where the bench runs at 7.692 ns
bench-check-130:
	signoff run signoff/slc_part_130.toml --only design,bench -j 8 --out build/signoff/ci_bench_part_130
	signoff run signoff/slc_top_130.toml --only design,bench -j 8 --out build/signoff/ci_bench_130

# Early sign-off of both levels at 130 MHz
early-130: $(PART_BUILD)/placed.def $(TOP_BUILD)/placed.def
	signoff run signoff/slc_part_130.toml --early $(PART_BUILD)/placed.def --out build/signoff/slc_part_130.early
	signoff run signoff/slc_top_130.toml --early $(TOP_BUILD)/placed.def --out build/signoff/slc_top_130.early

# Partition boundary paths in the grade's functional mode, inside from the
# partition at global route and outside from the placed top
boundary-paths:
	@mkdir -p $(CHECKS_BUILD)
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/scripts/boundary_paths.tcl RUN_LOG_NAME_STEM=boundary \
	    SLC_LEVEL=part SLC_TREE=1 SLC_PARASITICS=global_route SLC_ODB=$(PART_ODB)/5_1_grt.odb \
	    SLC_SDC=$(CURDIR)/constraints/slc_part$(GRADE_SUFFIX)_func.sdc > $(CHECKS_BUILD)/boundary_part.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/boundary_part.log; exit 1; }
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/boundary_paths.tcl RUN_LOG_NAME_STEM=boundary \
	    SLC_LEVEL=top SLC_TREE=0 SLC_PARASITICS=placement SLC_PARTS="u_part0 u_part1 u_part2 u_part3" \
	    SLC_ODB=$(abspath $(TOP_RESULTS))/3_place.odb SLC_SDC=$(CURDIR)/constraints/slc_top$(GRADE_SUFFIX)_func.sdc \
	    > $(CHECKS_BUILD)/boundary_top.log 2>&1 || { tail -20 $(CHECKS_BUILD)/boundary_top.log; exit 1; }
	@grep -h "^boundary:" $(CHECKS_BUILD)/boundary_part.log $(CHECKS_BUILD)/boundary_top.log \
	    | tee $(CHECKS_BUILD)/boundary$(GRADE_SUFFIX).txt

# Continuous integration
ci: grade-check grade-check-demo sim config-reset reset-stages reset-stages-demo eco eco-bench-check \
    bench-check bench-check-130 part-place part-check part-equivalence early early-130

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

# Cells that the layout ECO removed, listed under frozen.except of both ECO
# configurations from the ECO's own lists
ECO_PART_REMOVED ?= $(ECO_PART_BUILD)/orfs/reports/ihp-sg13g2/slc_part/base/eco_removed.txt
ECO_TOP_REMOVED ?= $(ECO_TOP_BUILD)/orfs/reports/ihp-sg13g2/slc_top/base/eco_removed.txt

.PHONY: eco-except eco-except-check

eco-except:
	python3 scripts/eco_except.py $(ECO_PART_REMOVED) signoff/slc_part_eco.toml
	python3 scripts/eco_except.py $(ECO_TOP_REMOVED) signoff/slc_top_eco.toml

eco-except-check:
	python3 scripts/eco_except.py --check $(ECO_PART_REMOVED) signoff/slc_part_eco.toml
	python3 scripts/eco_except.py --check $(ECO_TOP_REMOVED) signoff/slc_top_eco.toml

# Project checks beside the sign-off command, each run even after a failure
# OWN_CHECK_LEVELS points every check at other level builds.
OWN_CHECKS = part-check-final part-clock-slew part-trunks top-checks top-clock-slew top-trunks \
    flat-timing scan-shift-part scan-shift-top xcheck-rtl xcheck-netlist
OWN_CHECK_LEVELS ?=

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check"; \
	    $(MAKE) --no-print-directory $$check $(OWN_CHECK_LEVELS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# The same checks on the ECO'd levels and their sign-off runs, all of them or
# one (make flat-timing-eco, for example)
ECO_OWN_CHECKS = $(addsuffix -eco,$(OWN_CHECKS))

.PHONY: eco-levels $(ECO_OWN_CHECKS)

own-checks-eco: eco-levels
	@$(MAKE) --no-print-directory own-checks OWN_CHECK_LEVELS="$(ECO_CHECK_LEVELS)"

$(ECO_OWN_CHECKS): eco-levels
	@$(MAKE) --no-print-directory $(@:%-eco=%) $(ECO_CHECK_LEVELS)

# Prepare the log folders and the top's copy of the ECO'd partition views
eco-levels:
	@echo "eco: levels in $(ECO_PART_BUILD) and $(ECO_TOP_BUILD)"
	@mkdir -p $(ECO_PART_BUILD)/logs $(ECO_TOP_BUILD)/logs
	@$(MAKE) --no-print-directory top-abstract $(ECO_CHECK_LEVELS)

# Release 1.2: the ECO on release 1.1's layouts, signed off from the patched copy
# SIGNOFF_FLAGS=--release holds both levels to the release bars. The layout
# ECO's rules give ECO_LAYOUT, and the patched model's ECO_MODEL. The copy
# has no locked files to compare, so the lock is checked in the checkout.
# Every step after the ECO runs even after a failure (-k). No recipe line
# holds both make and a sign-off run, since make -n runs every line that calls
# make.
SIGNOFF_FLAGS ?=
ECO_LAYOUT ?= eco-part eco-top
ECO_MODEL ?= eco-model eco-check

.PHONY: signoff-lock signoff-part-eco signoff-top-eco

# The top's make reads at start whether the partition's views exist, so the
# partition is built in a make of its own first.
signoff:
	@$(MAKE) --no-print-directory part-final part-views
	@$(MAKE) --no-print-directory top-final
	@$(MAKE) --no-print-directory eco-tree $(ECO_LAYOUT) $(ECO_MODEL)
	@$(MAKE) --no-print-directory eco-except-check top-feed-check TOP_FEED_DEF=$(ECO_TOP_BUILD)/final/slc_top.def \
	    TOP_FEED_CONFIG=signoff/slc_top_eco.toml
	@$(MAKE) --no-print-directory -j1 -k signoff-lock signoff-part-eco signoff-top-eco own-checks-eco
	@echo "signoff: both ECO'd levels and every check passed"

signoff-lock:
	signoff lock

signoff-part-eco:
	cd $(ECO_TREE) && signoff run signoff/slc_part_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_PART)

signoff-top-eco:
	cd $(ECO_TREE) && signoff run signoff/slc_top_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_TOP)

# Release 1.1: every level rebuilt to GDS and signed off, then the project checks
signoff-frozen:
	@failed=""; \
	$(MAKE) --no-print-directory part-final part-views || exit 1; \
	signoff run signoff/slc_part.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/slc_part || failed="$$failed slc_part"; \
	$(MAKE) --no-print-directory top-final top-feed-check || exit 1; \
	signoff run signoff/slc_top.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/slc_top || failed="$$failed slc_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"
