# Project checks beside the sign-off command

# Final netlists and parasitics as the sign-off runs wrote them
SIGNOFF_PART ?= build/signoff/slc_part
SIGNOFF_TOP ?= build/signoff/slc_top
CHECKS_BUILD ?= build/checks

.PHONY: flat-timing scan-shift-part scan-shift-top xcheck-rtl xcheck-netlist

# Flat timing of the top with its four partitions
# Each level takes the parasitics that its hierarchical timing used: the top
# those of its sign-off run, the partition those its timing views were written
# from.
flat-timing:
	@echo "checks: flat timing"
	FLAT_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v FLAT_PART_NETLIST=$(SIGNOFF_PART)/layout/final.v \
	    FLAT_TOP_SPEF=$(SIGNOFF_TOP)/parasitics FLAT_PART_SPEF=$(PART_BUILD)/final \
	    FLAT_REPORTS=$(CHECKS_BUILD)/flat \
	    $(SLC_PNR) -no_init -threads $(SLC_THREADS) -exit scripts/flat_timing.tcl

# Scan shift through every chain
scan-shift-part:
	scripts/scan_shift.sh part $(SIGNOFF_PART)/layout/final.v $(PART_BUILD)/scan_chains.txt $(CHECKS_BUILD)/scan_part

scan-shift-top: $(TOP_BUILD)/placed.def
	scripts/scan_shift.sh top $(SIGNOFF_TOP)/layout/final.v $(TOP_BUILD)/scan_chains.txt \
	    $(SIGNOFF_PART)/layout/final.v $(PART_BUILD)/scan_chains.txt $(CHECKS_BUILD)/scan_top

# Four-state runs from an unknown state
xcheck-rtl:
	tools/xcheck.sh rtl $(CHECKS_BUILD)/xcheck_rtl

xcheck-netlist:
	tools/xcheck.sh netlist $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_PART)/layout/final.v $(CHECKS_BUILD)/xcheck_netlist
