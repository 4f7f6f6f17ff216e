# Equivalence checks of the partition and the top

EQ_BUILD ?= build/eqcheck
EQ_WALL ?= 240
EQ_NETLIST = $(EQ_BUILD)/slc_part_placed.v

.PHONY: part-equivalence part-final-equivalence

# Write the placed netlist and prove it against the RTL
part-equivalence: $(PART_BUILD)/placed.def
	@mkdir -p $(EQ_BUILD)
	@echo "part: netlist of the placed database"
	rm -f $(EQ_NETLIST)
	ODB_FILE=$(abspath $(PART_RESULTS))/3_place.odb VERILOG_FILE=$(abspath $(EQ_NETLIST)) \
	    $(SLC_PNR) -exit -no_init -no_splash -threads $(SLC_THREADS) $(FLOW_HOME)/scripts/write_verilog.tcl \
	    > $(EQ_BUILD)/netlist.log 2>&1 || (tail -20 $(EQ_BUILD)/netlist.log; exit 1)
	@test -s $(EQ_NETLIST) || (echo "part: no netlist in $(EQ_NETLIST)"; exit 1)
	@echo "part: equivalence with the RTL"
	FLOW_HOME=$(FLOW_HOME) EQ_NETLIST=$(EQ_NETLIST) EQ_WORK=$(EQ_BUILD)/part EQ_STAGES=$(PART_BUILD)/synth/stages \
	    EQ_SOURCES="$(PART_RTL)" EQ_INCLUDE="$(PART_INCLUDE)" EQ_WALL=$(EQ_WALL) EQ_THREADS=$(SLC_THREADS) \
	    tools/eqcheck_part.sh

# Prove the final netlist against the RTL
part-final-equivalence: $(PART_BUILD)/reports/final.txt
	@test -s $(PART_FINAL)/slc_part.v || (echo "part: no netlist in $(PART_FINAL)/slc_part.v"; exit 1)
	@echo "part: equivalence of the final netlist with the RTL"
	FLOW_HOME=$(FLOW_HOME) EQ_NETLIST=$(PART_FINAL)/slc_part.v EQ_WORK=$(EQ_BUILD)/part_final EQ_LABEL=final \
	    EQ_STAGES=$(PART_BUILD)/synth/stages EQ_SOURCES="$(PART_RTL)" EQ_INCLUDE="$(PART_INCLUDE)" EQ_WALL=$(EQ_WALL) \
	    EQ_THREADS=$(SLC_THREADS) tools/eqcheck_part.sh

# Equivalence check of the top's final netlist
# The flow's final netlist of the top is proved against the RTL with the four
# partitions as boxes, compared at their pins through the partition views that
# the top was built with. The top's synthesis stages are the hints.
.PHONY: top-equivalence

top-equivalence: $(TOP_RESULTS)/6_final.def
	@test -s $(TOP_RESULTS)/6_final.v || (echo "top: no netlist in $(TOP_RESULTS)/6_final.v"; exit 1)
	@echo "top: equivalence of the final netlist with the RTL"
	FLOW_HOME=$(FLOW_HOME) EQ_NETLIST=$(TOP_RESULTS)/6_final.v EQ_WORK=$(EQ_BUILD)/top \
	    EQ_STAGES=$(TOP_BUILD)/synth/stages EQ_PART_LIB=$(TOP_PART_DIR)/slc_part_slow.lib \
	    EQ_SOURCES="$(TOP_RTL)" EQ_INCLUDE="rtl" EQ_WALL=$(EQ_WALL) EQ_THREADS=$(SLC_THREADS) \
	    tools/eqcheck_top.sh
