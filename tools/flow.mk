# Layout flow with the team's tools

# Tools and threads
# Every stage runs on four threads, so that repeated runs give the same
# results.
SLC_SYNTH = gatesyn
SLC_PNR = $(shell command -v laypnr)
SLC_VIEWER = openroad
SLC_THREADS = 4
SLC_TIME = /usr/bin/time -v -o
FLOW_HOME ?= /opt/orfs/flow
SLC_KEY = flow/common/stage_key.sh

# Partition sources and build folder
PART_BUILD ?= build/part
PART_RTL ?= $(sort $(wildcard rtl/part/*.v)) $(sort $(wildcard rtl/common/*.v))
PART_INCLUDE ?= rtl rtl/part
PART_HEADERS = $(wildcard rtl/part/*.vh)
PART_RESULTS = $(PART_BUILD)/orfs/results/ihp-sg13g2/slc_part/base
PART_LOGS = $(PART_BUILD)/logs

# The flow's make, one stage at a time
ORFS_PART = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk SLC_ROOT=$(CURDIR) \
    WORK_HOME=$(abspath $(PART_BUILD))/orfs OPENROAD_EXE=$(SLC_PNR) NUM_CORES=$(SLC_THREADS)

.PHONY: part-synth part-floorplan part-place part-check part-early part-lanes FORCE
FORCE:

# Synthesis
PART_SYNTH_INPUTS = $(PART_RTL) $(firstword $(PART_INCLUDE))/slc_params.vh $(PART_HEADERS) tools/synth.tcl \
    constraints/slc_part.sdc constraints/grade.tcl

part-synth: $(PART_BUILD)/synth/slc_part.v

$(PART_BUILD)/keys/synth.key: FORCE
	@$(SLC_KEY) $@ $(PART_SYNTH_INPUTS)

$(PART_BUILD)/synth/slc_part.v: $(PART_BUILD)/keys/synth.key
	@mkdir -p $(PART_LOGS)
	@echo "part: synthesis"
	SYNTH_TOP=slc_part SYNTH_OUT=$(PART_BUILD)/synth SYNTH_SOURCES="$(PART_RTL)" \
	    SYNTH_INCLUDE="$(PART_INCLUDE)" SYNTH_SDC=constraints/slc_part.sdc \
	    $(SLC_TIME) $(PART_LOGS)/synth.time $(SLC_SYNTH) tools/synth.tcl > $(PART_LOGS)/synth.log 2>&1 \
	    || (tail -30 $(PART_LOGS)/synth.log; exit 1)
	cp constraints/slc_part.sdc $(PART_BUILD)/synth/slc_part.sdc
	@grep -E "^(cells|registers|area|worst)" $(PART_BUILD)/synth/results.txt

# Floorplan, macros, pins, scan swap and power grid
PART_FLOORPLAN_INPUTS = $(PART_BUILD)/synth/slc_part.v constraints/slc_part.sdc constraints/grade.tcl \
    flow/part/config.mk flow/part/floorplan.mk flow/part/pins.tcl flow/part/macros.tcl \
    flow/part/pdn.tcl flow/part/outline.tcl flow/common/tracks.tcl flow/common/fastroute.tcl \
    flow/common/rows.tcl flow/common/scan_swap.tcl

part-floorplan: $(PART_BUILD)/floorplan.def

$(PART_BUILD)/keys/floorplan.key: $(PART_BUILD)/synth/slc_part.v FORCE
	@$(SLC_KEY) $@ $(PART_FLOORPLAN_INPUTS)

$(PART_BUILD)/floorplan.def: $(PART_BUILD)/keys/floorplan.key
	@mkdir -p $(PART_RESULTS) $(PART_LOGS)
	@echo "part: floorplan"
	cp $(PART_BUILD)/synth/slc_part.v $(PART_RESULTS)/1_2_yosys.v
	cp constraints/slc_part.sdc $(PART_RESULTS)/1_2_yosys.sdc
	$(SLC_TIME) $(PART_LOGS)/floorplan.time $(ORFS_PART) do-1_synth do-floorplan > $(PART_LOGS)/floorplan.log 2>&1 \
	    || (tail -30 $(PART_LOGS)/floorplan.log; exit 1)
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/export_def.tcl \
	    SLC_ODB=$(abspath $(PART_RESULTS))/2_floorplan.odb SLC_DEF=$(abspath $@) > $(PART_LOGS)/floorplan_def.log 2>&1
	@grep -h -E "^(outline|macros|pins|scan_swap):" $(PART_LOGS)/floorplan.log

# Scan stitch and global placement
PART_PLACE_INPUTS = $(PART_BUILD)/keys/floorplan.key flow/part/place.mk flow/common/scan_stitch.tcl

part-place: $(PART_BUILD)/reports/place.txt

$(PART_BUILD)/keys/place.key: $(PART_BUILD)/floorplan.def FORCE
	@$(SLC_KEY) $@ $(PART_PLACE_INPUTS)

$(PART_BUILD)/placed.def: $(PART_BUILD)/keys/place.key
	@echo "part: placement"
	$(SLC_TIME) $(PART_LOGS)/place.time $(ORFS_PART) do-place > $(PART_LOGS)/place.log 2>&1 \
	    || (tail -30 $(PART_LOGS)/place.log; exit 1)
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/export_def.tcl \
	    SLC_ODB=$(abspath $(PART_RESULTS))/3_place.odb SLC_DEF=$(abspath $@) > $(PART_LOGS)/place_def.log 2>&1
	cp $(PART_RESULTS)/scan_chains.txt $(PART_BUILD)/scan_chains.txt
	@grep -h "^scan_stitch:" $(PART_LOGS)/place.log

# Placed timing, supply drop and picture
PART_REPORT_INPUTS = $(PART_BUILD)/placed.def flow/common/report_place.tcl flow/common/picture.tcl

$(PART_BUILD)/keys/report.key: $(PART_BUILD)/placed.def FORCE
	@$(SLC_KEY) $@ $(PART_REPORT_INPUTS)

$(PART_BUILD)/reports/place.txt: $(PART_BUILD)/keys/report.key
	@mkdir -p $(PART_BUILD)/reports
	@echo "part: placement report"
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl \
	    SLC_ODB=$(abspath $(PART_RESULTS))/3_place.odb SLC_SDC=$(abspath $(PART_RESULTS))/3_place.sdc \
	    > $@ 2>&1
	QT_QPA_PLATFORM=offscreen $(ORFS_PART) run OPENROAD_EXE=$$(command -v $(SLC_VIEWER)) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl \
	    SLC_DEF=$(abspath $(PART_BUILD))/placed.def SLC_IMAGE=$(abspath $(PART_BUILD))/placed.png \
	    > $(PART_LOGS)/picture.log 2>&1
	@grep -h -E "^(wns|tns|Design area|Percentage drop)" $@

# Floorplan and scan check
part-check: $(PART_BUILD)/placed.def
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    SLC_DEF=$(abspath $<) SLC_CHAINS=$(abspath $(PART_BUILD))/scan_chains.txt

# Early sign-off on the placed DEF
part-early: $(PART_BUILD)/placed.def
	signoff run signoff/slc_part.toml --early $<

# Cell counts at 6 and 8 lanes, from scratch copies of the parameters
part-lanes:
	@for lanes in 6 8; do \
	    dir=$(PART_BUILD)/lanes$$lanes; mkdir -p $$dir/include; \
	    sed "s/localparam integer LANES = [0-9]*;/localparam integer LANES = $$lanes;/" rtl/slc_params.vh \
	        > $$dir/include/slc_params.vh; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) part-synth \
	        PART_BUILD=$$dir PART_INCLUDE="$$dir/include rtl rtl/part" || exit 1; \
	    echo "part: $$lanes lanes, $$(grep '^cells' $$dir/synth/results.txt)"; \
	done
