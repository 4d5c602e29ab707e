REPORTS_BUILD := build/reports
REPORT_THREADS := 4
SIGNOFF_REPORT ?= build/signoff/konya_dfe/report.json

.PHONY: timing-summary

# TIMING REPORT
# One session per corner on the final database and its extracted parasitics.
# The clock figures come from the clock reports of final-checks, which are
# not rebuilt here; a missing one fails the corner.
timing-summary: $(FINAL_ODB)
	@mkdir -p $(REPORTS_BUILD)
	@status=0; for corner in slow typ fast; do \
	  start=$$(date +%s); \
	  TIMING_CORNER=$$corner TIMING_DB=$(FINAL_ODB) TIMING_SPEF=$(FLOW_BUILD)/final_$$corner.spef \
	    TIMING_CLOCKS=$(FLOW_REPORTS)/clock_$$corner.txt TIMING_REPORT=$(REPORTS_BUILD)/timing_$$corner.txt \
	    TIMING_FIGURES=$(REPORTS_BUILD)/timing_$$corner.figures \
	    openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/timing_corner.tcl \
	    > $(REPORTS_BUILD)/timing_$$corner.log 2>&1 || { tail -n 20 $(REPORTS_BUILD)/timing_$$corner.log; status=1; }; \
	  echo "timing $$corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	SUMMARY_DIR=$(REPORTS_BUILD) SUMMARY_OUT=$(REPORTS_BUILD)/timing_summary.txt SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  tclsh scripts/timing_summary.tcl || status=1; \
	cat $(REPORTS_BUILD)/timing_summary.txt; \
	exit $$status
