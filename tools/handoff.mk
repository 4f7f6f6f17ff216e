# Hand-off views of both levels

HANDOFF = build/handoff
HANDOFF_CHECKS = build/handoff_checks
HANDOFF_REPORTS = part-trunks top-trunks part-clock-slew top-clock-slew
HANDOFF_REPORT_LOGS = $(addprefix $(PART_LOGS)/,trunk_report.log clock_slew_*.log) \
    $(addprefix $(TOP_LOGS)/,trunk_report.log clock_slew_*.log)

# What a hand-off builds, and the level settings of its reports
HANDOFF_VIEWS = part-final part-views top-final top-views
HANDOFF_LEVELS =
PART_LAYOUT = $(PART_RESULTS)/6_final.odb
TOP_LAYOUT = $(TOP_RESULTS)/6_final.odb

.PHONY: handoff handoff-frozen handoff-levels

# Release 1.2, the ECO'd levels
# The layout ECO writes the views of both levels. It runs with the checkout's
# own level settings, since its rules read the frozen levels from them.
handoff:
	$(if $(ECO_LAYOUT),$(MAKE) --no-print-directory $(ECO_LAYOUT))
	@$(MAKE) --no-print-directory handoff-levels $(ECO_CHECK_LEVELS) HANDOFF_VIEWS=eco-levels \
	    HANDOFF_LEVELS="$(ECO_CHECK_LEVELS)" PART_LAYOUT=$(ECO_PART_BUILD)/final/slc_part.odb \
	    TOP_LAYOUT=$(ECO_TOP_BUILD)/final/slc_top.odb

# Release 1.1, the frozen levels, in a folder of their own
handoff-frozen:
	@$(MAKE) --no-print-directory handoff-levels HANDOFF=build/handoff-1.1 HANDOFF_CHECKS=build/handoff-1.1_checks

# Views, reports, mode constraints of the grade, read-back and manifest
# A report can end in FAIL and still belong in the hand-off. Each report
# target therefore only has to run, and scripts/handoff.sh then fails the
# hand-off if a report stopped before its verdict. The old report logs go first, so that none can stand in for a
# report that did not run.
handoff-levels:
	rm -rf $(HANDOFF) $(HANDOFF_CHECKS)
	@mkdir -p $(HANDOFF_CHECKS) $(PART_LOGS) $(TOP_LOGS)
	@echo "handoff: views of both levels from $(PART_BUILD) and $(TOP_BUILD), constraints at $(GRADE) MHz"
	$(if $(HANDOFF_VIEWS),$(MAKE) --no-print-directory $(HANDOFF_VIEWS))
	rm -f $(HANDOFF_REPORT_LOGS)
	@for report in $(HANDOFF_REPORTS); do \
	    echo "handoff: $$report"; \
	    $(MAKE) --no-print-directory $$report $(HANDOFF_LEVELS) > $(HANDOFF_CHECKS)/$$report.log 2>&1 \
	        || echo "handoff: $$report ended with a failing verdict or an error, judged below"; \
	done
	PART_BUILD=$(PART_BUILD) TOP_BUILD=$(TOP_BUILD) PART_LAYOUT=$(PART_LAYOUT) TOP_LAYOUT=$(TOP_LAYOUT) \
	    SLC_VIEWER=$(SLC_VIEWER) SLC_PNR=$(SLC_PNR) SLC_THREADS=$(SLC_THREADS) GRADE=$(GRADE) \
	    scripts/handoff.sh $(HANDOFF) $(HANDOFF_CHECKS)
