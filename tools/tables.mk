# Cell breakdown tables of a routed build

# Build to read and tables to write
# TABLES_BUILD holds part/ and top/ as the flow writes them. It is only read,
# so that the tables can be made from another checkout's build.
TABLES_BUILD ?= build
TABLES_OUT ?= build/tables
TABLES_COMMIT = $(shell git describe --always --dirty --abbrev=7)
TABLES_COMMAND = make breakdown-tables TABLES_BUILD=$(TABLES_BUILD) TABLES_OUT=$(TABLES_OUT)

# Libraries of both corners
TABLES_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TABLES_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TABLES_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TABLES_SLOW_LIBS = $(TABLES_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(TABLES_SRAMS),$(TABLES_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)
TABLES_FAST_LIBS = $(TABLES_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach sram,$(TABLES_SRAMS),$(TABLES_SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib)

# Final database, constraints and parasitics of each level
# The top is timed with the partition views that its own flow read.
TABLES_RESULTS_part = $(TABLES_BUILD)/part/orfs/results/ihp-sg13g2/slc_part/base
TABLES_RESULTS_top = $(TABLES_BUILD)/top/orfs/results/ihp-sg13g2/slc_top/base
TABLES_SPEF_part = $(TABLES_BUILD)/part/final/slc_part
TABLES_SPEF_top = $(TABLES_BUILD)/top/final/slc_top
TABLES_EXTRA_SLOW_part =
TABLES_EXTRA_FAST_part =
TABLES_EXTRA_SLOW_top = $(TABLES_BUILD)/top/part/slc_part_slow.lib
TABLES_EXTRA_FAST_top = $(TABLES_BUILD)/top/part/slc_part_fast.lib

TABLES_LEVELS = $(foreach design,slc_part slc_top,--level $(design)=$(TABLES_OUT)/$(design).tsv,$(TABLES_OUT)/$(design)_kinds.log)

.PHONY: breakdown-tables breakdown-tables-data breakdown-tables-demo

breakdown-tables: breakdown-tables-data
	python3 scripts/hold_breakdown.py --part slc_part=$(TABLES_OUT)/slc_part.tsv,$(TABLES_OUT)/slc_part_kinds.log \
	    --top slc_top=$(TABLES_OUT)/slc_top.tsv,$(TABLES_OUT)/slc_top_kinds.log \
	    --flat $(TABLES_OUT)/flat_arrivals.tsv \
	    --build $(TABLES_BUILD) --commit $(TABLES_COMMIT) --command "$(TABLES_COMMAND)" --out $(TABLES_OUT)/hold.rst
	python3 scripts/tree_breakdown.py $(TABLES_LEVELS) \
	    --build $(TABLES_BUILD) --commit $(TABLES_COMMIT) --command "$(TABLES_COMMAND)" --out $(TABLES_OUT)/trees.rst
	python3 scripts/tie_breakdown.py $(TABLES_LEVELS) \
	    --build $(TABLES_BUILD) --commit $(TABLES_COMMIT) --command "$(TABLES_COMMAND)" --out $(TABLES_OUT)/ties.rst
	python3 scripts/rebuffer_breakdown.py $(TABLES_LEVELS) \
	    --build $(TABLES_BUILD) --commit $(TABLES_COMMIT) --command "$(TABLES_COMMAND)" --out $(TABLES_OUT)/rebuffers.rst

# Count and dump both levels' final databases
breakdown-tables-data:
	@mkdir -p $(TABLES_OUT)
	@for level in part top; do \
	    design=slc_$$level; \
	    case $$level in \
	        part) results=$(TABLES_RESULTS_part); spef=$(TABLES_SPEF_part); \
	              slow="$(TABLES_EXTRA_SLOW_part)"; fast="$(TABLES_EXTRA_FAST_part)";; \
	        top) results=$(TABLES_RESULTS_top); spef=$(TABLES_SPEF_top); \
	             slow="$(TABLES_EXTRA_SLOW_top)"; fast="$(TABLES_EXTRA_FAST_top)";; \
	    esac; \
	    echo "tables: $$design, cells by kind in $$results/6_final.odb"; \
	    SLC_ODB=$$results/6_final.odb $(SLC_PNR) -no_init -threads $(SLC_THREADS) -exit scripts/cell_kinds.tcl \
	        > $(TABLES_OUT)/$${design}_kinds.log 2>&1 || { tail -5 $(TABLES_OUT)/$${design}_kinds.log; exit 1; }; \
	    grep "^cell_kinds: 6_final " $(TABLES_OUT)/$${design}_kinds.log || exit 1; \
	    echo "tables: $$design, netlist and clock arrivals"; \
	    SLC_ODB=$$results/6_final.odb SLC_SDC=$$results/6_final.sdc \
	        SLC_SPEF_SLOW=$${spef}_slow.spef SLC_SPEF_FAST=$${spef}_fast.spef \
	        SLC_SLOW_LIBS="$(TABLES_SLOW_LIBS) $$slow" SLC_FAST_LIBS="$(TABLES_FAST_LIBS) $$fast" \
	        SLC_DUMP=$(TABLES_OUT)/$$design.tsv \
	        $(SLC_PNR) -no_init -threads $(SLC_THREADS) -exit scripts/netlist_dump.tcl \
	        > $(TABLES_OUT)/$${design}_dump.log 2>&1 || { grep "^netlist_dump:\|Error" $(TABLES_OUT)/$${design}_dump.log; exit 1; }; \
	    grep "^netlist_dump:" $(TABLES_OUT)/$${design}_dump.log; \
	done
	@echo "tables: flop arrivals of the flat top"
	@SLC_TOP_NETLIST=$(TABLES_RESULTS_top)/6_final.v SLC_PART_NETLIST=$(TABLES_BUILD)/part/final/slc_part.v \
	    SLC_PARTS="u_part0 u_part1 u_part2 u_part3" SLC_SDC=$(TABLES_RESULTS_top)/6_final.sdc \
	    SLC_TOP_SPEF_SLOW=$(TABLES_SPEF_top)_slow.spef SLC_TOP_SPEF_FAST=$(TABLES_SPEF_top)_fast.spef \
	    SLC_PART_SPEF_SLOW=$(TABLES_SPEF_part)_slow.spef SLC_PART_SPEF_FAST=$(TABLES_SPEF_part)_fast.spef \
	    SLC_SLOW_LIBS="$(TABLES_SLOW_LIBS)" SLC_FAST_LIBS="$(TABLES_FAST_LIBS)" SLC_FLAT=$(TABLES_OUT)/flat_arrivals.tsv \
	    $(SLC_PNR) -no_init -threads $(SLC_THREADS) -exit scripts/flat_arrivals.tcl \
	    > $(TABLES_OUT)/flat_arrivals.log 2>&1 || { grep "^flat_arrivals:\|Error" $(TABLES_OUT)/flat_arrivals.log; exit 1; }
	@grep "^flat_arrivals:" $(TABLES_OUT)/flat_arrivals.log

# Each table script failing on planted faults
# The dump must also stop on a missing parasitics file and leave no dump, and
# the flat arrivals on a missing netlist.
TABLES_DEMO = $(TABLES_OUT)/demo

breakdown-tables-demo: breakdown-tables-data
	@mkdir -p $(TABLES_DEMO)
	@echo "tables demo: netlist dump with a missing parasitics file must fail"
	@rm -f $(TABLES_DEMO)/missing.tsv
	! SLC_ODB=$(TABLES_RESULTS_part)/6_final.odb SLC_SDC=$(TABLES_RESULTS_part)/6_final.sdc \
	    SLC_SPEF_SLOW=$(TABLES_DEMO)/none_slow.spef SLC_SPEF_FAST=$(TABLES_DEMO)/none_fast.spef \
	    SLC_SLOW_LIBS="$(TABLES_SLOW_LIBS)" SLC_FAST_LIBS="$(TABLES_FAST_LIBS)" SLC_DUMP=$(TABLES_DEMO)/missing.tsv \
	    $(SLC_PNR) -no_init -threads $(SLC_THREADS) -exit scripts/netlist_dump.tcl > $(TABLES_DEMO)/missing.log 2>&1
	grep "^netlist_dump: FAIL, slow parasitics .* does not exist" $(TABLES_DEMO)/missing.log
	test ! -e $(TABLES_DEMO)/missing.tsv
	@echo "tables demo: flat arrivals with a missing partition netlist must fail"
	! SLC_TOP_NETLIST=$(TABLES_RESULTS_top)/6_final.v SLC_PART_NETLIST=$(TABLES_DEMO)/none.v SLC_PARTS=u_part0 \
	    SLC_SDC=$(TABLES_RESULTS_top)/6_final.sdc SLC_SLOW_LIBS="$(TABLES_SLOW_LIBS)" SLC_FAST_LIBS="$(TABLES_FAST_LIBS)" \
	    SLC_FLAT=$(TABLES_DEMO)/missing_flat.tsv \
	    $(SLC_PNR) -no_init -threads $(SLC_THREADS) -exit scripts/flat_arrivals.tcl > $(TABLES_DEMO)/missing_flat.log 2>&1
	grep "^flat_arrivals: FAIL, partition netlist .* does not exist" $(TABLES_DEMO)/missing_flat.log
	scripts/breakdown_tables_demo.sh $(TABLES_OUT) $(TABLES_DEMO)
