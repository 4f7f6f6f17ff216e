# Project checks beside the sign-off command

# Final netlists and parasitics as the sign-off runs of the grade wrote them
SIGNOFF_PART ?= build/signoff/slc_part$(GRADE_SUFFIX)
SIGNOFF_TOP ?= build/signoff/slc_top$(GRADE_SUFFIX)
CHECKS_BUILD ?= build/checks

.PHONY: flat-timing scan-shift-part scan-shift-top xcheck-rtl xcheck-netlist reset-stages reset-stages-demo

# Flat timing of the top with its four partitions in both modes of the grade
# Each level takes the parasitics that its hierarchical timing used: the top
# those of its sign-off run, the partition those its timing views were written
# from.
flat-timing:
	@echo "checks: flat timing at $(GRADE) MHz"
	FLAT_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v FLAT_PART_NETLIST=$(SIGNOFF_PART)/layout/final.v \
	    FLAT_TOP_SPEF=$(SIGNOFF_TOP)/parasitics FLAT_PART_SPEF=$(PART_BUILD)/final \
	    FLAT_SDC="$(foreach mode,func shift,constraints/slc_top$(GRADE_SUFFIX)_$(mode).sdc)" \
	    FLAT_REPORTS=$(CHECKS_BUILD)/flat$(GRADE_SUFFIX) \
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

# Reset release stages in the RTL and in the synthesized top
reset-stages: $(TOP_BUILD)/synth/slc_top.v
	tools/reset_stages.sh $(CURDIR) $(CHECKS_BUILD)/reset_stages
	scripts/reset_netlist.py $<

# The same checks on planted faults, each of which must fail
reset-stages-demo: $(TOP_BUILD)/synth/slc_top.v
	scripts/reset_stages_demo.sh $(CHECKS_BUILD)/reset_stages_demo $<
