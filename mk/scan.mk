# Scan shift simulation

.PHONY: scan-shift-sector scan-shift-top scan-shift-selftest

SCAN_SECTOR_NETLIST ?= $(SECTOR_ECO_RESULTS)/6_final.odb
SCAN_TOP_NETLIST ?= $(TOP_LAYOUT)/6_final.odb
SCAN_SHIFT := scripts/scan_shift.sh

scan-shift-sector:
	$(SCAN_SHIFT) sector $(SCAN_SECTOR_NETLIST)

scan-shift-top:
	$(SCAN_SHIFT) top $(SCAN_TOP_NETLIST) $(SCAN_SECTOR_NETLIST)

# Bad inputs
# Each case must fail with every message given. An open scan input breaks
# the trace and the shift, a scan enable tied low breaks the shift alone, and
# a scan input on a data pin is found by the trace.
SCAN_CASES := tests/cases/scan_shift
SCAN_SELFTEST := build/scan_shift/selftest
define scan_expect_failure
	@mkdir -p $(SCAN_SELFTEST)
	@echo "scan-shift-selftest: $(1)"
	@if SCAN_SHIFT_BUILD=$(SCAN_SELFTEST)/$(1) $(2) > $(SCAN_SELFTEST)/$(1).log 2>&1; then \
	  echo "scan-shift-selftest: $(1) passed where it must fail"; exit 1; fi
	@for message in $(3); do \
	  grep -E -q -- "$$message" $(SCAN_SELFTEST)/$(1).log || \
	    { echo "scan-shift-selftest: no '$$message' in $(SCAN_SELFTEST)/$(1).log"; exit 1; }; \
	  echo "scan-shift-selftest: $(1) failed with '$$message'"; \
	done
endef

scan-shift-selftest:
	$(call scan_expect_failure,missing_file,$(SCAN_SHIFT) sector $(SCAN_SELFTEST)/none.odb,'missing file')
	$(call scan_expect_failure,broken_link,SCAN_EDIT=$(SCAN_CASES)/broken_link.tcl $(SCAN_SHIFT) sector $(SCAN_SECTOR_NETLIST), \
	  'chain [0-9]+ is broken after' 'chain [0-9]+ never passes the sequence through' 'chain is broken')
	$(call scan_expect_failure,scan_enable_tied,SCAN_EDIT=$(SCAN_CASES)/scan_enable_tied.tcl $(SCAN_SHIFT) sector $(SCAN_SECTOR_NETLIST), \
	  'on chains. 0 on none. 0 on two' 'chain [0-9]+ length [0-9]+. [0-9]+ of [0-9]+ bits wrong' 'a chain did not shift')
	$(call scan_expect_failure,scan_in_to_data,SCAN_EDIT=$(SCAN_CASES)/scan_in_to_data.tcl $(SCAN_SHIFT) sector $(SCAN_SECTOR_NETLIST), \
	  'scan_in.0. reaches D of')
	@echo "scan-shift-selftest: every bad input failed"
