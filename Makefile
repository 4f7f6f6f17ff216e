# Strawberry-SLC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/top.mk
include tools/eqcheck.mk

.PHONY: help ci model sim bench-check early pictures

help:
	@echo "make ci           what continuous integration runs"
	@echo "make model        reference model tests, test cases and schedule check"
	@echo "make sim          every testbench run in the simulator"
	@echo "make part-place   partition through global placement"
	@echo "make top-place    top level through global placement"

# Reference model, cases and schedule
model:
	python3 model/test_model.py
	python3 model/make_cases.py
	python3 model/schedule.py

# Testbench runs
sim:
	scripts/run_bench.sh

# Design, bench, coverage and mutants under the sign-off command
bench-check:
	signoff run signoff/slc_top.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_bench

# Early sign-off of both levels
early: part-early top-early

# Continuous integration
ci: bench-check part-place part-check part-eqcheck early

# Pictures for the documents, scaled from the layout pictures of the flow
pictures: $(TOP_BUILD)/placed.png $(TOP_BUILD)/spine_congestion.png
	mkdir -p doc/images
	magick $(TOP_BUILD)/placed.png -resize 800x doc/images/slc_top_placed.png
	magick $(TOP_BUILD)/spine_congestion.png -resize 800x doc/images/spine_congestion.png
