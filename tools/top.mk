# Top-level layout flow with the team's tools

# Tools and threads
SLC_PNR ?= $(shell command -v laypnr)
SLC_VIEWER ?= openroad
SLC_THREADS ?= 4
SLC_TIME ?= /usr/bin/time -v -o
SLC_KEY ?= flow/common/stage_key.sh
FLOW_HOME ?= /opt/orfs/flow

# Sources and build folder
TOP_BUILD ?= build/top
TOP_RTL ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
TOP_SDC ?= constraints/slc_top_130_func.sdc
TOP_LAYOUT_SDC ?= constraints/slc_top.sdc
TOP_RESULTS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/slc_top/base
TOP_LOGS = $(TOP_BUILD)/logs
TOP_KEYS = $(TOP_BUILD)/keys

# Partition views
# The partition's final views and layout replace everything else as soon as
# its flow has written them. Until then the abstract of its most advanced
# database stands in, and before that a stand-in.
TOP_PART_RESULTS ?= build/part/orfs/results/ihp-sg13g2/slc_part/base
TOP_PART_FINAL_VIEWS ?= build/part/views
TOP_PART_FINAL_GDS ?= build/part/final/slc_part.gds
TOP_PART_FINAL = $(wildcard $(TOP_PART_FINAL_VIEWS)/slc_part.lef)
TOP_PART_DB ?= $(firstword $(wildcard $(addprefix $(TOP_PART_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
TOP_PART_DIR = $(TOP_BUILD)/part
TOP_PART_VIEWS = $(TOP_PART_DIR)/slc_part.lef $(TOP_PART_DIR)/slc_part_slow.lib $(TOP_PART_DIR)/slc_part_fast.lib
TOP_PART_GDS = $(if $(TOP_PART_FINAL),$(wildcard $(TOP_PART_FINAL_GDS)))

# The flow's make, one step at a time
ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk SLC_ROOT=$(CURDIR) \
    WORK_HOME=$(abspath $(TOP_BUILD))/orfs OPENROAD_EXE=$(SLC_PNR) NUM_CORES=$(SLC_THREADS) \
    TOP_PART_LEF=$(abspath $(TOP_PART_DIR))/slc_part.lef \
    TOP_PART_SLOW_LIB=$(abspath $(TOP_PART_DIR))/slc_part_slow.lib \
    TOP_PART_FAST_LIB=$(abspath $(TOP_PART_DIR))/slc_part_fast.lib \
    SDC_FILE=$(abspath $(TOP_LAYOUT_SDC)) TOP_PART_GDS=$(abspath $(TOP_PART_GDS)) \
    SLC_TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl SLC_ECO_RULES="$(SLC_ECO_RULES)"

.PHONY: top-path-classes top-views top-final-picture top-clock-slew top-trunks top-abstract top-synth top-floorplan top-place top-report top-reset-timing top-picture top-grt top-early \
    top-times top-cts top-tree top-route top-final top-stages top-checks TOP_FORCE
TOP_FORCE:

# Partition abstract
ifneq ($(TOP_PART_FINAL),)
TOP_PART_FINAL_FILES = $(addprefix $(TOP_PART_FINAL_VIEWS)/,slc_part.lef slc_part_slow.lib slc_part_fast.lib)

$(TOP_KEYS)/abstract.key: TOP_FORCE
	@$(SLC_KEY) $@ $(TOP_PART_FINAL_FILES)

$(TOP_PART_VIEWS) &: $(TOP_KEYS)/abstract.key
	@mkdir -p $(TOP_PART_DIR)
	@echo "top: final views of the partition from $(TOP_PART_FINAL_VIEWS)"
	cp $(TOP_PART_FINAL_FILES) $(TOP_PART_DIR)
else ifneq ($(TOP_PART_DB),)
TOP_PART_SDC = $(TOP_PART_DB:.odb=.sdc)
TOP_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TOP_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(TOP_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(TOP_SRAM_LIB)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
TOP_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(TOP_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $(TOP_SRAM_LIB)/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib

$(TOP_KEYS)/abstract.key: TOP_FORCE
	@$(SLC_KEY) $@ $(TOP_PART_DB) $(TOP_PART_SDC) flow/top/abstract.tcl

$(TOP_PART_VIEWS) &: $(TOP_KEYS)/abstract.key
	@mkdir -p $(TOP_PART_DIR) $(TOP_LOGS)
	@echo "top: abstract of the placed partition $(TOP_PART_DB)"
	TOP_CORNER=slow TOP_CORNER_LIBS="$(TOP_SLOW_LIBS)" TOP_PART_DB=$(TOP_PART_DB) TOP_PART_SDC=$(TOP_PART_SDC) \
	    TOP_PART_DIR=$(TOP_PART_DIR) $(SLC_TIME) $(TOP_LOGS)/abstract_slow.time \
	    $(SLC_PNR) -no_init -threads $(SLC_THREADS) -exit flow/top/abstract.tcl \
	    > $(TOP_LOGS)/abstract_slow.log 2>&1 || (tail -30 $(TOP_LOGS)/abstract_slow.log; exit 1)
	TOP_CORNER=fast TOP_CORNER_LIBS="$(TOP_FAST_LIBS)" TOP_PART_DB=$(TOP_PART_DB) TOP_PART_SDC=$(TOP_PART_SDC) \
	    TOP_PART_DIR=$(TOP_PART_DIR) $(SLC_TIME) $(TOP_LOGS)/abstract_fast.time \
	    $(SLC_PNR) -no_init -threads $(SLC_THREADS) -exit flow/top/abstract.tcl \
	    > $(TOP_LOGS)/abstract_fast.log 2>&1 || (tail -30 $(TOP_LOGS)/abstract_fast.log; exit 1)
else
$(TOP_KEYS)/abstract.key: TOP_FORCE
	@$(SLC_KEY) $@ flow/top/part_standin.tcl

$(TOP_PART_VIEWS) &: $(TOP_KEYS)/abstract.key
	@echo "top: no placed partition yet, writing the stand-in abstract"
	tclsh flow/top/part_standin.tcl $(TOP_PART_DIR)
endif

top-abstract: $(TOP_PART_VIEWS)

# Synthesis with the partitions as boxes
TOP_SYNTH_INPUTS = $(TOP_RTL) rtl/slc_params.vh tools/synth_top.tcl $(TOP_SDC) constraints/slc_top_func_common.sdc \
    constraints/slc_top_common.sdc constraints/grade.tcl $(TOP_PART_DIR)/slc_part.lef $(TOP_PART_DIR)/slc_part_slow.lib

top-synth: $(TOP_BUILD)/synth/slc_top.v

$(TOP_KEYS)/synth.key: $(TOP_PART_VIEWS) TOP_FORCE
	@$(SLC_KEY) $@ $(TOP_SYNTH_INPUTS)

$(TOP_BUILD)/synth/slc_top.v: $(TOP_KEYS)/synth.key
	@mkdir -p $(TOP_LOGS)
	@echo "top: synthesis"
	SYNTH_TOP=slc_top SYNTH_OUT=$(TOP_BUILD)/synth SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	    SYNTH_PART_LIB=$(TOP_PART_DIR)/slc_part_slow.lib SYNTH_PART_LEF=$(TOP_PART_DIR)/slc_part.lef \
	    $(SLC_TIME) $(TOP_LOGS)/synth.time gatesyn tools/synth_top.tcl > $(TOP_LOGS)/synth.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/synth.log; exit 1)
	@grep -E "FLOW-040" $(TOP_LOGS)/synth.log

# Layout steps of the stock flow
# $(1) step, $(2) what it reads before, $(3) its own hooks. Each step's key
# holds the database before it, so a step whose input came out the same does
# not run again. The databases hold no constraints or partition views, so
# every key also holds the layout's constraints and the partition's views,
# which each step times against.
TOP_CONSTRAINTS = $(TOP_LAYOUT_SDC) constraints/slc_top_common.sdc constraints/grade.tcl

define top_step
$(TOP_KEYS)/$(1).key: $(2) $(TOP_PART_VIEWS) TOP_FORCE
	@$$(SLC_KEY) $$@ $(2) $(3) $(TOP_PART_VIEWS) flow/top/config.mk $(TOP_CONSTRAINTS)

$(TOP_RESULTS)/$(1).odb: $(TOP_KEYS)/$(1).key
	@mkdir -p $(TOP_LOGS)
	@echo "top: $(1)"
	$$(SLC_TIME) $(TOP_LOGS)/$(1).time $$(ORFS_TOP) do-$(1) > $(TOP_LOGS)/$(1).log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/$(1).log; exit 1)
endef

TOP_OUTLINE = flow/top/outline.tcl $(TOP_PART_DIR)/slc_part.lef

# Layout times the constraints without the modes' case analysis, so that
# scan_en gets its buffer tree and the scan and test-mode reset paths are
# repaired at the functional clocks.
$(TOP_KEYS)/constraints.key: TOP_FORCE
	@$(SLC_KEY) $@ $(TOP_CONSTRAINTS)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/slc_top.v $(TOP_KEYS)/constraints.key
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/synth/slc_top.v $@
	cp $(TOP_LAYOUT_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_RESULTS)/1_2_yosys.v

$(eval $(call top_step,1_synth,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_PART_VIEWS)))
$(eval $(call top_step,2_1_floorplan,$(TOP_RESULTS)/1_synth.odb,$(TOP_OUTLINE) flow/top/pins.tcl \
    flow/common/tracks.tcl flow/top/fastroute.tcl flow/common/scan_swap.tcl))
$(eval $(call top_step,2_2_floorplan_macro,$(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_OUTLINE) \
    flow/top/macros.tcl flow/top/regions.tcl))
$(eval $(call top_step,2_3_floorplan_tapcell,$(TOP_RESULTS)/2_2_floorplan_macro.odb,$(TOP_OUTLINE) \
    flow/top/rows.tcl))
$(eval $(call top_step,2_4_floorplan_pdn,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb,flow/top/pdn.tcl))
$(eval $(call top_step,3_1_place_gp_skip_io,$(TOP_RESULTS)/2_4_floorplan_pdn.odb,flow/top/scan_stitch.tcl))
$(eval $(call top_step,3_2_place_iop,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call top_step,3_3_place_gp,$(TOP_RESULTS)/3_2_place_iop.odb,$(TOP_OUTLINE) flow/top/spares.tcl \
    flow/common/spares.tcl flow/common/spares.mk flow/top/post_global_place.tcl flow/common/static_trees.tcl \
    flow/common/trees.mk flow/top/spine_repeaters.tcl))
$(eval $(call top_step,3_4_place_resized,$(TOP_RESULTS)/3_3_place_gp.odb,flow/common/tie_share.mk \
    flow/common/tie_share.tcl))
$(eval $(call top_step,3_5_place_dp,$(TOP_RESULTS)/3_4_place_resized.odb,flow/top/repair_place.tcl))

# The placement steps read the floorplan's copies
$(TOP_RESULTS)/3_1_place_gp_skip_io.odb: | $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS_TOP) do-2_floorplan do-2_floorplan.sdc > /dev/null

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_5_place_dp.odb
	$(ORFS_TOP) do-3_place do-3_place.sdc > /dev/null

# Clock tree, routing and finishing
# config.mk includes the settings of these stages, and each step's key holds
# those of its own stage.
$(eval $(call top_step,4_1_cts,$(TOP_RESULTS)/3_place.odb,flow/top/cts.mk \
    flow/top/clock_root.tcl flow/top/clock_repair.tcl flow/top/gated_trees.tcl flow/common/spares_cts.tcl \
    flow/common/spares.tcl flow/common/sram_hold.tcl flow/common/sram_clock.tcl flow/common/clock_port_fanout.tcl \
    flow/common/mode_setup.tcl))
$(eval $(call top_step,5_1_grt,$(TOP_RESULTS)/4_cts.odb,flow/top/route.mk flow/top/global_route.tcl \
    flow/top/route_reserves.tcl tools/trunk_layers.tcl \
    flow/top/route_repair.tcl flow/common/mode_setup.tcl))
$(eval $(call top_step,5_2_route,$(TOP_RESULTS)/5_1_grt.odb,flow/top/route.mk flow/top/trunk_reroute.tcl \
    flow/top/post_route.tcl flow/common/route_eco.tcl flow/common/mode_setup.tcl flow/common/cut_resistance.tcl \
    $(SLC_RCX)/repair_slow.rules $(SLC_RCX)/repair_fast.rules \
    scripts/trunk_rule.tcl))
$(eval $(call top_step,5_3_fillcell,$(TOP_RESULTS)/5_2_route.odb,flow/top/route.mk))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_1_cts.odb
	$(ORFS_TOP) do-4_cts > /dev/null

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb
	$(ORFS_TOP) do-5_route do-5_route.sdc > /dev/null

$(TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/5_route.odb
	$(ORFS_TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc > /dev/null

# Final database, DEF, netlist and parasitics
$(TOP_KEYS)/6_report.key: $(TOP_RESULTS)/6_1_fill.odb TOP_FORCE
	@$(SLC_KEY) $@ $(TOP_RESULTS)/6_1_fill.odb flow/top/finish.mk flow/top/config.mk $(TOP_CONSTRAINTS)

$(TOP_RESULTS)/6_final.def: $(TOP_KEYS)/6_report.key
	@echo "top: 6_report"
	$(SLC_TIME) $(TOP_LOGS)/6_report.time $(ORFS_TOP) do-6_report > $(TOP_LOGS)/6_report.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/6_report.log; exit 1)

top-cts: $(TOP_RESULTS)/4_cts.odb
	@grep -h -E "^clock_root:|^clock_repair:|CTS-0901|worst slack|^tns" $(TOP_LOGS)/4_1_cts.log

# Clock tree figures of the tree stage, or of the database in TOP_TREE_ODB
# The target reads the database as it stands and rebuilds nothing.
TOP_TREE_ODB ?= $(TOP_RESULTS)/4_cts.odb

top-tree:
	@mkdir -p $(TOP_BUILD)/reports
	@$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/tree_report.tcl RUN_LOG_NAME_STEM=tree_report \
	    SLC_ODB=$(abspath $(TOP_TREE_ODB)) SLC_SDC=$(CURDIR)/$(TOP_LAYOUT_SDC) > $(TOP_BUILD)/reports/tree.txt 2>&1 \
	    || { tail -20 $(TOP_BUILD)/reports/tree.txt; exit 1; }
	@grep -h "^tree_report:" $(TOP_BUILD)/reports/tree.txt

top-route: $(TOP_RESULTS)/5_route.odb
	@grep -h -E "^antennas:|GRT-9038|GRT-0096|DRT-.*violations|Total wire length" $(TOP_LOGS)/5_*.log | tail -20

# Timing, limits and area of every stage in both modes of the grade
# Each entry is stage, wire model and whether the clock tree stands.
TOP_STAGES = 3_place:placement:0 4_cts:placement:1 5_1_grt:global_routing:1 5_route:extraction:1 \
    6_final:extraction:1
TOP_MODES = func:constraints/slc_top$(GRADE_SUFFIX)_func.sdc shift:constraints/slc_top$(GRADE_SUFFIX)_shift.sdc

top-stages: $(TOP_RESULTS)/6_final.def
	@mkdir -p $(TOP_BUILD)/reports
	@set -o pipefail; for entry in $(TOP_STAGES); do \
	    IFS=: read stage wires tree <<< "$$entry"; \
	    for mode_entry in $(TOP_MODES); do \
	        IFS=: read mode sdc <<< "$$mode_entry"; \
	        report=$(TOP_BUILD)/reports/stage_$${stage}_$$mode.txt; \
	        $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/report_stage.tcl \
	            SLC_ODB=$(abspath $(TOP_RESULTS))/$$stage.odb SLC_STAGE=$$stage SLC_MODE=$$mode \
	            SLC_SDC=$(CURDIR)/$$sdc SLC_PARASITICS=$$wires SLC_TREE=$$tree > $$report 2>&1 \
	            || { tail -20 $$report; exit 1; }; \
	        grep -h "^report_stage:" $$report; \
	    done; \
	done | tee $(TOP_BUILD)/reports/stages.txt

# The project's own checks on the final layout
TOP_CHECKS = tm2_spacing channel_width

top-checks: $(TOP_BUILD)/final/slc_top.def
	@mkdir -p $(TOP_LOGS)
	@failed=0; for check in $(TOP_CHECKS); do \
	    $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/$$check.tcl SLC_DEF=$(abspath $<) \
	        > $(TOP_LOGS)/$$check.log 2>&1 || failed=1; \
	    grep -h "^$$check:" $(TOP_LOGS)/$$check.log; \
	done; exit $$failed

# Final DEF and GDS, merged with the partition's and the SRAMs' layouts
TOP_FINAL = $(TOP_BUILD)/final
TOP_SPEF = $(addprefix $(TOP_FINAL)/,slc_top_slow.spef slc_top_typ.spef slc_top_fast.spef)
top-final: $(TOP_FINAL)/slc_top.def $(TOP_FINAL)/slc_top.gds $(TOP_SPEF)

$(TOP_FINAL)/slc_top.def: $(TOP_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(TOP_FINAL)/slc_top.gds: $(TOP_RESULTS)/6_final.def $(TOP_PART_GDS)
	@mkdir -p $(@D) $(TOP_LOGS)
	@echo "top: GDS merge"
	$(SLC_TIME) $(TOP_LOGS)/gds.time $(ORFS_TOP) do-gds > $(TOP_LOGS)/gds.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/gds.log; exit 1)
	cp $(TOP_RESULTS)/6_final.gds $@

# Parasitics at each corner, with the rules of tools/flow.mk
$(TOP_KEYS)/parasitics.key: $(TOP_RESULTS)/6_final.def $(SLC_RCX)/slow.rules $(SLC_RCX)/fast.rules TOP_FORCE
	@$(SLC_KEY) $@ $(TOP_RESULTS)/6_final.odb flow/common/extract.tcl flow/common/cut_resistance.tcl \
	    $(SLC_RCX)/slow.rules $(SLC_RCX)/fast.rules

$(TOP_SPEF) &: $(TOP_KEYS)/parasitics.key
	@mkdir -p $(TOP_FINAL) $(TOP_LOGS)
	@for entry in $(SLC_CORNER_RULES); do \
	    corner=$${entry%%:*}; \
	    echo "top: $$corner parasitics"; \
	    $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract_$$corner \
	        SLC_CORNER=$$corner SLC_RULES=$${entry#*:} SLC_ODB=$(abspath $(TOP_RESULTS))/6_final.odb \
	        SLC_SPEF=$(abspath $(TOP_FINAL))/slc_top_$$corner.spef \
	        > $(TOP_LOGS)/extract_$$corner.log 2>&1 || { tail -20 $(TOP_LOGS)/extract_$$corner.log; exit 1; }; \
	done

# Abstract, timing model and netlist of the whole top
# The timing model is written as the partition's views are, one corner a
# session from the top's own parasitics, with the partition's and the SRAMs'
# views of that corner.
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_CORNERS = slow typ fast

top-views: $(TOP_VIEWS)/slc_top.lef

$(TOP_VIEWS)/slc_top.lef: $(TOP_SPEF) $(TOP_PART_VIEWS) $(PART_VIEWS)/slc_part.lef flow/common/write_views.tcl \
    flow/common/write_netlist.tcl
	@mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	grep -v -e "^set_driving_cell" -e "^set_clock_uncertainty .*get_pins" $(TOP_RESULTS)/6_final.sdc \
	    > $(TOP_VIEWS)/slc_top_views.sdc
	@for corner in $(TOP_VIEW_CORNERS); do \
	    echo "top: $$corner view"; \
	    $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        ADDITIONAL_TYP_LIBS="$(TOP_TYP_LIBS)" SLC_CORNER=$$corner \
	        SLC_ODB=$(abspath $(TOP_RESULTS))/6_final.odb SLC_SDC=$(abspath $(TOP_VIEWS))/slc_top_views.sdc \
	        SLC_SPEF=$(abspath $(TOP_FINAL))/slc_top_$$corner.spef SLC_LIB=$(abspath $(TOP_VIEWS))/slc_top_$$corner.lib \
	        > $(TOP_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(TOP_LOGS)/views_$$corner.log; exit 1; }; \
	done
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_lef \
	    SLC_ODB=$(abspath $(TOP_RESULTS))/6_final.odb SLC_LEF=$(abspath $@) > $(TOP_LOGS)/views_lef.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/views_lef.log; exit 1; }
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=views_netlist \
	    SLC_ODB=$(abspath $(TOP_RESULTS))/6_final.odb SLC_NETLIST=$(abspath $(TOP_VIEWS))/slc_top.v \
	    > $(TOP_LOGS)/views_netlist.log 2>&1 || { tail -20 $(TOP_LOGS)/views_netlist.log; exit 1; }
	@grep -h "^write_views:\|^write_netlist:" $(TOP_LOGS)/views_*.log

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
	@grep -h -E "^(pins|macros|regions|rows|scan_swap):" $(TOP_LOGS)/2_*.log

# Placed DEF, report and picture
top-place: $(TOP_BUILD)/placed.def

$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/export_def.tcl \
	    SLC_ODB=$(abspath $<) SLC_DEF=$(abspath $@) > $(TOP_LOGS)/place_def.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/place_def.log; exit 1)
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	cp $(TOP_RESULTS)/spares.txt $(TOP_BUILD)/spares.txt
	@grep -h "^scan_stitch:" $(TOP_LOGS)/3_1_place_gp_skip_io.log
	@grep -h "^spares:" $(TOP_LOGS)/3_3_place_gp.log | grep -v "spares: cluster"
	@grep -h "^tie_share:" $(TOP_LOGS)/3_4_place_resized.log

top-report: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(TOP_BUILD)/reports
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl \
	    SLC_ODB=$(abspath $<) SLC_SDC=$(abspath $(TOP_RESULTS))/3_place.sdc \
	    > $(TOP_BUILD)/reports/place.txt 2>&1 || (tail -30 $(TOP_BUILD)/reports/place.txt; exit 1)
	@grep -h -E "^(wns|tns|Design area)|Worst|Average" $(TOP_BUILD)/reports/place.txt

# Reset release paths of the placed top
top-reset-timing: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(TOP_BUILD)/reports
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/reset_timing.tcl \
	    SLC_ODB=$(abspath $<) SLC_SDC=$(abspath $(TOP_RESULTS))/3_place.sdc \
	    > $(TOP_BUILD)/reports/reset_timing.txt 2>&1 || (tail -30 $(TOP_BUILD)/reports/reset_timing.txt; exit 1)
	@grep -h "^reset_timing:" $(TOP_BUILD)/reports/reset_timing.txt

top-picture: $(TOP_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen $(ORFS_TOP) run OPENROAD_EXE=$$(command -v $(SLC_VIEWER)) \
	    RUN_SCRIPT=$(CURDIR)/flow/top/picture.tcl \
	    SLC_DEF=$(abspath $<) SLC_IMAGE=$(abspath $(TOP_BUILD))/placed.png > $(TOP_LOGS)/picture.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/picture.log; exit 1)
	@echo "top: picture in $(TOP_BUILD)/placed.png"

top-final-picture: $(TOP_BUILD)/final/slc_top.def
	QT_QPA_PLATFORM=offscreen $(ORFS_TOP) run OPENROAD_EXE=$$(command -v $(SLC_VIEWER)) \
	    RUN_SCRIPT=$(CURDIR)/flow/top/picture.tcl \
	    SLC_DEF=$(abspath $<) SLC_IMAGE=$(abspath $(TOP_BUILD))/final/slc_top.png > $(TOP_LOGS)/final_picture.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/final_picture.log; exit 1)
	@echo "top: picture in $(TOP_BUILD)/final/slc_top.png"

# Global route and the spine's congestion
top-grt: $(TOP_BUILD)/spine_congestion.png

$(TOP_KEYS)/grt.key: $(TOP_RESULTS)/3_place.odb TOP_FORCE
	@$(SLC_KEY) $@ $(TOP_RESULTS)/3_place.odb flow/top/congestion.tcl flow/top/fastroute.tcl \
	    flow/top/route_reserves.tcl flow/top/route.mk

$(TOP_RESULTS)/3_grt.odb: $(TOP_KEYS)/grt.key
	@mkdir -p $(TOP_BUILD)/reports
	@echo "top: global route"
	$(SLC_TIME) $(TOP_LOGS)/grt.time $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/congestion.tcl \
	    SLC_REPORTS=$(abspath $(TOP_BUILD))/reports > $(TOP_LOGS)/grt.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/grt.log; exit 1)
	@grep -h "^congestion:" $(TOP_LOGS)/grt.log

$(TOP_BUILD)/spine_congestion.png: $(TOP_RESULTS)/3_grt.odb $(TOP_BUILD)/placed.def flow/top/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS_TOP) run OPENROAD_EXE=$$(command -v $(SLC_VIEWER)) \
	    RUN_SCRIPT=$(CURDIR)/flow/top/congestion_picture.tcl SLC_DEF=$(abspath $(TOP_BUILD))/placed.def \
	    SLC_CONGESTION=$(abspath $(TOP_BUILD))/reports/congestion.rpt \
	    SLC_IMAGE=$(abspath $@) > $(TOP_LOGS)/congestion_picture.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/congestion_picture.log; exit 1)
	@echo "top: congestion picture in $@"

# Worst paths by class on the placement and the global routes
top-path-classes: $(TOP_RESULTS)/5_1_grt.odb
	@mkdir -p $(TOP_BUILD)/reports
	@for view in 0 1; do \
	    $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/$(PATH_CLASSES) RUN_LOG_NAME_STEM=path_classes \
	        SLC_ODB=$(abspath $(TOP_RESULTS))/3_place.odb SLC_SDC=$(abspath $(TOP_RESULTS))/3_place.sdc \
	        SLC_FUNC=$$view SLC_WINDOW=$(PATH_CLASS_WINDOW) > $(TOP_BUILD)/reports/classes_place_$$view.txt 2>&1 || exit 1; \
	    $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/$(PATH_CLASSES) RUN_LOG_NAME_STEM=path_classes \
	        SLC_ODB=$(abspath $(TOP_RESULTS))/5_1_grt.odb SLC_SDC=$(abspath $(TOP_RESULTS))/5_1_grt.sdc \
	        SLC_FUNC=$$view SLC_PROPAGATED=1 SLC_PARASITICS=global_routing SLC_WINDOW=$(PATH_CLASS_WINDOW) \
	        > $(TOP_BUILD)/reports/classes_grt_$$view.txt 2>&1 || exit 1; \
	done
	@grep -h "^path_classes:" $(TOP_BUILD)/reports/classes_*.txt

# Early sign-off on the placed DEF
top-early: $(TOP_BUILD)/placed.def
	signoff run signoff/slc_top.toml --early $<

# Wall time and peak memory of every step
top-times:
	@for file in $(TOP_LOGS)/*.time; do \
	    printf "%-24s %10s s %8d MB\n" $$(basename $$file .time) \
	        "$$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' $$file)" \
	        $$(($$(sed -n 's/.*Maximum resident set size (kbytes): //p' $$file) / 1024)); \
	done

# Clock-path slew at every tree pin, each mode of the grade and corner
# The top flow loads only its slow and fast views, so the typical session gets
# the kit's typical views and the partition's own typical view here.
TOP_SLEW_MODES = func shift
TOP_CORNERS = slow typ fast
TOP_TYP_LIBS = $(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
    $(abspath $(PART_BUILD))/views/slc_part_typ.lib

top-clock-slew: $(TOP_BUILD)/final/slc_top.def $(TOP_SPEF)
	@mkdir -p $(TOP_LOGS)
	@failed=0; \
	for mode in $(TOP_SLEW_MODES); do \
	    for corner in $(TOP_CORNERS); do \
	        $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew \
	            ADDITIONAL_TYP_LIBS="$(TOP_TYP_LIBS)" \
	            SLC_DEF=$(abspath $<) SLC_MODE=$$mode SLC_CORNER=$$corner \
	            SLC_MODE_SDC=constraints/slc_top$(GRADE_SUFFIX)_$$mode.sdc \
	            SLC_SPEF=$(abspath $(TOP_FINAL))/slc_top_$$corner.spef \
	            > $(TOP_LOGS)/clock_slew_$${mode}_$$corner.log 2>&1 || failed=1; \
	        grep -h "^clock_slew:" $(TOP_LOGS)/clock_slew_$${mode}_$$corner.log | tail -2; \
	    done; \
	done; exit $$failed

# Clock trunk wire by layer and width
top-trunks: $(TOP_BUILD)/final/slc_top.def
	@mkdir -p $(TOP_LOGS)
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/trunk_report.tcl RUN_LOG_NAME_STEM=trunk_report \
	    SLC_DEF=$(abspath $<) > $(TOP_LOGS)/trunk_report.log 2>&1 \
	    || { grep -h "^trunk_report:\|^Metal\|^Layer" $(TOP_LOGS)/trunk_report.log; exit 1; }
	@grep -h "^trunk_report:\|^Metal\|^Layer" $(TOP_LOGS)/trunk_report.log
