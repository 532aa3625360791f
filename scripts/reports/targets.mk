# Hand-off reports: clock arrival at the port registers, the east ports'
# windows, and every flat report with its summary. They load the flat design
# as the flat checks do (scripts/flat/targets.mk).

REPORTS_OUT ?= build/handoff/reports
TOP_RUN ?= local
PARTITION_RUN ?= local
REPORTS_TOP_RUN ?= $(TOP_RUN)
REPORTS_PARTITION_RUN ?= $(PARTITION_RUN)
REPORTS_SIGNOFF ?= build/signoff

# Timing and the port arrivals run in both modes. The clock-tree, crossing
# and clock-pair reports run in func only: shift defines no divided clock,
# and the clock-pair report did not finish in shift within 20 minutes.
REPORTS_TIMING_MODES ?= func shift
REPORTS_CLOCK_MODES ?= func

REPORTS_ENV = $(FLAT_ENV) REPORTS_TOP_RUN=$(REPORTS_TOP_RUN) REPORTS_PARTITION_RUN=$(REPORTS_PARTITION_RUN) \
  REPORTS_SIGNOFF=$(REPORTS_SIGNOFF) REPORTS_TOP_CHAINS=$(SCAN_TOP_REPORT) \
  REPORTS_PARTITION_CHAINS=$(SCAN_PARTITION_REPORT) \
  REPORTS_TIMING_MODES="$(REPORTS_TIMING_MODES)" REPORTS_CLOCK_MODES="$(REPORTS_CLOCK_MODES)"

.PHONY: port-arrival east-window handoff-reports reports-selftest

# mean, earliest and latest clock arrival at each domain's port registers
port-arrival: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(FLAT_ENV) bash scripts/reports/run.sh port_arrival "$(REPORTS_TIMING_MODES)" "slow fast"

# east ports against the chip's 80.16 and 40.08 MHz clocks, ideal and aligned to the clk_fast port
east-window: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(FLAT_ENV) bash scripts/reports/run.sh east_window func "slow fast"

# every hand-off report into $(REPORTS_OUT), with summary.txt
handoff-reports: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(REPORTS_ENV) FLAT_OUT=$(REPORTS_OUT) bash scripts/reports/handoff.sh

# each report against a bad input, on which it must fail
reports-selftest: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST)
	$(REPORTS_ENV) bash scripts/reports/selftest.sh
