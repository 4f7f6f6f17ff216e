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
SLC_RCX_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
SLC_RCX = build/rcx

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
    WORK_HOME=$(abspath $(PART_BUILD))/orfs OPENROAD_EXE=$(SLC_PNR) NUM_CORES=$(SLC_THREADS) \
    SLC_TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl SLC_ECO_RULES="$(SLC_ECO_RULES)"

.PHONY: part-path-classes part-synth part-floorplan part-place part-check part-early part-lanes FORCE \
    part-cts part-grt part-route part-final part-views part-clock-slew part-trunks part-signoff
FORCE:

# Synthesis
PART_CONSTRAINTS = constraints/slc_part.sdc constraints/slc_part_common.sdc constraints/grade.tcl
PART_SYNTH_INPUTS = $(PART_RTL) $(firstword $(PART_INCLUDE))/slc_params.vh $(PART_HEADERS) tools/synth.tcl \
    $(PART_CONSTRAINTS)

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
PART_FLOORPLAN_INPUTS = $(PART_BUILD)/synth/slc_part.v $(PART_CONSTRAINTS) \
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
PART_PLACE_INPUTS = $(PART_BUILD)/keys/floorplan.key flow/part/place.mk flow/common/scan_stitch.tcl \
    flow/common/spares.mk flow/common/spares.tcl flow/part/spares.tcl flow/common/trees.mk \
    flow/common/static_trees.tcl flow/part/post_global_place.tcl flow/common/tie_share.mk \
    flow/common/tie_share.tcl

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
	cp $(PART_RESULTS)/spares.txt $(PART_BUILD)/spares.txt
	@grep -h -E "^(scan_stitch|spares|tie_share):" $(PART_LOGS)/place.log | grep -v "spares: cluster"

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

# Worst paths by class on the placement and the global routes
# Each database is read in the layout constraints, with the test inputs free,
# and in the functional view, with them held low.
PATH_CLASSES = flow/common/path_classes.tcl
PATH_CLASS_WINDOW ?= 2

part-path-classes: $(PART_BUILD)/reports/grt.txt
	@for view in 0 1; do \
	    $(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/$(PATH_CLASSES) RUN_LOG_NAME_STEM=path_classes \
	        SLC_ODB=$(PART_ODB)/3_place.odb SLC_SDC=$(PART_ODB)/3_place.sdc SLC_FUNC=$$view \
	        SLC_WINDOW=$(PATH_CLASS_WINDOW) > $(PART_BUILD)/reports/classes_place_$$view.txt 2>&1 || exit 1; \
	    $(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/$(PATH_CLASSES) RUN_LOG_NAME_STEM=path_classes \
	        SLC_ODB=$(PART_ODB)/5_1_grt.odb SLC_SDC=$(PART_ODB)/5_1_grt.sdc SLC_FUNC=$$view SLC_PROPAGATED=1 \
	        SLC_PARASITICS=global_routing SLC_WINDOW=$(PATH_CLASS_WINDOW) \
	        > $(PART_BUILD)/reports/classes_grt_$$view.txt 2>&1 || exit 1; \
	done
	@grep -h "^path_classes:" $(PART_BUILD)/reports/classes_*.txt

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

# Stage reports with the stage's own parasitics
PART_REPORT = $(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_stage
PART_ODB = $(abspath $(PART_RESULTS))

# Clock tree, then repair against the grade and the port budgets
PART_CTS_INPUTS = $(PART_BUILD)/keys/place.key flow/part/cts.mk flow/part/post_cts.tcl flow/common/spares_cts.tcl flow/common/sram_hold.tcl flow/common/sram_clock.tcl \
    flow/common/cts_grade.tcl $(PART_CONSTRAINTS) flow/common/report_stage.tcl

part-cts: $(PART_BUILD)/reports/cts.txt

$(PART_BUILD)/keys/cts.key: $(PART_BUILD)/placed.def FORCE
	@$(SLC_KEY) $@ $(PART_CTS_INPUTS)

$(PART_BUILD)/reports/cts.txt: $(PART_BUILD)/keys/cts.key
	@mkdir -p $(PART_BUILD)/reports
	@echo "part: clock tree"
	$(SLC_TIME) $(PART_LOGS)/cts.time $(ORFS_PART) do-cts > $(PART_LOGS)/cts.log 2>&1 \
	    || (tail -30 $(PART_LOGS)/cts.log; exit 1)
	$(PART_REPORT) SLC_STAGE=cts SLC_PARASITICS=placement \
	    SLC_ODB=$(PART_ODB)/4_cts.odb SLC_SDC=$(PART_ODB)/4_cts.sdc > $@ 2>&1
	@grep -h -E "^(grade|post_cts|sram_hold):|CTS-0901" $(PART_LOGS)/cts.log
	@grep -h "^stage cts:" $@

# Global route, antenna repair and repair on routed estimates
PART_GRT_INPUTS = $(PART_BUILD)/keys/cts.key flow/part/route.mk flow/part/pre_global_route.tcl \
    flow/part/post_global_route.tcl \
    flow/part/port_diodes.tcl tools/trunk_layers.tcl

part-grt: $(PART_BUILD)/reports/grt.txt

$(PART_BUILD)/keys/grt.key: $(PART_BUILD)/reports/cts.txt FORCE
	@$(SLC_KEY) $@ $(PART_GRT_INPUTS)

$(PART_BUILD)/reports/grt.txt: $(PART_BUILD)/keys/grt.key
	@echo "part: global route"
	$(SLC_TIME) $(PART_LOGS)/grt.time $(ORFS_PART) do-grt > $(PART_LOGS)/grt.log 2>&1 \
	    || (tail -30 $(PART_LOGS)/grt.log; exit 1)
	grep -h -E "^(port_diodes:|trunk_layers:|\[INFO GRT-0012\]|\[INFO GRT-9011\]|\[INFO GRT-0018\]|Total )" \
	    $(PART_LOGS)/grt.log > $@
	$(PART_REPORT) SLC_STAGE=grt SLC_PARASITICS=global_route \
	    SLC_ODB=$(PART_ODB)/5_1_grt.odb SLC_SDC=$(PART_ODB)/5_1_grt.sdc >> $@ 2>&1
	@grep -h -E "^(port_diodes:|trunk_layers:|Total |stage grt:)" $@

# Detailed route and fill cells
part-route: $(PART_BUILD)/reports/route.txt

$(PART_BUILD)/keys/route.key: $(PART_BUILD)/reports/grt.txt $(SLC_RCX)/repair_slow.rules \
    $(SLC_RCX)/repair_fast.rules FORCE
	@$(SLC_KEY) $@ $(PART_BUILD)/keys/grt.key flow/common/route_eco.tcl flow/common/mode_setup.tcl flow/common/cut_resistance.tcl \
	    $(SLC_RCX)/repair_slow.rules $(SLC_RCX)/repair_fast.rules

$(PART_BUILD)/reports/route.txt: $(PART_BUILD)/keys/route.key
	@echo "part: detailed route and fill cells"
	$(SLC_TIME) $(PART_LOGS)/route.time $(ORFS_PART) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $(PART_LOGS)/route.log 2>&1 || (tail -30 $(PART_LOGS)/route.log; exit 1)
	grep -h -E "^(\[INFO DRT-0199\]|\[INFO GRT-0012\]|\[INFO ANT-000[12]\]|\[WARNING DRT-9919\]|\[INFO DPL-0001\])" \
	    $(PART_LOGS)/route.log > $@
	@tail -4 $@

# Corner extraction rules
# The kit's max and min rules belong to a set with a nominal of its own and
# give two to three times the capacitance of the nominal rules, so they cannot
# be used as corners of these. The slow and fast rules instead scale every
# entry of the nominal rules by the kit's max-to-nom or min-to-nom ratio of
# that entry (tools/README.rst, Parasitics). The hold repair after routing
# extracts with the nominal rules at 1.12 and 0.88 times their capacitance.
SLC_RCX_INPUTS = $(addprefix $(SLC_RCX_KIT)/,IHP_rcx_patterns.rules ihp-sg13g2.nom.magic.rules \
    ihp-sg13g2.max.magic.rules ihp-sg13g2.min.magic.rules)
SLC_CORNER_RULES = slow:$(abspath $(SLC_RCX))/slow.rules typ:$(SLC_RCX_KIT)/IHP_rcx_patterns.rules \
    fast:$(abspath $(SLC_RCX))/fast.rules
SLC_ECO_RULES = slow:$(abspath $(SLC_RCX))/repair_slow.rules fast:$(abspath $(SLC_RCX))/repair_fast.rules

$(SLC_RCX)/slow.rules $(SLC_RCX)/fast.rules $(SLC_RCX)/repair_slow.rules $(SLC_RCX)/repair_fast.rules &: \
    flow/common/corner_rules.py $(SLC_RCX_INPUTS)
	@mkdir -p $(SLC_RCX)
	python3 flow/common/corner_rules.py $(SLC_RCX_KIT) $(SLC_RCX) > $(SLC_RCX)/corner_rules.log 2>&1 \
	    || (cat $(SLC_RCX)/corner_rules.log; exit 1)
	@tail -1 $(SLC_RCX)/corner_rules.log

# Final database, parasitics and GDS
PART_FINAL = $(PART_BUILD)/final

part-final: $(PART_BUILD)/reports/final.txt

$(PART_BUILD)/keys/final.key: $(PART_BUILD)/reports/route.txt $(SLC_RCX)/slow.rules $(SLC_RCX)/fast.rules FORCE
	@$(SLC_KEY) $@ $(PART_BUILD)/keys/route.key flow/common/report_stage.tcl flow/common/gds_dates.py \
	    flow/common/extract.tcl flow/common/cut_resistance.tcl $(SLC_RCX)/slow.rules $(SLC_RCX)/fast.rules

$(PART_BUILD)/reports/final.txt: $(PART_BUILD)/keys/final.key
	@mkdir -p $(PART_FINAL)
	@echo "part: final database and parasitics"
	$(SLC_TIME) $(PART_LOGS)/final.time $(ORFS_PART) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	    > $(PART_LOGS)/final.log 2>&1 || (tail -30 $(PART_LOGS)/final.log; exit 1)
	@echo "part: GDS"
	$(SLC_TIME) $(PART_LOGS)/gds.time $(ORFS_PART) do-gds > $(PART_LOGS)/gds.log 2>&1 \
	    || (tail -30 $(PART_LOGS)/gds.log; exit 1)
	klayout -b -r flow/common/gds_dates.py -rd gds=$(PART_RESULTS)/6_final.gds >> $(PART_LOGS)/gds.log 2>&1
	cp $(PART_RESULTS)/6_final.def $(PART_FINAL)/slc_part.def
	cp $(PART_RESULTS)/6_final.gds $(PART_FINAL)/slc_part.gds
	cp $(PART_RESULTS)/6_final.v $(PART_FINAL)/slc_part.v
	cp $(PART_RESULTS)/6_final.sdc $(PART_FINAL)/slc_part.sdc
	@for entry in $(SLC_CORNER_RULES); do \
	    corner=$${entry%%:*}; \
	    echo "part: $$corner parasitics"; \
	    $(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract_$$corner \
	        SLC_CORNER=$$corner SLC_RULES=$${entry#*:} SLC_ODB=$(PART_ODB)/6_final.odb \
	        SLC_SPEF=$(abspath $(PART_FINAL))/slc_part_$$corner.spef \
	        > $(PART_LOGS)/extract_$$corner.log 2>&1 || { tail -20 $(PART_LOGS)/extract_$$corner.log; exit 1; }; \
	done
	QT_QPA_PLATFORM=offscreen $(ORFS_PART) run OPENROAD_EXE=$$(command -v $(SLC_VIEWER)) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	    SLC_DEF=$(abspath $(PART_FINAL))/slc_part.def SLC_IMAGE=$(abspath $(PART_FINAL))/slc_part.png \
	    > $(PART_LOGS)/final_picture.log 2>&1
	grep -h -E "^(Design area|Percentage drop)" $(PART_LOGS)/final.log > $@
	$(PART_REPORT) SLC_STAGE=final SLC_PARASITICS=extracted SLC_ODB=$(PART_ODB)/6_final.odb \
	    SLC_SDC=$(CURDIR)/constraints/slc_part.sdc SLC_SPEF_SLOW=$(abspath $(PART_FINAL))/slc_part_slow.spef \
	    SLC_SPEF_FAST=$(abspath $(PART_FINAL))/slc_part_fast.spef >> $@ 2>&1
	@grep -h -E "^(Design area|Percentage drop|stage final)" $@

# Abstract and timing views for the top
# Each corner is written in a session with only its own libraries, from the
# final constraints without driving cells, which write_timing_model would
# count into every arc, and without the repairs' own SRAM hold margin.
PART_VIEWS = $(PART_BUILD)/views
PART_VIEW_SCRIPT = flow/common/write_views.tcl
PART_CORNERS = slow typ fast

part-views: $(PART_VIEWS)/slc_part.lef

$(PART_VIEWS)/slc_part.lef: $(PART_BUILD)/reports/final.txt $(PART_VIEW_SCRIPT) flow/common/write_netlist.tcl
	@mkdir -p $(PART_VIEWS)
	grep -v -e "^set_driving_cell" -e "^set_clock_uncertainty .*get_pins" $(PART_FINAL)/slc_part.sdc \
	    > $(PART_VIEWS)/slc_part_views.sdc
	@for corner in $(PART_CORNERS); do \
	    echo "part: $$corner view"; \
	    $(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/$(PART_VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_$$corner \
	        SLC_CORNER=$$corner SLC_ODB=$(PART_ODB)/6_final.odb \
	        SLC_SDC=$(abspath $(PART_VIEWS))/slc_part_views.sdc \
	        SLC_SPEF=$(abspath $(PART_FINAL))/slc_part_$$corner.spef \
	        SLC_LIB=$(abspath $(PART_VIEWS))/slc_part_$$corner.lib \
	        > $(PART_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(PART_LOGS)/views_$$corner.log; exit 1; }; \
	done
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/$(PART_VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_lef \
	    SLC_ODB=$(PART_ODB)/6_final.odb SLC_LEF=$(abspath $@) > $(PART_LOGS)/views_lef.log 2>&1
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=views_netlist \
	    SLC_ODB=$(PART_ODB)/6_final.odb SLC_NETLIST=$(abspath $(PART_VIEWS))/slc_part.v \
	    > $(PART_LOGS)/views_netlist.log 2>&1 || { tail -20 $(PART_LOGS)/views_netlist.log; exit 1; }
	@grep -h "^write_views:\|^write_netlist:" $(PART_LOGS)/views_*.log

# Clock-path slew at every corner and mode of the grade
PART_MODES = func shift

part-clock-slew: $(PART_BUILD)/reports/final.txt
	@failed=0; \
	for mode in $(PART_MODES); do \
	    for corner in $(PART_CORNERS); do \
	        $(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew \
	            SLC_DEF=$(abspath $(PART_FINAL))/slc_part.def SLC_MODE=$$mode SLC_CORNER=$$corner \
	            SLC_MODE_SDC=constraints/slc_part$(GRADE_SUFFIX)_$$mode.sdc \
	            SLC_SPEF=$(abspath $(PART_FINAL))/slc_part_$$corner.spef \
	            > $(PART_LOGS)/clock_slew_$${mode}_$$corner.log 2>&1 || failed=1; \
	        grep -h "^clock_slew:" $(PART_LOGS)/clock_slew_$${mode}_$$corner.log | tail -3; \
	    done; \
	done; \
	exit $$failed

# Clock trunk layers, widths and spacing
part-trunks: $(PART_BUILD)/reports/final.txt
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/scripts/trunk_report.tcl RUN_LOG_NAME_STEM=trunk_report \
	    SLC_DEF=$(abspath $(PART_FINAL))/slc_part.def > $(PART_LOGS)/trunk_report.log 2>&1 \
	    || { grep -h "^trunk_report:\|^Metal\|^Layer" $(PART_LOGS)/trunk_report.log; exit 1; }
	@grep -h "^trunk_report:\|^Metal\|^Layer" $(PART_LOGS)/trunk_report.log

# Whole sign-off run of the partition at the grade
part-signoff: $(PART_BUILD)/reports/final.txt
	signoff run signoff/slc_part$(GRADE_SUFFIX).toml -j $(SLC_THREADS) --out build/signoff/slc_part$(GRADE_SUFFIX)
