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
include tools/tables.mk

.PHONY: help ci model sim config-reset restart-mutants bench-check early pictures part-check-final top-feed \
    top-feed-check own-checks own-checks-115 flat-timing-115 signoff signoff-part signoff-top signoff-part-130 \
    signoff-top-130 bypass-reset bypass-reset-unflagged

help:
	@echo "make ci           what continuous integration runs"
	@echo "make model        reference model tests, test cases and schedule check"
	@echo "make sim          every testbench run in the simulator"
	@echo "make config-reset the configuration's reset values after every core reset, by a probe"
	@echo "make bypass-reset core resets in bypassed blocks at mu 15, by a probe in the reset_core run"
	@echo "make bypass-reset-unflagged  the same probe with no block flagged, where it must fail"
	@echo "make reset-stages the reset release stages in the RTL and the synthesized top"
	@echo "make restart-mutants  restart mutants of the RTL, each failing its bench runs"
	@echo "make part-place   partition through global placement"
	@echo "make top-place    top level through global placement"
	@echo "make top-feed     IR check's feed points rewritten from the top's final DEF"
	@echo "make signoff      both levels built, signed off at 130 and 115 MHz, and checked at both grades"
	@echo "make own-checks   the project's checks of the final levels at GRADE, own-checks-115 at 115 MHz"
	@echo "make handoff      hand-off views of both levels, read back at 130 MHz in build/handoff, at 115 in build/handoff-115"
	@echo "make breakdown    cells by kind at every layout stage and power by group, in build/breakdown"
	@echo "make power-units  sign-off power by unit and group at both grades, in build/power_units"
	@echo "make power-units-demo  the power table failing on each kind of planted fault"
	@echo "make static-nets  the static nets of both levels with their loads and buffers at three stages"
	@echo "make clock-boundary  clock arrivals and hold cells at the partition boundary of a build (CLOCK_BUILD)"
	@echo "make spare-report spares of both levels by kind and cluster, with their distance figures"
	@echo "make spare-report-demo  the spare report failing on each kind of planted fault"
	@echo "make spare-report-eco   the spare report on an ECO'd partition with its used spares (ECO_DEF, ECO_USED)"
	@echo "make eco-test-def a test ECO of the final partition, in build/checks/eco_test"
	@echo "make def-compare  an ECO'd partition against its start (ECO_DEF, ECO_START)"
	@echo "make def-compare-demo  the DEF comparison failing on each kind of planted fault"
	@echo "make eco-picture  the region of an ECO'd partition with its changes marked (ECO_DEF)"
	@echo "make part-final-equivalence  the final partition netlist against the RTL"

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

# Power by unit and group
# POWER_SIGNOFF names the folder that holds the four sign-off runs.
POWER_UNITS = build/power_units
POWER_SIGNOFF ?= build/signoff

.PHONY: power-units power-units-demo

power-units:
	@mkdir -p $(POWER_UNITS)
	python3 scripts/power_units.py $(POWER_SIGNOFF)/slc_part --out $(POWER_UNITS)
	python3 scripts/power_units.py $(POWER_SIGNOFF)/slc_part_130 --out $(POWER_UNITS)
	python3 scripts/power_units.py $(POWER_SIGNOFF)/slc_top --out $(POWER_UNITS) \
	    --part-report $(POWER_SIGNOFF)/slc_part/report.json
	python3 scripts/power_units.py $(POWER_SIGNOFF)/slc_top_130 --out $(POWER_UNITS) \
	    --part-report $(POWER_SIGNOFF)/slc_part_130/report.json

power-units-demo:
	scripts/power_units_demo.sh $(POWER_SIGNOFF)/slc_part $(POWER_UNITS)/demo

# Testbench runs
sim:
	scripts/run_bench.sh

# Reset values of the active configuration at the first load after every core
# reset, read by a probe bound into slc_config
config-reset:
	BENCH_BUILD=build/config_reset BENCH_RUNS="config reset_core" BENCH_SOURCES=tests/config_reset_probe.sv \
	    scripts/run_bench.sh

# Core resets in bypassed blocks, by a probe in the reset_core run
# The probe holds mu 15 with every beam enabled. It must pass at T 0, and must
# fail at the highest T, where no block is flagged.
bypass-reset:
	scripts/bypass_reset.sh normal

bypass-reset-unflagged:
	scripts/bypass_reset.sh unflagged

# Restart mutants of the RTL, each caught by the bench runs that the model names
restart-mutants:
	scripts/restart_mutants.sh

# Design, bench, coverage and mutants under the sign-off command
bench-check:
	signoff run signoff/slc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_bench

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

.PHONY: grade-check grade-check-demo bench-check-130 early-130 boundary-paths clock-boundary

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

# Clock arrivals and hold cells at the partition boundary of a routed build
# CLOCK_BUILD names the build folder to read, so another build can be
# compared with this one without being written to.
CLOCK_BUILD ?= build
CLOCK_PART = $(abspath $(CLOCK_BUILD))/part
CLOCK_TOP = $(abspath $(CLOCK_BUILD))/top
CLOCK_PART_ODB = $(CLOCK_PART)/orfs/results/ihp-sg13g2/slc_part/base/6_final.odb
CLOCK_TOP_RESULTS = $(CLOCK_TOP)/orfs/results/ihp-sg13g2/slc_top/base

clock-boundary:
	@mkdir -p $(CHECKS_BUILD)
	@for corner in slow fast; do \
	    $(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion \
	        SLC_CORNER=$$corner SLC_ODB=$(CLOCK_PART_ODB) SLC_SPEF=$(CLOCK_PART)/final/slc_part_$$corner.spef \
	        SLC_SDC=$(CURDIR)/constraints/slc_part.sdc > $(CHECKS_BUILD)/clock_insertion_$$corner.log 2>&1 \
	        || { tail -20 $(CHECKS_BUILD)/clock_insertion_$$corner.log; exit 1; }; \
	    $(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/scripts/boundary_clock.tcl RUN_LOG_NAME_STEM=boundary_clock \
	        SLC_CORNER=$$corner SLC_TOP_NETLIST=$(CLOCK_TOP_RESULTS)/6_final.v \
	        SLC_PART_NETLIST=$(CLOCK_PART)/final/slc_part.v SLC_TOP_SPEF=$(CLOCK_TOP)/final/slc_top_$$corner.spef \
	        SLC_PART_SPEF=$(CLOCK_PART)/final/slc_part_$$corner.spef SLC_SDC=$(CURDIR)/constraints/slc_top.sdc \
	        > $(CHECKS_BUILD)/boundary_clock_$$corner.log 2>&1 \
	        || { tail -20 $(CHECKS_BUILD)/boundary_clock_$$corner.log; exit 1; }; \
	done
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/scripts/hold_cells.tcl RUN_LOG_NAME_STEM=hold_cells \
	    SLC_LEVEL=part SLC_ODB=$(CLOCK_PART_ODB) > $(CHECKS_BUILD)/hold_cells_part.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/hold_cells_part.log; exit 1; }
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/scripts/hold_cells.tcl RUN_LOG_NAME_STEM=hold_cells \
	    SLC_LEVEL=top SLC_ODB=$(CLOCK_TOP_RESULTS)/6_final.odb > $(CHECKS_BUILD)/hold_cells_top.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/hold_cells_top.log; exit 1; }
	@grep -h "^clock_insertion: .* \(all\|input\|output\) registers\|^boundary_clock: .*\(core_clk\|all\|skew\)\|^hold_cells:" \
	    $(CHECKS_BUILD)/clock_insertion_*.log $(CHECKS_BUILD)/boundary_clock_*.log $(CHECKS_BUILD)/hold_cells_*.log \
	    | tee $(CHECKS_BUILD)/clock_boundary.txt

# Continuous integration
ci: grade-check grade-check-demo model sim config-reset bypass-reset bypass-reset-unflagged reset-stages \
    reset-stages-demo restart-mutants bench-check bench-check-130 part-place part-check spare-report-placed \
    spare-report-demo part-equivalence early early-130

# Pictures for the documents, scaled from the layout pictures of the flow
pictures: part-final top-picture top-final-picture $(TOP_BUILD)/spine_congestion.png spare-pictures
	mkdir -p doc/images
	magick $(PART_BUILD)/final/spares.png -resize 800x doc/images/slc_part_spares.png
	magick $(TOP_BUILD)/final/spares.png -resize 800x doc/images/slc_top_spares.png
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

# Spare cells of both levels
# The report gives the spares by kind and cluster and the distance figures,
# and fails where a spare is missing, moved, resized, connected beyond its
# ties, in a scan chain, or misplaced, or a figure is over its bound
# (doc/physical.rst, Spare cells). The placed partition is checked in CI, the
# final layouts of both levels among the project checks.
include flow/common/spares.mk
unexport SLC_SPARE_CELLS SLC_SPARE_RADIUS SLC_SPARE_MIN_CELLS SLC_SPARE_CLOCK SLC_SPARE_TABLE
# Bounds on the distance from a functional cell to the nearest spare of each
# kind, in microns: over the spare areas, and for the top's cells inside a
# keep-out, which holds no spare
SPARE_BOUND = 320
SPARE_KEEPOUT_BOUND = 1250
SPARE_STD_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_SRAM_LEF = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    RM_IHPSG13_1P_64x64_c2_bm_bist.lef)
SPARE_ARGS = --cells "$(SLC_SPARE_CELLS)" --clock $(SLC_SPARE_CLOCK) --bound $(SPARE_BOUND)
SPARE_PART_LAYOUT = --lef $(SPARE_STD_LEF) $(SPARE_SRAM_LEF) --halo "RM_*:20:40" $(SPARE_ARGS)
SPARE_PART_ARGS = --level part --table $(PART_BUILD)/spares.txt --chains $(PART_BUILD)/scan_chains.txt \
    $(SPARE_PART_LAYOUT)
SPARE_TOP_ARGS = --level top --table $(TOP_BUILD)/spares.txt --chains $(TOP_BUILD)/scan_chains.txt \
    --lef $(SPARE_STD_LEF) $(SPARE_SRAM_LEF) $(TOP_PART_DIR)/slc_part.lef \
    --halo "slc_part:10.08:10.08 RM_*:20.16:20.16" --channels "u_part0:u_part1 u_part1:u_part2" \
    --keepout-bound $(SPARE_KEEPOUT_BOUND) $(SPARE_ARGS)

.PHONY: spare-report spare-report-part spare-report-top spare-report-placed spare-report-demo spare-pictures \
    spare-report-eco eco-test-def def-compare def-compare-demo eco-picture

spare-report:
	@failed=0; for level in part top; do \
	    $(MAKE) --no-print-directory spare-report-$$level || failed=1; \
	done; exit $$failed

spare-report-part: $(PART_BUILD)/final/slc_part.def
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; python3 scripts/spare_report.py --def $< $(SPARE_PART_ARGS) | tee $(CHECKS_BUILD)/spares_part.txt

spare-report-top: $(TOP_BUILD)/final/slc_top.def $(TOP_BUILD)/placed.def
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; python3 scripts/spare_report.py --def $< $(SPARE_TOP_ARGS) | tee $(CHECKS_BUILD)/spares_top.txt

# The placement part, on the placed partition, with the flops on the clock port
spare-report-placed: $(PART_BUILD)/placed.def
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; python3 scripts/spare_report.py --def $< --placement-only $(SPARE_PART_ARGS) \
	    | tee $(CHECKS_BUILD)/spares_placed.txt

# The report on the placed partition, and on copies with a fault planted in each
spare-report-demo: $(PART_BUILD)/placed.def
	python3 scripts/spare_report_demo.py $(CHECKS_BUILD)/spare_demo -- --def $< --placement-only $(SPARE_PART_ARGS)

# Metal-only ECO of the partition
# ECO_DEF is the ECO'd partition and ECO_USED the table of the spares that it
# uses. ECO_SPARES and ECO_CHAINS must be those of the release that the ECO
# starts from, ECO_START its final DEF.
ECO_DEF ?=
ECO_USED ?=
ECO_START ?= $(PART_BUILD)/final/slc_part.def
ECO_SPARES ?= $(PART_BUILD)/spares.txt
ECO_CHAINS ?= $(PART_BUILD)/scan_chains.txt
ECO_TEST = $(CHECKS_BUILD)/eco_test
SPARE_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

spare-report-eco:
	@test -n "$(ECO_DEF)" || { echo "spare-report-eco: set ECO_DEF to the ECO'd partition's DEF"; exit 1; }
	@test -n "$(ECO_USED)" || { echo "spare-report-eco: set ECO_USED to the ECO's table of used spares"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; python3 scripts/spare_report.py --def $(ECO_DEF) --used $(ECO_USED) --level part \
	    --table $(ECO_SPARES) --chains $(ECO_CHAINS) $(SPARE_PART_LAYOUT) | tee $(CHECKS_BUILD)/spares_eco.txt

# The ECO'd partition against its start, which may change no cell and only
# the layers of ECO_LAYERS. ECO_ALLOW names sections that may change as well
# (for example SPECIALNETS or VIAS).
ECO_LAYERS = Metal1 Via1 Metal2 Via2 Metal3
ECO_ALLOW ?=
ECO_LEF = $(SPARE_TECH_LEF) $(SPARE_STD_LEF) $(SPARE_SRAM_LEF)

def-compare: $(ECO_START)
	@test -n "$(ECO_DEF)" || { echo "def-compare: set ECO_DEF to the ECO'd partition's DEF"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; python3 scripts/def_compare.py $< $(ECO_DEF) --lef $(ECO_LEF) --layers "$(ECO_LAYERS)" \
	    --allow "$(ECO_ALLOW)" | tee $(CHECKS_BUILD)/def_compare.txt

# The comparison on a test ECO, and on copies with a fault planted in each
def-compare-demo: $(ECO_START)
	python3 scripts/def_compare_demo.py $(CHECKS_BUILD)/def_compare_demo --def $< --table $(ECO_SPARES) \
	    --lef $(ECO_LEF)

# The ECO's region, or ECO_WINDOW (x0 y0 x1 y1 in microns), rendered from
# ECO_DEF with the added and removed wiring and the used spares marked
ECO_WINDOW ?=
ECO_PICTURE = $(CHECKS_BUILD)/eco_picture

eco-picture: $(ECO_START)
	@test -n "$(ECO_DEF)" || { echo "eco-picture: set ECO_DEF to the ECO'd partition's DEF"; exit 1; }
	@mkdir -p $(ECO_PICTURE) $(PART_LOGS)
	python3 scripts/eco_picture.py window $< $(ECO_DEF) $(ECO_PICTURE)/marks.txt --lef $(ECO_LEF) \
	    $(if $(ECO_USED),--used $(ECO_USED)) $(if $(ECO_WINDOW),--window "$(ECO_WINDOW)")
	QT_QPA_PLATFORM=offscreen $(ORFS_PART) run OPENROAD_EXE=$$(command -v $(SLC_VIEWER)) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco_picture.tcl RUN_LOG_NAME_STEM=eco_picture \
	    SLC_DEF=$(abspath $(ECO_DEF)) SLC_AREA="$$(cat $(ECO_PICTURE)/marks.txt.area)" SLC_WIDTH=1400 \
	    SLC_IMAGE=$(abspath $(ECO_PICTURE))/region.png > $(PART_LOGS)/eco_picture.log 2>&1 \
	    || (tail -20 $(PART_LOGS)/eco_picture.log; exit 1)
	python3 scripts/eco_picture.py mark $(ECO_PICTURE)/region.png $(ECO_PICTURE)/marks.txt $(ECO_PICTURE)/eco.png

# A test ECO of the final partition: a spare inverter and flop wired into the
# logic in Metal1 to Metal3, with its used table
eco-test-def: $(ECO_START)
	@mkdir -p $(ECO_TEST)
	python3 scripts/eco_test_def.py --def $< --table $(ECO_SPARES) \
	    --lef $(ECO_LEF) --out $(ECO_TEST)/slc_part.def --used $(ECO_TEST)/spares_used.txt

# Routed layouts with the spare clusters marked
SPARE_PICTURE = flow/common/spare_picture.tcl

spare-pictures: $(PART_BUILD)/final/slc_part.def $(TOP_BUILD)/final/slc_top.def $(TOP_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen $(ORFS_PART) run OPENROAD_EXE=$$(command -v $(SLC_VIEWER)) \
	    RUN_SCRIPT=$(CURDIR)/$(SPARE_PICTURE) RUN_LOG_NAME_STEM=spare_picture \
	    SLC_DEF=$(abspath $(PART_BUILD))/final/slc_part.def SLC_IMAGE=$(abspath $(PART_BUILD))/final/routed.png \
	    > $(PART_LOGS)/spare_picture.log 2>&1 || (tail -20 $(PART_LOGS)/spare_picture.log; exit 1)
	python3 scripts/spare_picture.py $(PART_BUILD)/final/routed.png $(PART_BUILD)/final/spares.png \
	    $(PART_BUILD)/final/slc_part.def $(PART_BUILD)/spares.txt $(SPARE_STD_LEF)
	QT_QPA_PLATFORM=offscreen $(ORFS_TOP) run OPENROAD_EXE=$$(command -v $(SLC_VIEWER)) \
	    RUN_SCRIPT=$(CURDIR)/$(SPARE_PICTURE) RUN_LOG_NAME_STEM=spare_picture \
	    SLC_DEF=$(abspath $(TOP_BUILD))/final/slc_top.def SLC_IMAGE=$(abspath $(TOP_BUILD))/final/routed.png \
	    > $(TOP_LOGS)/spare_picture.log 2>&1 || (tail -20 $(TOP_LOGS)/spare_picture.log; exit 1)
	python3 scripts/spare_picture.py $(TOP_BUILD)/final/routed.png $(TOP_BUILD)/final/spares.png \
	    $(TOP_BUILD)/final/slc_top.def $(TOP_BUILD)/spares.txt $(SPARE_STD_LEF)

# Project checks beside the sign-off command, each run even after a failure
# The checks of a grade read its sign-off runs and write into a checks folder
# of their own, build/checks_130 at 130 MHz and build/checks at 115 MHz.
OWN_CHECKS = part-check-final part-clock-slew part-trunks top-checks top-clock-slew top-trunks \
    flat-timing scan-shift-part scan-shift-top xcheck-rtl xcheck-netlist spare-report
OWN_CHECKS_BUILD = build/checks$(GRADE_SUFFIX)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check at $(GRADE) MHz"; \
	    $(MAKE) --no-print-directory $$check GRADE=$(GRADE) CHECKS_BUILD=$(OWN_CHECKS_BUILD) \
	        || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed at $(GRADE) MHz"

own-checks-115:
	@$(MAKE) --no-print-directory own-checks GRADE=115

# Both levels built to GDS, signed off at both grades, then checked
# SIGNOFF_FLAGS=--release holds every configuration to the release bars. Each
# step runs in a make of its own and even after a failure, and the target
# fails if any step did. The top's make reads at start whether the partition's
# views exist, so the partition is built to GDS and views in a make of its own
# first (targets joined by commas share a make). Each top reads its own
# grade's partition report, so each partition runs first. The project checks
# run at both grades, and the final partition netlist is proved against the
# RTL last. No recipe line holds both make and a sign-off run, since make -n
# runs every line that calls make.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = lock part-final,part-views top-final signoff-part-130 signoff-part top-feed-check grade-check \
    signoff-top-130 signoff-top own-checks own-checks-115 part-final-equivalence

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    $(MAKE) --no-print-directory $${step//,/ } || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

.PHONY: lock

lock:
	signoff lock

signoff-part-130:
	signoff run signoff/slc_part_130.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/slc_part_130

signoff-part:
	signoff run signoff/slc_part.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/slc_part

signoff-top-130:
	signoff run signoff/slc_top_130.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/slc_top_130

signoff-top:
	signoff run signoff/slc_top.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/slc_top

# Flat timing at the slower grade
flat-timing-115:
	@$(MAKE) --no-print-directory flat-timing GRADE=115
