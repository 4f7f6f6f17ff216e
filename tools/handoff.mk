# Hand-off views of both levels

HANDOFF = build/handoff
HANDOFF_CHECKS = build/handoff_checks
HANDOFF_REPORTS = part-trunks top-trunks part-clock-slew top-clock-slew
HANDOFF_REPORT_LOGS = $(addprefix $(PART_LOGS)/,trunk_report.log clock_slew_*.log) \
    $(addprefix $(TOP_LOGS)/,trunk_report.log clock_slew_*.log)
PART_LAYOUT = $(PART_RESULTS)/6_final.odb
TOP_LAYOUT = $(TOP_RESULTS)/6_final.odb

.PHONY: handoff handoff-grade

# The layout at 130 MHz, then the same views read back at 115 MHz
handoff:
	@$(MAKE) --no-print-directory handoff-grade GRADE=130
	@$(MAKE) --no-print-directory handoff-grade GRADE=115 HANDOFF=$(HANDOFF)-115 HANDOFF_CHECKS=$(HANDOFF_CHECKS)-115

# Views, reports, mode constraints of the grade, read-back and manifest
# The top's make reads at start whether the partition's views exist, so the
# partition is built in a make of its own first. A report can end in FAIL and
# still belong in the hand-off. Each report target therefore only has to run,
# and scripts/handoff.sh then fails the hand-off if a report stopped before its
# verdict. The old report logs go first, so that none can stand in for a
# report that did not run.
handoff-grade:
	rm -rf $(HANDOFF) $(HANDOFF_CHECKS)
	@mkdir -p $(HANDOFF_CHECKS) $(PART_LOGS) $(TOP_LOGS)
	@echo "handoff: views of both levels from $(PART_BUILD) and $(TOP_BUILD), constraints at $(GRADE) MHz"
	$(MAKE) --no-print-directory part-final part-views
	$(MAKE) --no-print-directory top-final top-views
	rm -f $(HANDOFF_REPORT_LOGS)
	@for report in $(HANDOFF_REPORTS); do \
	    echo "handoff: $$report"; \
	    $(MAKE) --no-print-directory $$report GRADE=$(GRADE) > $(HANDOFF_CHECKS)/$$report.log 2>&1 \
	        || echo "handoff: $$report ended with a failing verdict or an error, judged below"; \
	done
	PART_BUILD=$(PART_BUILD) TOP_BUILD=$(TOP_BUILD) PART_LAYOUT=$(PART_LAYOUT) TOP_LAYOUT=$(TOP_LAYOUT) \
	    SLC_VIEWER=$(SLC_VIEWER) SLC_PNR=$(SLC_PNR) SLC_THREADS=$(SLC_THREADS) GRADE=$(GRADE) \
	    scripts/handoff.sh $(HANDOFF) $(HANDOFF_CHECKS)
