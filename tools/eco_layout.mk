# Release 1.2 layout ECO on the frozen routed databases

ECO_BUILD = build/eco
ECO_PART = $(ECO_BUILD)/part
ECO_PART_RESULTS = $(ECO_PART)/orfs/results/ihp-sg13g2/slc_part/base
ECO_PART_LOGS = $(ECO_PART)/logs
ECO_PART_KEYS = $(ECO_PART)/keys
ECO_PART_FINAL = $(ECO_PART)/final
ECO_PART_VIEWS = $(ECO_PART)/views
ECO_PART_REPORTS = $(ECO_PART)/reports
ECO_PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_SLOW_LIBS = $(ECO_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(ECO_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(ECO_SRAM_LIB)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_SCAN_TWINS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
ECO_FANOUT_LIMIT = 8
ECO_SETUP_MARGIN = 0.5
ECO_AREA_PER_PERIOD = 20
ECO_CLOCK_REACH = 60
ECO_TREE_REACH = 150
ECO_CHAIN_REACH = 250
ECO_MODES = func shift
ECO_CORNERS = slow typ fast

# The settings above, kept in a file whose content keys the ECO stages
ECO_SETTINGS = $(ECO_BUILD)/settings.txt
ECO_SETTING_VALUES = fanout $(ECO_FANOUT_LIMIT) setup $(ECO_SETUP_MARGIN) area $(ECO_AREA_PER_PERIOD) \
    clock $(ECO_CLOCK_REACH) tree $(ECO_TREE_REACH) chain $(ECO_CHAIN_REACH)

$(ECO_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_SETTING_VALUES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Registers whose next state the change rewrites, besides the new ones
ECO_PART_CHANGED = u_cross_cov.wdata_q[*]

ORFS_ECO_PART = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk SLC_ROOT=$(CURDIR) \
    WORK_HOME=$(abspath $(ECO_PART))/orfs OPENROAD_EXE=$(SLC_PNR) NUM_CORES=$(SLC_THREADS) \
    SLC_TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl SLC_ECO_RULES="$(SLC_ECO_RULES)"

.PHONY: eco-part-synth eco-part-patch eco-part eco-part-timing eco-part-lef-check

# Patched synthesis
# The patched copy of the project runs its own synthesis rule, so that the
# netlist comes from the frozen script and flow exactly as in release 1.1.
# The rule runs every time, and its stage key leaves the netlist alone when
# the patched sources are unchanged.
eco-part-synth:
	scripts/eco_tree.sh $(ECO_TREE)
	$(MAKE) --no-print-directory -C $(ECO_TREE) part-synth PART_BUILD=$(ECO_PART)

# Cone patch
ECO_PART_PATCH_INPUTS = $(ECO_PART)/synth/slc_part.v $(PART_FINAL)/slc_part.v flow/eco/cone_patch.py

eco-part-patch: $(ECO_PART)/patch/edits.tcl

$(ECO_PART_KEYS)/patch.key: eco-part-synth
	@$(SLC_KEY) $@ $(ECO_PART_PATCH_INPUTS)

$(ECO_PART)/patch/edits.tcl: $(ECO_PART_KEYS)/patch.key
	@mkdir -p $(@D) $(ECO_PART_LOGS)
	@echo "eco part: cone patch"
	python3 flow/eco/cone_patch.py --new $(ECO_PART)/synth/slc_part.v --layout $(PART_FINAL)/slc_part.v \
	    $(addprefix --lib ,$(ECO_SLOW_LIBS)) $(addprefix --changed ,'$(ECO_PART_CHANGED)') \
	    --twins "$(ECO_SCAN_TWINS)" --out $@ > $(ECO_PART_LOGS)/patch.log 2>&1 \
	    || (cat $(ECO_PART_LOGS)/patch.log; exit 1)
	@cat $(ECO_PART_LOGS)/patch.log

# Layout ECO on the frozen routed database
# The stage writes 5_route.odb of its own flow folder, which then runs the
# frozen flow's final steps.
ECO_PART_INPUTS = $(ECO_PART)/patch/edits.tcl $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.sdc \
    $(PART_BUILD)/scan_chains.txt flow/eco/eco.tcl flow/part/config.mk flow/part/route.mk $(ECO_SETTINGS)

$(ECO_PART_KEYS)/layout.key: $(ECO_PART)/patch/edits.tcl $(ECO_SETTINGS) FORCE
	@$(SLC_KEY) $@ $(ECO_PART_INPUTS)

$(ECO_PART_RESULTS)/5_route.odb: $(ECO_PART_KEYS)/layout.key
	@mkdir -p $(ECO_PART_RESULTS) $(ECO_PART_LOGS)
	@echo "eco part: layout ECO"
	$(SLC_TIME) $(ECO_PART_LOGS)/eco.time $(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl \
	    RUN_LOG_NAME_STEM=eco SLC_PATCH_START=$(abspath $(PART_RESULTS))/6_final.odb \
	    SLC_PATCH_SDC=$(abspath $(PART_RESULTS))/6_final.sdc SLC_PATCH_EDITS=$(abspath $(ECO_PART))/patch/edits.tcl \
	    SLC_PATCH_FANOUT_LIMIT=$(ECO_FANOUT_LIMIT) SLC_PATCH_CLOCK_PIN=CLK SLC_PATCH_CLOCK_REACH=$(ECO_CLOCK_REACH) \
	    SLC_PATCH_TREE_REACH=$(ECO_TREE_REACH) SLC_PATCH_CHAIN_REACH=$(ECO_CHAIN_REACH) \
	    SLC_PATCH_SETUP_MARGIN=$(ECO_SETUP_MARGIN) SLC_PATCH_AREA_PER_PERIOD=$(ECO_AREA_PER_PERIOD) \
	    SLC_PATCH_CHAINS=$(abspath $(PART_BUILD))/scan_chains.txt \
	    SLC_PATCH_CHAINS_OUT=$(abspath $(ECO_PART))/scan_chains.txt > $(ECO_PART_LOGS)/eco.log 2>&1 \
	    || (tail -30 $(ECO_PART_LOGS)/eco.log; exit 1)
	cp $(PART_RESULTS)/6_final.sdc $(ECO_PART_RESULTS)/5_route.sdc
	@grep -h "^eco: [^u]" $(ECO_PART_LOGS)/eco.log

# Final database, GDS, parasitics and views, as the frozen flow writes them
eco-part: $(ECO_PART_VIEWS)/slc_part_fast.lib eco-part-lef-check

$(ECO_PART_FINAL)/slc_part.odb: $(ECO_PART_RESULTS)/5_route.odb $(SLC_RCX)/slow.rules $(SLC_RCX)/fast.rules
	@mkdir -p $(ECO_PART_FINAL)
	@echo "eco part: final database and GDS"
	$(SLC_TIME) $(ECO_PART_LOGS)/final.time $(ORFS_ECO_PART) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	    > $(ECO_PART_LOGS)/final.log 2>&1 || (tail -30 $(ECO_PART_LOGS)/final.log; exit 1)
	$(SLC_TIME) $(ECO_PART_LOGS)/gds.time $(ORFS_ECO_PART) do-gds > $(ECO_PART_LOGS)/gds.log 2>&1 \
	    || (tail -30 $(ECO_PART_LOGS)/gds.log; exit 1)
	klayout -b -r flow/common/gds_dates.py -rd gds=$(ECO_PART_RESULTS)/6_final.gds >> $(ECO_PART_LOGS)/gds.log 2>&1
	cp $(ECO_PART_RESULTS)/6_final.def $(ECO_PART_FINAL)/slc_part.def
	cp $(ECO_PART_RESULTS)/6_final.gds $(ECO_PART_FINAL)/slc_part.gds
	cp $(ECO_PART_RESULTS)/6_final.v $(ECO_PART_FINAL)/slc_part.v
	cp $(ECO_PART_RESULTS)/6_final.sdc $(ECO_PART_FINAL)/slc_part.sdc
	@for entry in $(SLC_CORNER_RULES); do \
	    corner=$${entry%%:*}; \
	    echo "eco part: $$corner parasitics"; \
	    $(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract_$$corner \
	        SLC_CORNER=$$corner SLC_RULES=$${entry#*:} SLC_ODB=$(abspath $(ECO_PART_RESULTS))/6_final.odb \
	        SLC_SPEF=$(abspath $(ECO_PART_FINAL))/slc_part_$$corner.spef \
	        > $(ECO_PART_LOGS)/extract_$$corner.log 2>&1 || { tail -20 $(ECO_PART_LOGS)/extract_$$corner.log; exit 1; }; \
	done
	cp $(ECO_PART_RESULTS)/6_final.odb $@

# Each corner's view is written in a session with that corner's libraries
# alone, from the final constraints without driving cells.
$(ECO_PART_VIEWS)/slc_part_fast.lib: $(ECO_PART_FINAL)/slc_part.odb flow/common/write_views.tcl
	@mkdir -p $(ECO_PART_VIEWS)
	grep -v -e "^set_driving_cell" -e "^set_clock_uncertainty .*get_pins" $(ECO_PART_FINAL)/slc_part.sdc \
	    > $(ECO_PART_VIEWS)/slc_part_views.sdc
	@for corner in $(ECO_CORNERS); do \
	    echo "eco part: $$corner view"; \
	    $(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        SLC_CORNER=$$corner SLC_ODB=$(abspath $(ECO_PART_FINAL))/slc_part.odb \
	        SLC_SDC=$(abspath $(ECO_PART_VIEWS))/slc_part_views.sdc \
	        SLC_SPEF=$(abspath $(ECO_PART_FINAL))/slc_part_$$corner.spef \
	        SLC_LIB=$(abspath $(ECO_PART_VIEWS))/slc_part_$$corner.lib \
	        > $(ECO_PART_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(ECO_PART_LOGS)/views_$$corner.log; exit 1; }; \
	done
	$(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=views_netlist \
	    SLC_ODB=$(abspath $(ECO_PART_FINAL))/slc_part.odb SLC_NETLIST=$(abspath $(ECO_PART_VIEWS))/slc_part.v \
	    > $(ECO_PART_LOGS)/views_netlist.log 2>&1 || { tail -20 $(ECO_PART_LOGS)/views_netlist.log; exit 1; }
	@grep -h "^write_views:\|^write_netlist:" $(ECO_PART_LOGS)/views_*.log

# The abstract stays the frozen one, and the ECO's own must equal it
eco-part-lef-check: $(ECO_PART_FINAL)/slc_part.odb
	@mkdir -p $(ECO_PART_VIEWS) $(ECO_PART_REPORTS)
	cp $(PART_VIEWS)/slc_part.lef $(ECO_PART_VIEWS)/slc_part.lef
	$(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_lef \
	    SLC_ODB=$(abspath $(ECO_PART_FINAL))/slc_part.odb SLC_LEF=$(abspath $(ECO_PART))/reports/slc_part.lef \
	    > $(ECO_PART_LOGS)/views_lef.log 2>&1 || { tail -20 $(ECO_PART_LOGS)/views_lef.log; exit 1; }
	@cmp $(ECO_PART_VIEWS)/slc_part.lef $(ECO_PART)/reports/slc_part.lef \
	    && echo "eco part: the ECO's abstract equals the frozen LEF" \
	    || (echo "eco part: the ECO's abstract differs from the frozen LEF"; exit 1)

# Timing of every mode and corner on the ECO's parasitics
# eco-part-timing-start times the frozen database the same way, for the
# figures before the ECO.
define eco_timing
	@mkdir -p $(2)
	@for mode in $(ECO_MODES); do \
	    for corner in $(ECO_CORNERS); do \
	        report=$(2)/timing_$${mode}_$$corner.txt; \
	        $(5) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco_timing.tcl RUN_LOG_NAME_STEM=timing \
	            SLC_CORNER=$$corner SLC_MODE=$$mode SLC_ODB=$(abspath $(1)) \
	            SLC_MODE_SDC=constraints/$(6)_$$mode.sdc SLC_SPEF=$(abspath $(3))_$$corner.spef \
	            $(if $(4),SLC_PATCH_ADDED=$(abspath $(4))) > $$report 2>&1 || { tail -20 $$report; exit 1; }; \
	        grep -h "^eco_timing:" $$report | grep -v "new logic" || { echo "no timing in $$report"; exit 1; }; \
	    done; \
	done > $(2)/timing.txt
	@cat $(2)/timing.txt
	@! grep -q "setup -\\|hold -" $(2)/timing.txt
endef

.PHONY: eco-part-timing-start

eco-part-timing: $(ECO_PART_FINAL)/slc_part.odb
	$(call eco_timing,$(ECO_PART_FINAL)/slc_part.odb,$(ECO_PART_REPORTS),$(ECO_PART_FINAL)/slc_part,$(ECO_PART)/orfs/reports/ihp-sg13g2/slc_part/base/eco_added.txt,$(ORFS_ECO_PART),slc_part)

eco-part-timing-start:
	$(call eco_timing,$(PART_RESULTS)/6_final.odb,$(ECO_PART)/reports_start,$(PART_FINAL)/slc_part,,$(ORFS_ECO_PART),slc_part)

# Equivalence of the ECO's netlist with the patched RTL
# The check runs in the patched copy, so that the reference is written from
# its RTL, with the patched synthesis stages as hints.
.PHONY: eco-part-equivalence

eco-part-equivalence: $(ECO_PART_FINAL)/slc_part.odb
	@echo "eco part: equivalence of the ECO netlist with the patched RTL"
	cd $(ECO_TREE) && FLOW_HOME=$(FLOW_HOME) EQ_NETLIST=$(abspath $(ECO_PART_FINAL))/slc_part.v \
	    EQ_WORK=$(abspath $(EQ_BUILD))/eco_part EQ_STAGES=$(abspath $(ECO_PART))/synth/stages \
	    EQ_SOURCES="$(PART_RTL)" EQ_INCLUDE="$(PART_INCLUDE)" EQ_WALL=$(EQ_WALL) EQ_THREADS=$(SLC_THREADS) \
	    $(CURDIR)/tools/eqcheck_part.sh

# Floorplan and scan checks on the ECO's layout and chain table
.PHONY: eco-part-check eco-part-scan

eco-part-check: $(ECO_PART_FINAL)/slc_part.odb
	$(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    SLC_DEF=$(abspath $(ECO_PART_FINAL))/slc_part.def SLC_CHAINS=$(abspath $(ECO_PART))/scan_chains.txt

eco-part-scan: $(ECO_PART_FINAL)/slc_part.odb
	scripts/scan_shift.sh part $(ECO_PART_FINAL)/slc_part.v $(ECO_PART)/scan_chains.txt $(CHECKS_BUILD)/eco_scan_part

# Clock-path slew of the ECO'd partition
# The flow's own target would rebuild the frozen stages whose keys see the
# ECO's files, so the check runs the script directly.
.PHONY: eco-part-clock-slew

eco-part-clock-slew: $(ECO_PART_FINAL)/slc_part.odb
	@failed=0; \
	for mode in $(ECO_MODES); do \
	    for corner in $(ECO_CORNERS); do \
	        $(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew \
	            SLC_DEF=$(abspath $(ECO_PART_FINAL))/slc_part.def SLC_MODE=$$mode SLC_CORNER=$$corner \
	            SLC_MODE_SDC=constraints/slc_part_$$mode.sdc \
	            SLC_SPEF=$(abspath $(ECO_PART_FINAL))/slc_part_$$corner.spef \
	            > $(ECO_PART_LOGS)/clock_slew_$${mode}_$$corner.log 2>&1 || failed=1; \
	        grep -h "^clock_slew:" $(ECO_PART_LOGS)/clock_slew_$${mode}_$$corner.log | tail -2; \
	    done; \
	done; exit $$failed

# Sign-off configuration of the ECO'd partition
# The release configuration with the ECO's files and a frozen table that
# starts from the frozen final DEF and excepts the new flops, their clock
# leaf buffers and the swept cells. Run it from the patched copy, whose RTL
# the design checks read.
# Top level
# The top takes the ECO'd partition's views and GDS in place of the frozen
# ones. The change adds bit 1 of u_aux_cov's two differences, which the
# quarter step left unread, so the top gets two new flops as well.
ECO_TOP = $(ECO_BUILD)/top
ECO_TOP_RESULTS = $(ECO_TOP)/orfs/results/ihp-sg13g2/slc_top/base
ECO_TOP_LOGS = $(ECO_TOP)/logs
ECO_TOP_KEYS = $(ECO_TOP)/keys
ECO_TOP_FINAL = $(ECO_TOP)/final
ECO_TOP_VIEWS = $(ECO_TOP)/views
ECO_TOP_REPORTS = $(ECO_TOP)/reports
ECO_TOP_PART = $(ECO_TOP)/part
ECO_TOP_CHANGED = u_aux_cov.ram_wdata[*]
ECO_TOP_TYP_LIBS = $(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(ECO_SRAM_LIB)/$(m)_typ_1p20V_25C.lib) \
    $(abspath $(ECO_PART_VIEWS))/slc_part_typ.lib

ORFS_ECO_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk SLC_ROOT=$(CURDIR) \
    WORK_HOME=$(abspath $(ECO_TOP))/orfs OPENROAD_EXE=$(SLC_PNR) NUM_CORES=$(SLC_THREADS) \
    TOP_PART_LEF=$(abspath $(ECO_TOP_PART))/slc_part.lef \
    TOP_PART_SLOW_LIB=$(abspath $(ECO_TOP_PART))/slc_part_slow.lib \
    TOP_PART_FAST_LIB=$(abspath $(ECO_TOP_PART))/slc_part_fast.lib \
    SDC_FILE=$(abspath $(TOP_LAYOUT_SDC)) TOP_PART_GDS=$(abspath $(ECO_PART_FINAL))/slc_part.gds \
    SLC_TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl SLC_ECO_RULES="$(SLC_ECO_RULES)"

.PHONY: eco-top-synth eco-top-patch eco-top eco-top-views eco-top-timing eco-top-timing-start

# The patched copy builds its top synthesis with TOP_BUILD set to the ECO's
# folder, where the rules below would stand in for the flow's own.
ifneq ($(abspath $(TOP_BUILD)),$(abspath $(ECO_TOP)))

# Patched synthesis against the ECO'd partition's views
eco-top-synth: $(ECO_PART_VIEWS)/slc_part_fast.lib eco-part-lef-check
	scripts/eco_tree.sh $(ECO_TREE)
	$(MAKE) --no-print-directory -C $(ECO_TREE) top-synth TOP_BUILD=$(ECO_TOP) \
	    TOP_PART_FINAL_VIEWS=$(ECO_PART_VIEWS) TOP_PART_FINAL_GDS=$(ECO_PART_FINAL)/slc_part.gds

# Cone patch
ECO_TOP_PATCH_INPUTS = $(ECO_TOP)/synth/slc_top.v $(TOP_RESULTS)/6_final.v $(ECO_TOP_PART)/slc_part_slow.lib \
    flow/eco/cone_patch.py

eco-top-patch: $(ECO_TOP)/patch/edits.tcl

$(ECO_TOP_KEYS)/patch.key: eco-top-synth
	@$(SLC_KEY) $@ $(ECO_TOP_PATCH_INPUTS)

$(ECO_TOP)/patch/edits.tcl: $(ECO_TOP_KEYS)/patch.key
	@mkdir -p $(@D) $(ECO_TOP_LOGS)
	@echo "eco top: cone patch"
	python3 flow/eco/cone_patch.py --new $(ECO_TOP)/synth/slc_top.v --layout $(TOP_RESULTS)/6_final.v \
	    $(addprefix --lib ,$(ECO_SLOW_LIBS)) --macro-lib $(ECO_TOP_PART)/slc_part_slow.lib \
	    $(addprefix --changed ,'$(ECO_TOP_CHANGED)') --twins "$(ECO_SCAN_TWINS)" --out $@ \
	    > $(ECO_TOP_LOGS)/patch.log 2>&1 || (cat $(ECO_TOP_LOGS)/patch.log; exit 1)
	@cat $(ECO_TOP_LOGS)/patch.log

# Layout ECO on the frozen routed database
ECO_TOP_INPUTS = $(ECO_TOP)/patch/edits.tcl $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc \
    $(TOP_BUILD)/scan_chains.txt $(addprefix $(ECO_TOP_PART)/,slc_part.lef slc_part_slow.lib slc_part_fast.lib) \
    flow/eco/eco.tcl flow/top/config.mk flow/top/route.mk $(TOP_CONSTRAINTS) $(ECO_SETTINGS)

$(ECO_TOP_KEYS)/layout.key: $(ECO_TOP)/patch/edits.tcl $(ECO_SETTINGS) $(TOP_BUILD)/placed.def FORCE
	@$(SLC_KEY) $@ $(ECO_TOP_INPUTS)

$(ECO_TOP_RESULTS)/5_route.odb: $(ECO_TOP_KEYS)/layout.key
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS)
	@echo "eco top: layout ECO"
	$(SLC_TIME) $(ECO_TOP_LOGS)/eco.time $(ORFS_ECO_TOP) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl \
	    RUN_LOG_NAME_STEM=eco SLC_PATCH_START=$(abspath $(TOP_RESULTS))/6_final.odb \
	    SLC_PATCH_SDC=$(abspath $(TOP_RESULTS))/6_final.sdc SLC_PATCH_EDITS=$(abspath $(ECO_TOP))/patch/edits.tcl \
	    SLC_PATCH_FANOUT_LIMIT=$(ECO_FANOUT_LIMIT) SLC_PATCH_CLOCK_PIN=CLK SLC_PATCH_CLOCK_REACH=$(ECO_CLOCK_REACH) \
	    SLC_PATCH_TREE_REACH=$(ECO_TREE_REACH) SLC_PATCH_CHAIN_REACH=$(ECO_CHAIN_REACH) \
	    SLC_PATCH_SETUP_MARGIN=$(ECO_SETUP_MARGIN) SLC_PATCH_AREA_PER_PERIOD=$(ECO_AREA_PER_PERIOD) \
	    SLC_PATCH_CHAINS=$(abspath $(TOP_BUILD))/scan_chains.txt \
	    SLC_PATCH_CHAINS_OUT=$(abspath $(ECO_TOP))/scan_chains.txt > $(ECO_TOP_LOGS)/eco.log 2>&1 \
	    || (tail -30 $(ECO_TOP_LOGS)/eco.log; exit 1)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	@grep -h "^eco: [^u]" $(ECO_TOP_LOGS)/eco.log

# Final database, merged GDS and parasitics, as the frozen top flow writes them
eco-top: $(ECO_TOP_VIEWS)/slc_top.lef

$(ECO_TOP_FINAL)/slc_top.odb: $(ECO_TOP_RESULTS)/5_route.odb $(SLC_RCX)/slow.rules $(SLC_RCX)/fast.rules
	@mkdir -p $(ECO_TOP_FINAL)
	@echo "eco top: final database and merged GDS"
	$(SLC_TIME) $(ECO_TOP_LOGS)/final.time $(ORFS_ECO_TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	    > $(ECO_TOP_LOGS)/final.log 2>&1 || (tail -30 $(ECO_TOP_LOGS)/final.log; exit 1)
	$(SLC_TIME) $(ECO_TOP_LOGS)/gds.time $(ORFS_ECO_TOP) do-gds > $(ECO_TOP_LOGS)/gds.log 2>&1 \
	    || (tail -30 $(ECO_TOP_LOGS)/gds.log; exit 1)
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_FINAL)/slc_top.def
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_FINAL)/slc_top.gds
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_FINAL)/slc_top.v
	cp $(ECO_TOP_RESULTS)/6_final.sdc $(ECO_TOP_FINAL)/slc_top.sdc
	@for entry in $(SLC_CORNER_RULES); do \
	    corner=$${entry%%:*}; \
	    echo "eco top: $$corner parasitics"; \
	    $(ORFS_ECO_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract_$$corner \
	        SLC_CORNER=$$corner SLC_RULES=$${entry#*:} SLC_ODB=$(abspath $(ECO_TOP_RESULTS))/6_final.odb \
	        SLC_SPEF=$(abspath $(ECO_TOP_FINAL))/slc_top_$$corner.spef \
	        > $(ECO_TOP_LOGS)/extract_$$corner.log 2>&1 || { tail -20 $(ECO_TOP_LOGS)/extract_$$corner.log; exit 1; }; \
	done
	cp $(ECO_TOP_RESULTS)/6_final.odb $@

# Abstract, timing model and netlist of the whole top, as tools/top.mk
# writes them, with the ECO'd partition's views of each corner
$(ECO_TOP_VIEWS)/slc_top.lef: $(ECO_TOP_FINAL)/slc_top.odb flow/common/write_views.tcl flow/common/write_netlist.tcl
	@mkdir -p $(ECO_TOP_VIEWS)
	grep -v -e "^set_driving_cell" -e "^set_clock_uncertainty .*get_pins" $(ECO_TOP_FINAL)/slc_top.sdc \
	    > $(ECO_TOP_VIEWS)/slc_top_views.sdc
	@for corner in $(ECO_CORNERS); do \
	    echo "eco top: $$corner view"; \
	    $(ORFS_ECO_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        ADDITIONAL_TYP_LIBS="$(ECO_TOP_TYP_LIBS)" SLC_CORNER=$$corner \
	        SLC_ODB=$(abspath $(ECO_TOP_FINAL))/slc_top.odb SLC_SDC=$(abspath $(ECO_TOP_VIEWS))/slc_top_views.sdc \
	        SLC_SPEF=$(abspath $(ECO_TOP_FINAL))/slc_top_$$corner.spef \
	        SLC_LIB=$(abspath $(ECO_TOP_VIEWS))/slc_top_$$corner.lib \
	        > $(ECO_TOP_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(ECO_TOP_LOGS)/views_$$corner.log; exit 1; }; \
	done
	$(ORFS_ECO_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=views_netlist \
	    SLC_ODB=$(abspath $(ECO_TOP_FINAL))/slc_top.odb SLC_NETLIST=$(abspath $(ECO_TOP_VIEWS))/slc_top.v \
	    > $(ECO_TOP_LOGS)/views_netlist.log 2>&1 || { tail -20 $(ECO_TOP_LOGS)/views_netlist.log; exit 1; }
	$(ORFS_ECO_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_lef \
	    SLC_ODB=$(abspath $(ECO_TOP_FINAL))/slc_top.odb SLC_LEF=$(abspath $@) > $(ECO_TOP_LOGS)/views_lef.log 2>&1 \
	    || { tail -20 $(ECO_TOP_LOGS)/views_lef.log; exit 1; }
	@grep -h "^write_views:\|^write_netlist:" $(ECO_TOP_LOGS)/views_*.log

eco-top-views: $(ECO_TOP_VIEWS)/slc_top.lef

# Timing of every mode and corner, after the ECO and on the frozen top with
# the frozen partition's views
eco-top-timing: $(ECO_TOP_FINAL)/slc_top.odb
	$(call eco_timing,$(ECO_TOP_FINAL)/slc_top.odb,$(ECO_TOP_REPORTS),$(ECO_TOP_FINAL)/slc_top,$(ECO_TOP)/orfs/reports/ihp-sg13g2/slc_top/base/eco_added.txt,$(ORFS_ECO_TOP) ADDITIONAL_TYP_LIBS="$(ECO_TOP_TYP_LIBS)",slc_top)

eco-top-timing-start:
	$(call eco_timing,$(TOP_RESULTS)/6_final.odb,$(ECO_TOP)/reports_start,$(TOP_FINAL)/slc_top,,$(ORFS_TOP) WORK_HOME=$(abspath $(ECO_TOP))/orfs_start ADDITIONAL_TYP_LIBS="$(TOP_TYP_LIBS)",slc_top)

# Equivalence of the ECO's top netlist with the patched RTL, the partitions
# compared at their pins
.PHONY: eco-top-equivalence

eco-top-equivalence: $(ECO_TOP_FINAL)/slc_top.odb
	@echo "eco top: equivalence of the ECO netlist with the patched RTL"
	cd $(ECO_TREE) && FLOW_HOME=$(FLOW_HOME) EQ_NETLIST=$(abspath $(ECO_TOP_FINAL))/slc_top.v \
	    EQ_WORK=$(abspath $(EQ_BUILD))/eco_top EQ_STAGES=$(abspath $(ECO_TOP))/synth/stages \
	    EQ_PART_LIB=$(abspath $(ECO_TOP_PART))/slc_part_slow.lib \
	    EQ_SOURCES="$(TOP_RTL)" EQ_INCLUDE="rtl" EQ_WALL=$(EQ_WALL) EQ_THREADS=$(SLC_THREADS) \
	    $(CURDIR)/tools/eqcheck_top.sh

# Scan shift through every chain of the ECO'd top and partitions, and the
# top's own layout checks
.PHONY: eco-top-scan eco-top-checks

eco-top-scan: $(ECO_TOP_FINAL)/slc_top.odb $(ECO_PART_FINAL)/slc_part.odb
	scripts/scan_shift.sh top $(ECO_TOP_FINAL)/slc_top.v $(ECO_TOP)/scan_chains.txt \
	    $(ECO_PART_FINAL)/slc_part.v $(ECO_PART)/scan_chains.txt $(CHECKS_BUILD)/eco_scan_top

eco-top-checks: $(ECO_TOP_FINAL)/slc_top.odb
	@failed=0; for check in $(TOP_CHECKS); do \
	    $(ORFS_ECO_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/$$check.tcl RUN_LOG_NAME_STEM=$$check \
	        SLC_DEF=$(abspath $(ECO_TOP_FINAL))/slc_top.def > $(ECO_TOP_LOGS)/$$check.log 2>&1 || failed=1; \
	    grep -h "^$$check:" $(ECO_TOP_LOGS)/$$check.log; \
	done; exit $$failed

# Clock-path slew at every mode and corner, as the release checks take it
.PHONY: eco-top-clock-slew

eco-top-clock-slew: $(ECO_TOP_FINAL)/slc_top.odb
	@failed=0; \
	for mode in $(ECO_MODES); do \
	    for corner in $(ECO_CORNERS); do \
	        $(ORFS_ECO_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew \
	            ADDITIONAL_TYP_LIBS="$(ECO_TOP_TYP_LIBS)" \
	            SLC_DEF=$(abspath $(ECO_TOP_FINAL))/slc_top.def SLC_MODE=$$mode SLC_CORNER=$$corner \
	            SLC_MODE_SDC=constraints/slc_top_$$mode.sdc \
	            SLC_SPEF=$(abspath $(ECO_TOP_FINAL))/slc_top_$$corner.spef \
	            > $(ECO_TOP_LOGS)/clock_slew_$${mode}_$$corner.log 2>&1 || failed=1; \
	        grep -h "^clock_slew:" $(ECO_TOP_LOGS)/clock_slew_$${mode}_$$corner.log | tail -2; \
	    done; \
	done; exit $$failed

endif
