REPORTS_BUILD := build/reports
REPORT_THREADS := 4
SIGNOFF_REPORT ?= build/signoff/konya_dfe/report.json

.PHONY: timing-summary ir-report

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

# VIRUS IR REPORT
# The virus activity is a variable, since power-runs may move to the routed
# netlist. Power per instance is taken at typical with the typical
# parasitics in one session; the grid is solved in a second one, at the
# virus power and at 1.25 times.
IR_REPORT_BUILD := $(REPORTS_BUILD)/ir
IR_REPORT_SAIF ?= $(VIRUS_SAIF)
IR_REPORT_SPEF ?= $(FLOW_BUILD)/final_typ.spef
SIGNOFF_FIGURES := runs/signoff.csv
IR_REPORT_ENV = IR_REPORT_DB=$(FINAL_ODB) IR_REPORT_SAIF=$(IR_REPORT_SAIF) IR_REPORT_SPEF=$(IR_REPORT_SPEF) \
  IR_REPORT_DIR=$(IR_REPORT_BUILD) IR_SIGNOFF_REPORT=$(SIGNOFF_REPORT) IR_SIGNOFF_FIGURES=$(SIGNOFF_FIGURES)

ir-report: $(FINAL_ODB) $(IR_REPORT_SAIF)
	@mkdir -p $(IR_REPORT_BUILD)
	@rm -f $(IR_REPORT_BUILD)/instance_power.txt $(IR_REPORT_BUILD)/power_breakdown.txt $(IR_REPORT_BUILD)/ir_report.txt
	@start=$$(date +%s); status=0; \
	$(IR_REPORT_ENV) openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/virus_power.tcl \
	  > $(IR_REPORT_BUILD)/virus_power.log 2>&1 || { tail -n 20 $(IR_REPORT_BUILD)/virus_power.log; status=1; }; \
	$(IR_REPORT_ENV) openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/ir_report.tcl \
	  > $(IR_REPORT_BUILD)/ir_report.log 2>&1 || { tail -n 20 $(IR_REPORT_BUILD)/ir_report.log; status=1; }; \
	for net in VDD VSS; do \
	  IMAGE_NET=$$net IMAGE_DIR=$(IR_REPORT_BUILD) klayout -zz -r scripts/ir_image.py || status=1; \
	done; \
	cat $(IR_REPORT_BUILD)/ir_report.txt || status=1; \
	echo "ir-report: $$(( $$(date +%s) - start )) s"; \
	exit $$status
