# Scan shift and four-state reset simulations

SCAN_BUILD ?= build/scan
XCHECK_BUILD ?= build/xcheck
PARTITION_RESULTS ?= build/flow/tof_partition/results/ihp-sg13g2/tof_partition/base
TOP_RESULTS ?= build/flow/crowberry_tof/results/ihp-sg13g2/crowberry_tof/base
ECO_RESULTS ?= build/flow/crowberry_tof/results/ihp-sg13g2/crowberry_tof/eco
PARTITION_FINAL ?= build/flow/tof_partition/results/ihp-sg13g2/tof_partition/eco

# The netlists are written from these databases; a .v may stand in for either.
# The flow's scan_chains.rpt of each level must agree with the traced chains
# (set the report empty to skip that comparison).
SCAN_PARTITION_DB ?= $(PARTITION_FINAL)/6_final.odb
SCAN_TOP_DB ?= $(ECO_RESULTS)/6_final.odb
SCAN_PARTITION_REPORT ?= build/flow/tof_partition/reports/ihp-sg13g2/tof_partition/base/scan_chains.rpt
SCAN_TOP_REPORT ?= build/flow/crowberry_tof/reports/ihp-sg13g2/crowberry_tof/base/scan_chains.rpt

.PHONY: scan-partition scan-top scan-selftest xcheck xcheck-selftest

# shift through every chain of a level
scan-partition:
	SCAN_REFERENCE=$(SCAN_PARTITION_REPORT) scripts/scan/scan_shift.sh $(SCAN_BUILD)/tof_partition \
	  $(SCAN_PARTITION_DB)

scan-top:
	SCAN_REFERENCE=$(SCAN_TOP_REPORT) scripts/scan/scan_shift.sh $(SCAN_BUILD)/crowberry_tof \
	  $(SCAN_PARTITION_DB) $(SCAN_TOP_DB)

# the shift check must fail on a partition netlist with one SCD moved
scan-selftest:
	scripts/scan/scan_selftest.sh $(SCAN_BUILD)/selftest $(SCAN_PARTITION_DB)

# no control output of the RTL top unknown after reset
xcheck:
	scripts/xcheck/xcheck.sh $(XCHECK_BUILD)/run

# the four-state check must fail with one register stuck at X
xcheck-selftest:
	mkdir -p $(XCHECK_BUILD)
	@if scripts/xcheck/xcheck.sh $(XCHECK_BUILD)/selftest plant > $(XCHECK_BUILD)/selftest.log 2>&1; then \
	  cat $(XCHECK_BUILD)/selftest.log; echo "four-state check passed with ro_valid stuck at X"; exit 1; fi
	grep "^XCHECK FAIL" $(XCHECK_BUILD)/selftest.log
	grep -q "^XCHECK FAIL.*first ro_valid" $(XCHECK_BUILD)/selftest.log
	@echo "four-state check failed on the register stuck at X, as it must"
