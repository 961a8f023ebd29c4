# Clock skew at the register bridge

.PHONY: measure-bridge-skew measures-selftest-bridge

# Both corners in func mode
# FLAT_OUTS and FLAT_STA come from the sign-off rules, so that this measure
# reads the same outputs as the other flat ones.
measure-bridge-skew:
	@status=0; for corner in slow fast; do \
	  $(FLAT_OUTS) SPF_MODE=func CORNER=$$corner $(FLAT_STA) scripts/bridge_skew.tcl || status=1; \
	done; exit $$status

# Bad inputs
# Each must make the measure fail with the message given, and the balanced
# case must pass at both corners.
BRIDGE_CASES := tests/cases/bridge_skew
BRIDGE_SELFTEST_OUT ?= build/measures/selftest_bridge
bridge_case = SECTOR_OUT=$(BRIDGE_SELFTEST_OUT)/$(1)/spf_sector TOP_OUT=$(BRIDGE_SELFTEST_OUT)/$(1)/spf_top \
  TOP_SDC=$(BRIDGE_CASES)/$(2) SPF_MODE=func CORNER=$(3) $(FLAT_STA) scripts/bridge_skew.tcl
bridge_expect_failure = $(call fails_with,measures-selftest-bridge,$(BRIDGE_SELFTEST_OUT),$(1),$(2))

measures-selftest-bridge:
	@rm -rf $(BRIDGE_SELFTEST_OUT)
	@mkdir -p $(BRIDGE_SELFTEST_OUT)
	@echo "measures-selftest-bridge: writing the cases"
	for variant in balanced apart one_way bare garbled; do \
	  python3 $(BRIDGE_CASES)/bridge_case.py $(BRIDGE_SELFTEST_OUT)/$$variant $$variant || exit 1; \
	done
	$(call bridge_expect_failure,2 of 2 pairs are more than 0.100 ns apart at the fast corner,$(call bridge_case,apart,bridge_case.sdc,fast))
	$(call bridge_expect_failure,means of both sides are 0.2[0-9]* ns apart,$(call bridge_case,balanced,axi_late.sdc,slow))
	$(call bridge_expect_failure,no clock axi_clk,$(call bridge_case,balanced,core_only.sdc,slow))
	$(call bridge_expect_failure,no timed path joins axi_clk and core_clk,$(call bridge_case,one_way,bridge_case.sdc,slow))
	$(call bridge_expect_failure,drivers on the bridge clock nets have no parasitics: axi_tap/X,$(call bridge_case,bare,bridge_case.sdc,slow))
	$(call bridge_expect_failure,final.v line [0-9]*. syntax error,$(call bridge_case,garbled,bridge_case.sdc,slow))
	$(call bridge_expect_failure,none/spf_sector/layout/final.v is missing,$(call bridge_case,none,bridge_case.sdc,fast))
	@echo "measures-selftest-bridge: the balanced case must pass"
	$(call bridge_case,balanced,bridge_case.sdc,slow) > $(BRIDGE_SELFTEST_OUT)/last.log
	$(call bridge_case,balanced,bridge_case.sdc,fast) > $(BRIDGE_SELFTEST_OUT)/last.log
	@echo "measures-selftest-bridge: every bad input failed"
