# Scan shift simulation

SCAN_TEST_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SCAN_NETLIST ?= $(STAGE_DIR)/6_final.v
SCAN_REPORT ?= $(FLOW_WORK)/reports/ihp-sg13g2/cutter_wdu/$(FLOW_VARIANT)/scan_chains.rpt
SCAN_WORK ?= build/scan/shift
SCAN_TOP ?= cutter_wdu

.PHONY: scan-shift
scan-shift:
	$(SCAN_TEST_DIR)/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_WORK) $(SCAN_TOP)

# the ECO revision's netlist, on the base's chains
.PHONY: scan-shift-eco
scan-shift-eco:
	$(SCAN_TEST_DIR)/scan_shift.sh $(ECO_DIR)/6_final.v $(SCAN_REPORT) $(SCAN_WORK)_eco $(SCAN_TOP)
