CLOCK_THREADS  ?= 2
CLOCK_REPORT   := $(BUILD)/checks/clock_report
SIGNOFF_RUNS   ?= build/signoff
STA            ?= sta

.PHONY: clock-report

# CLOCK INSERTION
# Clock arrivals at every register, SRAM and clock gate of both levels, timed flat on the
# sign-off's netlists and parasitics. Each corner gets its own sta run, because with
# several corners loaded the fast corner is timed with the slow delays.
clock-report:
	@mkdir -p $(CLOCK_REPORT)
	for corner in SS TT FF; do \
	  CORNER=$$corner LIB_DIR=$(LIBS) TOP_RUN=$(SIGNOFF_RUNS)/qpe_top SLICE_RUN=$(SIGNOFF_RUNS)/qpe_slice \
	    OUT=$(CLOCK_REPORT)/$$corner.txt $(STA) -no_init -no_splash -threads $(CLOCK_THREADS) -exit \
	    scripts/clock_report.tcl > $(CLOCK_REPORT)/$$corner.log 2>&1 || { tail -n 1 $(CLOCK_REPORT)/$$corner.log; exit 1; }; \
	done
	cat $(CLOCK_REPORT)/SS.txt $(CLOCK_REPORT)/TT.txt $(CLOCK_REPORT)/FF.txt > $(BUILD)/checks/clock_report.txt
	@echo "clock report: $(BUILD)/checks/clock_report.txt"
