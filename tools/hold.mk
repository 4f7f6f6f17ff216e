# Hold tables of sign-off against the layout's own timing

# Build, sign-off and output folders
# HOLD_BUILD holds the part and top build folders, HOLD_SIGNOFF the sign-off
# output folders of both levels, each named after its grade's configuration. Every session runs its flow make in a work
# folder below HOLD_OUT, so the build and sign-off folders are only read.
HOLD_BUILD ?= build
HOLD_SIGNOFF ?= build/signoff
HOLD_OUT ?= build/hold
HOLD_COUNT ?= 100
HOLD_MODES ?= func shift
HOLD_SCRIPT = $(CURDIR)/scripts/hold_table.tcl
HOLD_JOINER = scripts/hold_table.py

HOLD_ABS_BUILD = $(abspath $(HOLD_BUILD))
HOLD_ABS_OUT = $(abspath $(HOLD_OUT))

# Flow make of each level, reading the build folder's views
HOLD_RUN_part = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk SLC_ROOT=$(CURDIR) \
    WORK_HOME=$(HOLD_ABS_OUT)/orfs_part OPENROAD_EXE=$(SLC_PNR) NUM_CORES=$(SLC_THREADS) \
    RUN_SCRIPT=$(HOLD_SCRIPT)
HOLD_RUN_top = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk SLC_ROOT=$(CURDIR) \
    WORK_HOME=$(HOLD_ABS_OUT)/orfs_top OPENROAD_EXE=$(SLC_PNR) NUM_CORES=$(SLC_THREADS) \
    TOP_PART_LEF=$(HOLD_ABS_BUILD)/top/part/slc_part.lef \
    TOP_PART_SLOW_LIB=$(HOLD_ABS_BUILD)/top/part/slc_part_slow.lib \
    TOP_PART_FAST_LIB=$(HOLD_ABS_BUILD)/top/part/slc_part_fast.lib \
    SDC_FILE=$(CURDIR)/constraints/slc_top.sdc RUN_SCRIPT=$(HOLD_SCRIPT)

.PHONY: hold-tables hold-table-part hold-table-top

hold-tables: hold-table-top hold-table-part

# $(1) level folder, $(2) design name
define hold_table
hold-table-$(1):
	@mkdir -p $(HOLD_OUT)
	@echo "hold: $(2), the $(HOLD_COUNT) worst hold endpoints of $(HOLD_SIGNOFF)/$(2)$$(GRADE_SUFFIX) in each mode"
	python3 $(HOLD_JOINER) select --signoff $(HOLD_SIGNOFF)/$(2)$$(GRADE_SUFFIX) --modes $(HOLD_MODES) --count $(HOLD_COUNT) \
	    --selection $(HOLD_OUT)/$(2)_selection.tsv --endpoints $(HOLD_OUT)/$(2)_endpoints.tsv
	rm -f $(HOLD_OUT)/$(2)_grt.tsv $(HOLD_OUT)/$(2)_final.tsv
	@echo "hold: $(2), global route after its repair"
	$$(HOLD_RUN_$(1)) run RUN_LOG_NAME_STEM=hold_grt SLC_SESSION=grt \
	    SLC_ODB=$(HOLD_ABS_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(2)/base/5_1_grt.odb \
	    SLC_SDC=$(HOLD_ABS_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(2)/base/5_1_grt.sdc \
	    SLC_PARASITICS=global_routing SLC_ENDPOINTS=$(HOLD_ABS_OUT)/$(2)_endpoints.tsv \
	    SLC_TABLE=$(HOLD_ABS_OUT)/$(2)_grt.tsv SLC_PATHS=$(HOLD_ABS_OUT)/$(2)_grt_paths.rpt \
	    > $(HOLD_OUT)/$(2)_grt.log 2>&1
	@grep -h "^hold_table:" $(HOLD_OUT)/$(2)_grt.log
	@echo "hold: $(2), final layout with the fast parasitics of the hand-off"
	$$(HOLD_RUN_$(1)) run RUN_LOG_NAME_STEM=hold_final SLC_SESSION=final \
	    SLC_ODB=$(HOLD_ABS_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(2)/base/6_final.odb \
	    SLC_SDC=$(HOLD_ABS_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(2)/base/6_final.sdc \
	    SLC_PARASITICS=spef SLC_SPEF_FAST=$(HOLD_ABS_BUILD)/$(1)/final/$(2)_fast.spef \
	    SLC_ENDPOINTS=$(HOLD_ABS_OUT)/$(2)_endpoints.tsv \
	    SLC_TABLE=$(HOLD_ABS_OUT)/$(2)_final.tsv SLC_PATHS=$(HOLD_ABS_OUT)/$(2)_final_paths.rpt \
	    > $(HOLD_OUT)/$(2)_final.log 2>&1
	@grep -h "^hold_table:" $(HOLD_OUT)/$(2)_final.log
	python3 $(HOLD_JOINER) join --level $(2) --selection $(HOLD_OUT)/$(2)_selection.tsv \
	    --sessions grt=$(HOLD_OUT)/$(2)_grt.tsv final=$(HOLD_OUT)/$(2)_final.tsv \
	    --out $(HOLD_OUT) --summary $(HOLD_OUT)/$(2)_summary.txt \
	    --signoff-reports $(foreach mode,$(HOLD_MODES),$(HOLD_SIGNOFF)/$(2)$$(GRADE_SUFFIX)/timing/$(mode)/fast_1p32V_m40C/hold.rpt) \
	    --layout-paths grt=$(HOLD_OUT)/$(2)_grt_paths.rpt final=$(HOLD_OUT)/$(2)_final_paths.rpt
endef

$(eval $(call hold_table,top,slc_top))
$(eval $(call hold_table,part,slc_part))
