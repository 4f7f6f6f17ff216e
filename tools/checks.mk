# Project checks beside the sign-off command

# Final netlists and parasitics as the sign-off runs of the grade wrote them
SIGNOFF_PART ?= build/signoff/slc_part$(GRADE_SUFFIX)
SIGNOFF_TOP ?= build/signoff/slc_top$(GRADE_SUFFIX)
CHECKS_BUILD ?= build/checks
XCHECK_TREE ?= .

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
# The RTL run takes the RTL of XCHECK_TREE, the project or its patched copy.
xcheck-rtl:
	$(XCHECK_TREE)/tools/xcheck.sh rtl $(CHECKS_BUILD)/xcheck_rtl

xcheck-netlist:
	tools/xcheck.sh netlist $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_PART)/layout/final.v $(CHECKS_BUILD)/xcheck_netlist

# Reset release stages in the RTL and in the synthesized top
reset-stages: $(TOP_BUILD)/synth/slc_top.v
	tools/reset_stages.sh $(CURDIR) $(CHECKS_BUILD)/reset_stages
	scripts/reset_netlist.py $<

# The same checks on planted faults, each of which must fail
reset-stages-demo: $(TOP_BUILD)/synth/slc_top.v
	scripts/reset_stages_demo.sh $(CHECKS_BUILD)/reset_stages_demo $<

# Release 1.2 ECO
# The ECO writes its levels outside the flow's stages, into these folders,
# and both ECO configurations run from the patched copy.
ECO_PART_BUILD ?= build/eco/part
ECO_TOP_BUILD ?= build/eco/top
ECO_SIGNOFF_PART ?= build/signoff/slc_part-eco
ECO_SIGNOFF_TOP ?= build/signoff/slc_top-eco
ECO_CHECKS_BUILD ?= build/checks/eco

# Level settings that point the project checks at the ECO'd levels
# The checks of the final layouts depend on products of the flow's stages.
# The ECO's own make rules write these instead, so make is told with -o never
# to rebuild them here, where the flow's rules would start a new layout in the
# ECO's folders. The top's copy of the partition views comes from the ECO'd
# partition (make top-abstract with these settings).
ECO_KEEP = $(ECO_PART_BUILD)/reports/final.txt $(ECO_PART_BUILD)/views/slc_part.lef $(ECO_TOP_BUILD)/placed.def \
    $(addprefix $(ECO_TOP_BUILD)/final/,slc_top.def slc_top_slow.spef slc_top_typ.spef slc_top_fast.spef)
ECO_CHECK_LEVELS = PART_BUILD=$(ECO_PART_BUILD) TOP_BUILD=$(ECO_TOP_BUILD) \
    TOP_PART_FINAL_VIEWS=$(ECO_PART_BUILD)/views TOP_PART_FINAL_GDS=$(ECO_PART_BUILD)/final/slc_part.gds \
    SIGNOFF_PART=$(ECO_SIGNOFF_PART) SIGNOFF_TOP=$(ECO_SIGNOFF_TOP) \
    CHECKS_BUILD=$(ECO_CHECKS_BUILD) XCHECK_TREE=$(ECO_TREE) $(addprefix -o ,$(ECO_KEEP))
