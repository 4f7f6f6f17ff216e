# Hand-off views of both ECO'd levels

HANDOFF = build/handoff
HANDOFF_CHECKS = build/handoff_checks
HANDOFF_REPORTS = part-trunks top-trunks part-clock-slew top-clock-slew
HANDOFF_REPORT_LOGS = $(addprefix $(ECO_PART_LOGS)/,trunk_report.log clock_slew_*.log) \
    $(addprefix $(ECO_TOP_LOGS)/,trunk_report.log clock_slew_*.log)

.PHONY: handoff handoff-grade eco-top-views

# The layout at 130 MHz, then the same views read back at 115 MHz
handoff:
	@$(MAKE) --no-print-directory handoff-grade GRADE=130
	@$(MAKE) --no-print-directory handoff-grade GRADE=115 HANDOFF=$(HANDOFF)-115 HANDOFF_CHECKS=$(HANDOFF_CHECKS)-115

# The top's abstract, timing views and netlist with the ECO'd partition's views
eco-top-views: $(ECO_TOP)/reports/eco_top.txt
	@$(MAKE) --no-print-directory top-views $(ECO_HOLD) $(ECO_LEVELS) \
	    -o $(ECO_TOP)/keys/abstract.key -o $(ECO_TOP)/keys/parasitics.key

# Views of the ECO'd levels, reports, mode constraints of the grade, read-back and manifest
# Release 2.1's levels are rebuilt first, then the ECO is made on them; the
# top's make reads at start whether the partition's views exist, so the
# partition is built in a make of its own. A report can end in FAIL and still
# belong in the hand-off. Each report target therefore only has to run, and
# scripts/handoff.sh then fails the hand-off if a report stopped before its
# verdict. The old report logs go first, so that none can stand in for a
# report that did not run.
handoff-grade:
	rm -rf $(HANDOFF) $(HANDOFF_CHECKS)
	@mkdir -p $(HANDOFF_CHECKS) $(ECO_PART_LOGS) $(ECO_TOP_LOGS)
	@echo "handoff: views of the ECO'd levels from $(ECO_PART) and $(ECO_TOP), constraints at $(GRADE) MHz"
	$(MAKE) --no-print-directory part-final part-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory eco-tree eco-part eco-top
	$(MAKE) --no-print-directory eco-top-views
	rm -f $(HANDOFF_REPORT_LOGS)
	@for report in $(HANDOFF_REPORTS); do \
	    echo "handoff: $$report"; \
	    ($(ECO_CHECK_MAKE) $$report GRADE=$(GRADE)) > $(HANDOFF_CHECKS)/$$report.log 2>&1 \
	        || echo "handoff: $$report ended with a failing verdict or an error, judged below"; \
	done
	PART_BUILD=$(ECO_PART) TOP_BUILD=$(ECO_TOP) PART_LAYOUT=$(ECO_PART_RESULTS)/6_final.odb \
	    TOP_LAYOUT=$(ECO_TOP_RESULTS)/6_final.odb \
	    SLC_VIEWER=$(SLC_VIEWER) SLC_PNR=$(SLC_PNR) SLC_THREADS=$(SLC_THREADS) GRADE=$(GRADE) \
	    scripts/handoff.sh $(HANDOFF) $(HANDOFF_CHECKS)
