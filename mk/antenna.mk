# Strict antenna check of the top's final layout
#
# Sign-off's antenna check reads each partition by its abstract, which has no
# antenna areas, so a top wire that ends on a partition pin is judged without
# its gate. The kit's deck, run on the merged layout with the changes that
# scripts/antenna_strict.sh names, judges every gate of both levels by the
# metal joined to it at each layer. It takes about half an hour on two threads
# and runs beside the top's sign-off.

.PHONY: measure-antenna measures-selftest-antenna

ANTENNA_OUT := $(MEASURES)/antenna
ANTENNA_THREADS ?= 2
PYTHON_EXE ?= python3
TOP_FINAL_GDS ?= $(TOP_LAYOUT)/6_final.gds

measure-antenna:
	scripts/antenna_strict.sh $(TOP_FINAL_GDS) spf_top $(ANTENNA_OUT)/spf_top $(ANTENNA_THREADS)

# Bad inputs
# The bare case (a gate on 100 um of Metal1, ratio 400) and the over case
# (ratio 230) must fail, a report of another top cell and a layout without the
# top cell must fail, and the protected case (the bare one with a diffusion on
# the wire) and the marginal case (ratio 210, which may stand) must pass.
ANTENNA_CASES := tests/cases/antenna
ANTENNA_SELFTEST_OUT ?= $(MEASURES)/selftest_antenna
antenna_expect_failure = $(call fails_with,measures-selftest-antenna,$(ANTENNA_SELFTEST_OUT),$(1),$(2))

measures-selftest-antenna:
	@rm -rf $(ANTENNA_SELFTEST_OUT)
	@mkdir -p $(ANTENNA_SELFTEST_OUT)
	$(PYTHON_EXE) $(ANTENNA_CASES)/antenna_case.py $(ANTENNA_SELFTEST_OUT)/cases
	$(call antenna_expect_failure,Ant.b_Metal1: 1 items. limit 200.0. worst ratio 400.0,scripts/antenna_strict.sh $(ANTENNA_SELFTEST_OUT)/cases/bare.gds antenna_case $(ANTENNA_SELFTEST_OUT)/bare 1)
	$(call antenna_expect_failure,Ant.b_Metal1: 1 items. limit 200.0. worst ratio 230.0,scripts/antenna_strict.sh $(ANTENNA_SELFTEST_OUT)/cases/over.gds antenna_case $(ANTENNA_SELFTEST_OUT)/over 1)
	$(call antenna_expect_failure,Cell name spf_top not found,scripts/antenna_strict.sh $(ANTENNA_SELFTEST_OUT)/cases/bare.gds spf_top $(ANTENNA_SELFTEST_OUT)/no_top 1)
	$(call antenna_expect_failure,is of top cell 'antenna_case'. not 'spf_top',python3 scripts/antenna_report.py $(ANTENNA_SELFTEST_OUT)/bare/report.lyrdb spf_top)
	$(call antenna_expect_failure,none.gds is missing,scripts/antenna_strict.sh $(ANTENNA_SELFTEST_OUT)/cases/none.gds antenna_case $(ANTENNA_SELFTEST_OUT)/none 1)
	@echo "measures-selftest-antenna: the protected and marginal cases must pass"
	scripts/antenna_strict.sh $(ANTENNA_SELFTEST_OUT)/cases/protected.gds antenna_case $(ANTENNA_SELFTEST_OUT)/protected 1 > $(ANTENNA_SELFTEST_OUT)/last.log
	scripts/antenna_strict.sh $(ANTENNA_SELFTEST_OUT)/cases/marginal.gds antenna_case $(ANTENNA_SELFTEST_OUT)/marginal 1 > $(ANTENNA_SELFTEST_OUT)/last.log
	@grep -q "worst ratio 210.0" $(ANTENNA_SELFTEST_OUT)/last.log || { cat $(ANTENNA_SELFTEST_OUT)/last.log; echo "measures-selftest-antenna: the marginal case was not read at ratio 210"; exit 1; }
	@echo "measures-selftest-antenna: every bad input failed"
