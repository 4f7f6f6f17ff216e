# Metal-only ECO of the partition with the team's tools

# Frozen inputs: release 2.1's final partition and top, rebuilt from the locked sources
ECO_BUILD = build/eco
ECO_PART = $(ECO_BUILD)/part
ECO_TOP = $(ECO_BUILD)/top
ECO_USED ?= eco/spares_used.txt
ECO_EDITS = eco/bypass.txt
ECO_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_LEFS = $(ECO_TECH_LEF) $(SPARE_STD_LEF) $(SPARE_SRAM_LEF)
ECO_PART_RESULTS = $(ECO_PART)/orfs/results/ihp-sg13g2/slc_part/base
ECO_TOP_RESULTS = $(ECO_TOP)/orfs/results/ihp-sg13g2/slc_top/base
ECO_PART_LOGS = $(ECO_PART)/logs
ECO_TOP_LOGS = $(ECO_TOP)/logs

# The flow's make in the ECO's own work folders
ORFS_ECO_PART = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk SLC_ROOT=$(CURDIR) \
    WORK_HOME=$(abspath $(ECO_PART))/orfs OPENROAD_EXE=$(SLC_PNR) NUM_CORES=$(SLC_THREADS) \
    SLC_TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl SLC_ECO_RULES="$(SLC_ECO_RULES)"
ORFS_ECO_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk SLC_ROOT=$(CURDIR) \
    WORK_HOME=$(abspath $(ECO_TOP))/orfs OPENROAD_EXE=$(SLC_PNR) NUM_CORES=$(SLC_THREADS) \
    TOP_PART_LEF=$(abspath $(ECO_PART))/views/slc_part.lef \
    TOP_PART_SLOW_LIB=$(abspath $(ECO_PART))/views/slc_part_slow.lib \
    TOP_PART_FAST_LIB=$(abspath $(ECO_PART))/views/slc_part_fast.lib \
    SDC_FILE=$(abspath $(TOP_LAYOUT_SDC)) TOP_PART_GDS=$(abspath $(ECO_PART))/final/slc_part.gds \
    SLC_TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl SLC_ECO_RULES="$(SLC_ECO_RULES)"

.PHONY: eco-part eco-top eco-spares eco-levels

# Spare choice, written again and compared with the committed table
eco-spares: $(PART_BUILD)/final/slc_part.def
	@mkdir -p $(ECO_PART)
	python3 scripts/eco_spares.py --def $< --spares $(PART_BUILD)/spares.txt --edits $(ECO_EDITS) \
	    --lef $(ECO_LEFS) --bound $(SPARE_BOUND) --out $(ECO_PART)/spares_used.txt
	@cmp -s $(ECO_PART)/spares_used.txt $(ECO_USED) \
	    || { echo "eco-spares: $(ECO_USED) is not the table that scripts/eco_spares.py writes"; \
	         diff $(ECO_USED) $(ECO_PART)/spares_used.txt; exit 1; }
	@echo "eco-spares: $(ECO_USED) is the generator's table"

# ECO of the final partition: edits, cuts, routing of the new wiring, splice
ECO_PART_INPUTS = $(PART_BUILD)/final/slc_part.def $(PART_BUILD)/spares.txt $(PART_BUILD)/scan_chains.txt \
    $(PART_BUILD)/final/slc_part.sdc $(PART_BUILD)/views/slc_part.lef $(ECO_USED) $(ECO_EDITS) \
    scripts/eco_spares.py scripts/eco_layout.py scripts/def_nets.py flow/eco/route_branches.tcl \
    flow/eco/finish.tcl flow/common/extract.tcl flow/common/write_views.tcl flow/common/write_netlist.tcl \
    flow/common/gds_dates.py $(SLC_RCX)/slow.rules $(SLC_RCX)/fast.rules

eco-part: $(ECO_PART)/reports/eco.txt

$(ECO_PART)/keys/eco.key: $(PART_BUILD)/views/slc_part.lef $(SLC_RCX)/slow.rules $(SLC_RCX)/fast.rules FORCE
	@$(SLC_KEY) $@ $(ECO_PART_INPUTS)

$(ECO_PART)/reports/eco.txt: $(ECO_PART)/keys/eco.key
	@$(MAKE) --no-print-directory eco-spares
	@mkdir -p $(ECO_PART)/work $(ECO_PART)/final $(ECO_PART)/views $(ECO_PART)/reports $(ECO_PART_LOGS) \
	    $(ECO_PART_RESULTS) $(ECO_PART)/orfs/logs/ihp-sg13g2/slc_part/base
	@echo "eco: netlist edits and cuts"
	python3 scripts/eco_layout.py prepare --def $(PART_BUILD)/final/slc_part.def --used $(ECO_USED) \
	    --edits $(ECO_EDITS) --patched $(ECO_PART)/work/patched.def --session $(ECO_PART)/work/session.def \
	    --report $(ECO_PART)/work/eco.json --lef $(ECO_LEFS) | tee $(ECO_PART_LOGS)/prepare.log
	@echo "eco: routing of the new wiring"
	$(SLC_TIME) $(ECO_PART_LOGS)/route.time $(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/eco/route_branches.tcl \
	    RUN_LOG_NAME_STEM=eco_route SLC_SESSION=$(abspath $(ECO_PART))/work/session.def \
	    SLC_ROUTED=$(abspath $(ECO_PART))/work/routed.def SLC_DRC=$(abspath $(ECO_PART))/work/session_drc.rpt \
	    > $(ECO_PART_LOGS)/route.log 2>&1 || (tail -30 $(ECO_PART_LOGS)/route.log; exit 1)
	python3 scripts/eco_layout.py splice --patched $(ECO_PART)/work/patched.def \
	    --routed $(ECO_PART)/work/routed.def --report $(ECO_PART)/work/eco.json \
	    --out $(ECO_PART)/final/slc_part.def --lef $(ECO_LEFS) | tee $(ECO_PART_LOGS)/splice.log
	@echo "eco: checks and database"
	$(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/eco/finish.tcl RUN_LOG_NAME_STEM=eco_finish \
	    SLC_DEF=$(abspath $(ECO_PART))/final/slc_part.def SLC_ODB=$(abspath $(ECO_PART_RESULTS))/6_final.odb \
	    SLC_DRC=$(abspath $(ECO_PART))/reports/drc.rpt SLC_ANTENNA=$(abspath $(ECO_PART))/reports/antenna.rpt \
	    > $(ECO_PART_LOGS)/finish.log 2>&1 || (tail -30 $(ECO_PART_LOGS)/finish.log; exit 1)
	@grep -h "^eco_finish:\|DRT-9905\|DRT-9903\|ANT-000" $(ECO_PART_LOGS)/finish.log
	@echo "eco: GDS"
	cp $(ECO_PART)/final/slc_part.def $(ECO_PART_RESULTS)/6_final.def
	$(ORFS_ECO_PART) do-gds > $(ECO_PART_LOGS)/gds.log 2>&1 || (tail -30 $(ECO_PART_LOGS)/gds.log; exit 1)
	klayout -b -r flow/common/gds_dates.py -rd gds=$(ECO_PART_RESULTS)/6_final.gds >> $(ECO_PART_LOGS)/gds.log 2>&1
	cp $(ECO_PART_RESULTS)/6_final.gds $(ECO_PART)/final/slc_part.gds
	cp $(PART_BUILD)/final/slc_part.sdc $(ECO_PART)/final/slc_part.sdc
	cp $(PART_BUILD)/final/slc_part.sdc $(ECO_PART_RESULTS)/6_final.sdc
	cp $(PART_BUILD)/scan_chains.txt $(PART_BUILD)/spares.txt $(ECO_PART)/
	@for entry in $(SLC_CORNER_RULES); do \
	    corner=$${entry%%:*}; \
	    echo "eco: $$corner parasitics"; \
	    $(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract_$$corner \
	        SLC_CORNER=$$corner SLC_RULES=$${entry#*:} SLC_ODB=$(abspath $(ECO_PART_RESULTS))/6_final.odb \
	        SLC_SPEF=$(abspath $(ECO_PART))/final/slc_part_$$corner.spef \
	        > $(ECO_PART_LOGS)/extract_$$corner.log 2>&1 || { tail -20 $(ECO_PART_LOGS)/extract_$$corner.log; exit 1; }; \
	done
	$(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=eco_netlist \
	    SLC_ODB=$(abspath $(ECO_PART_RESULTS))/6_final.odb SLC_NETLIST=$(abspath $(ECO_PART))/final/slc_part.v \
	    > $(ECO_PART_LOGS)/netlist.log 2>&1 || { tail -20 $(ECO_PART_LOGS)/netlist.log; exit 1; }
	cp $(ECO_PART)/final/slc_part.v $(ECO_PART_RESULTS)/6_final.v
	@echo "eco: timing views"
	grep -v -e "^set_driving_cell" -e "^set_clock_uncertainty .*get_pins" $(ECO_PART)/final/slc_part.sdc \
	    > $(ECO_PART)/views/slc_part_views.sdc
	@for corner in $(PART_CORNERS); do \
	    $(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/$(PART_VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_$$corner \
	        SLC_CORNER=$$corner SLC_ODB=$(abspath $(ECO_PART_RESULTS))/6_final.odb \
	        SLC_SDC=$(abspath $(ECO_PART))/views/slc_part_views.sdc \
	        SLC_SPEF=$(abspath $(ECO_PART))/final/slc_part_$$corner.spef \
	        SLC_LIB=$(abspath $(ECO_PART))/views/slc_part_$$corner.lib \
	        > $(ECO_PART_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(ECO_PART_LOGS)/views_$$corner.log; exit 1; }; \
	done
	$(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=views_netlist \
	    SLC_ODB=$(abspath $(ECO_PART_RESULTS))/6_final.odb SLC_NETLIST=$(abspath $(ECO_PART))/views/slc_part.v \
	    > $(ECO_PART_LOGS)/views_netlist.log 2>&1 || { tail -20 $(ECO_PART_LOGS)/views_netlist.log; exit 1; }
	@echo "eco: abstract, which must be the frozen one, and the frozen file as the view"
	$(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/$(PART_VIEW_SCRIPT) RUN_LOG_NAME_STEM=views_lef \
	    SLC_ODB=$(abspath $(ECO_PART_RESULTS))/6_final.odb SLC_LEF=$(abspath $(ECO_PART))/work/slc_part.lef \
	    > $(ECO_PART_LOGS)/views_lef.log 2>&1 || { tail -20 $(ECO_PART_LOGS)/views_lef.log; exit 1; }
	python3 scripts/lef_compare.py $(ECO_PART)/work/slc_part.lef $(PART_BUILD)/views/slc_part.lef
	cp $(PART_BUILD)/views/slc_part.lef $(ECO_PART)/views/slc_part.lef
	@grep -h "^write_views:\|^write_netlist:" $(ECO_PART_LOGS)/views_*.log
	grep -h "^eco_layout:\|^eco_finish:" $(ECO_PART_LOGS)/prepare.log $(ECO_PART_LOGS)/splice.log \
	    $(ECO_PART_LOGS)/finish.log > $@
	$(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=report_stage \
	    SLC_STAGE=eco SLC_PARASITICS=extracted SLC_ODB=$(abspath $(ECO_PART_RESULTS))/6_final.odb \
	    SLC_SDC=$(CURDIR)/constraints/slc_part.sdc SLC_SPEF_SLOW=$(abspath $(ECO_PART))/final/slc_part_slow.spef \
	    SLC_SPEF_FAST=$(abspath $(ECO_PART))/final/slc_part_fast.spef >> $@ 2>&1
	@grep -h "^stage eco" $@
	@cat $(ECO_PART_LOGS)/route.time | grep -h "Elapsed" | sed 's/^/eco: routing /'

# The top: release 2.1's layout with the ECO'd partition's views and GDS
# The top flow's own rules name the same files when its folder is the ECO's,
# so this rule makes a report of its own beside them.
eco-top: $(ECO_TOP)/reports/eco_top.txt

$(ECO_TOP)/reports/eco_top.txt: $(ECO_PART)/reports/eco.txt $(TOP_BUILD)/final/slc_top.def $(TOP_BUILD)/placed.def \
    flow/eco/top_def.tcl
	@mkdir -p $(ECO_TOP)/final $(ECO_TOP)/part $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS) $(ECO_TOP)/keys $(ECO_TOP)/reports \
	    $(ECO_TOP)/orfs/logs/ihp-sg13g2/slc_top/base
	@echo "eco: the top's layout and parasitics, as release 2.1 has them"
	cp $(TOP_BUILD)/final/slc_top_slow.spef $(TOP_BUILD)/final/slc_top_typ.spef \
	    $(TOP_BUILD)/final/slc_top_fast.spef $(ECO_TOP)/final/
	cp $(TOP_BUILD)/placed.def $(TOP_BUILD)/scan_chains.txt $(TOP_BUILD)/spares.txt $(ECO_TOP)/
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.v $(ECO_TOP_RESULTS)/
	cp $(addprefix $(ECO_PART)/views/,slc_part.lef slc_part_slow.lib slc_part_fast.lib) $(ECO_TOP)/part/
	$(ORFS_ECO_TOP) run RUN_SCRIPT=$(CURDIR)/flow/eco/top_def.tcl RUN_LOG_NAME_STEM=eco_top_def \
	    SLC_DEF=$(abspath $(TOP_BUILD))/final/slc_top.def SLC_OUT=$(abspath $(ECO_TOP))/final/slc_top.def \
	    > $(ECO_TOP_LOGS)/top_def.log 2>&1 || (tail -20 $(ECO_TOP_LOGS)/top_def.log; exit 1)
	cp $(ECO_TOP)/final/slc_top.def $(ECO_TOP_RESULTS)/6_final.def
	@echo "eco: the top's GDS with the ECO'd partition"
	$(ORFS_ECO_TOP) do-gds > $(ECO_TOP_LOGS)/gds.log 2>&1 || (tail -30 $(ECO_TOP_LOGS)/gds.log; exit 1)
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final/slc_top.gds
	grep -h "^top_def:" $(ECO_TOP_LOGS)/top_def.log > $@
	@echo "eco: the top's GDS $(ECO_TOP)/final/slc_top.gds" | tee -a $@

# Make targets of the project's checks on the ECO'd levels
# The checks' own targets run with the ECO's folders, and the built files
# that they name are held as they stand, so that nothing is rebuilt.
ECO_HOLD = $(addprefix -o ,$(ECO_PART)/final/slc_part.def $(ECO_PART)/reports/final.txt \
    $(ECO_PART)/views/slc_part.lef $(ECO_TOP)/final/slc_top.def $(ECO_TOP)/placed.def \
    $(addprefix $(ECO_TOP)/final/,slc_top_slow.spef slc_top_typ.spef slc_top_fast.spef) \
    $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP)/part/slc_part.lef $(ECO_TOP)/part/slc_part_slow.lib \
    $(ECO_TOP)/part/slc_part_fast.lib)
ECO_LEVELS = PART_BUILD=$(ECO_PART) TOP_BUILD=$(ECO_TOP) TOP_PART_FINAL_VIEWS=$(ECO_PART)/views \
    TOP_PART_FINAL_GDS=$(ECO_PART)/final/slc_part.gds

# Patched RTL synthesized by the frozen script, in the copy
.PHONY: eco-synth eco-part-equivalence eco-placed-equivalence

eco-synth: eco-tree
	cd $(ECO_TREE) && $(MAKE) --no-print-directory part-synth PART_BUILD=$(ECO_PART)

# Equivalence of a netlist of the ECO'd partition with the patched RTL
# The copy is the root, so that the sources are the patched ones, and the
# patched synthesis gives the hints.
ECO_EQ = cd $(ECO_TREE) && FLOW_HOME=$(FLOW_HOME) EQ_STAGES=$(abspath $(ECO_PART))/synth/stages \
    EQ_SOURCES="$(PART_RTL)" EQ_INCLUDE="$(PART_INCLUDE)" EQ_WALL=$(EQ_WALL) EQ_THREADS=$(SLC_THREADS)

eco-part-equivalence: $(ECO_PART)/reports/eco.txt eco-synth
	@echo "eco: equivalence of the ECO'd final netlist with the patched RTL"
	$(ECO_EQ) EQ_NETLIST=$(abspath $(ECO_PART))/final/slc_part.v EQ_WORK=$(abspath $(EQ_BUILD))/eco_part \
	    $(CURDIR)/tools/eqcheck_part.sh

# The same edits on the placed partition, as CI can build it
ECO_PLACED = $(ECO_BUILD)/placed

eco-placed-equivalence: $(PART_BUILD)/placed.def eco-synth
	@mkdir -p $(ECO_PLACED)
	python3 scripts/eco_layout.py prepare --netlist-only --def $(PART_BUILD)/placed.def --used $(ECO_USED) \
	    --edits $(ECO_EDITS) --patched $(ECO_PLACED)/slc_part.def --lef $(ECO_LEFS)
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/eco/def_database.tcl RUN_LOG_NAME_STEM=eco_placed \
	    SLC_DEF=$(abspath $(ECO_PLACED))/slc_part.def SLC_ODB=$(abspath $(ECO_PLACED))/slc_part.odb \
	    > $(ECO_PLACED)/database.log 2>&1 || (tail -20 $(ECO_PLACED)/database.log; exit 1)
	rm -f $(ECO_PLACED)/slc_part.v
	ODB_FILE=$(abspath $(ECO_PLACED))/slc_part.odb VERILOG_FILE=$(abspath $(ECO_PLACED))/slc_part.v \
	    $(SLC_PNR) -exit -no_init -no_splash -threads $(SLC_THREADS) $(FLOW_HOME)/scripts/write_verilog.tcl \
	    > $(ECO_PLACED)/netlist.log 2>&1 || (tail -20 $(ECO_PLACED)/netlist.log; exit 1)
	@test -s $(ECO_PLACED)/slc_part.v || (echo "eco: no netlist in $(ECO_PLACED)/slc_part.v"; exit 1)
	@echo "eco: equivalence of the placed partition with the ECO's edits and the patched RTL"
	$(ECO_EQ) EQ_NETLIST=$(abspath $(ECO_PLACED))/slc_part.v EQ_WORK=$(abspath $(EQ_BUILD))/eco_placed \
	    $(CURDIR)/tools/eqcheck_part.sh

# The project's checks on the ECO'd levels at the grade
# They run from the copy, so that the benches read the patched cases, with
# the ECO's folders as the levels' build folders and the ECO's sign-off runs
# of the grade as the final netlists.
ECO_SIGNOFF_PART ?= build/signoff/slc_part$(GRADE_SUFFIX)_eco
ECO_SIGNOFF_TOP ?= build/signoff/slc_top$(GRADE_SUFFIX)_eco
ECO_CHECKS_BUILD = $(ECO_BUILD)/checks$(GRADE_SUFFIX)
ECO_OWN_CHECKS = part-check-final part-clock-slew part-trunks top-checks top-clock-slew top-trunks flat-timing \
    scan-shift-part scan-shift-top xcheck-netlist
ECO_CHECK_MAKE = cd $(ECO_TREE) && $(MAKE) --no-print-directory $(ECO_HOLD) $(ECO_LEVELS) GRADE=$(GRADE) \
    SIGNOFF_PART=$(ECO_SIGNOFF_PART) SIGNOFF_TOP=$(ECO_SIGNOFF_TOP) CHECKS_BUILD=$(ECO_CHECKS_BUILD)

.PHONY: own-checks-eco eco-chains eco-spare-report eco-def-compare

own-checks-eco: eco-tree
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	    echo "own-checks-eco: $$check at $(GRADE) MHz"; \
	    ($(ECO_CHECK_MAKE) $$check) || failed="$$failed $$check"; \
	done; \
	for check in eco-chains eco-spare-report eco-def-compare; do \
	    echo "own-checks-eco: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-eco: failed:$$failed"; exit 1; fi; \
	echo "own-checks-eco: all passed at $(GRADE) MHz"

# Chain tables of the ECO'd levels, which must be the frozen ones
eco-chains:
	cmp $(ECO_PART)/scan_chains.txt $(PART_BUILD)/scan_chains.txt
	cmp $(ECO_TOP)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	@echo "eco-chains: the chain tables of both levels are release 2.1's"

# Spares of the ECO'd partition with the table of used spares, and the top's
eco-spare-report:
	@$(MAKE) --no-print-directory spare-report-eco ECO_DEF=$(ECO_PART)/final/slc_part.def \
	    CHECKS_BUILD=$(ECO_BUILD)/checks
	@$(MAKE) --no-print-directory spare-report-top $(ECO_HOLD) TOP_BUILD=$(ECO_TOP) CHECKS_BUILD=$(ECO_BUILD)/checks

# The ECO'd partition's DEF against release 2.1's: cells, nets, wiring by layer, masks
eco-def-compare:
	@$(MAKE) --no-print-directory def-compare ECO_DEF=$(ECO_PART)/final/slc_part.def \
	    CHECKS_BUILD=$(ECO_BUILD)/checks

# Worst paths through the used spares, in the functional mode of each grade
.PHONY: eco-new-paths

eco-new-paths: $(ECO_PART)/reports/eco.txt
	@for grade in 130 115; do \
	    suffix=$$([ $$grade = 130 ] && echo _130); \
	    $(ORFS_ECO_PART) run RUN_SCRIPT=$(CURDIR)/flow/eco/new_paths.tcl RUN_LOG_NAME_STEM=new_paths_$$grade \
	        SLC_ODB=$(abspath $(ECO_PART_RESULTS))/6_final.odb SLC_MODE_SDC=constraints/slc_part$${suffix}_func.sdc \
	        SLC_SPEF_SLOW=$(abspath $(ECO_PART))/final/slc_part_slow.spef \
	        SLC_SPEF_FAST=$(abspath $(ECO_PART))/final/slc_part_fast.spef SLC_USED=$(abspath $(ECO_USED)) \
	        > $(ECO_PART)/reports/new_paths_$$grade.txt 2>&1 \
	        || { tail -20 $(ECO_PART)/reports/new_paths_$$grade.txt; exit 1; }; \
	    echo "eco: paths through the new logic at $$grade MHz"; \
	    grep -h "^new_paths:" $(ECO_PART)/reports/new_paths_$$grade.txt; \
	done
