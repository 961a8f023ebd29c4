# Sign-off, own measures and hand-off

.PHONY: signoff handoff measures-selftest measure-utilization measure-channels measure-ir \
  measure-flat-timing measure-level-skew

SIGNOFF_OUT := build/signoff
SECTOR_OUT := $(SIGNOFF_OUT)/spf_sector
TOP_OUT := $(SIGNOFF_OUT)/spf_top
MEASURES := build/measures
SECTOR_FINAL_ODB ?= $(SECTOR_ECO_RESULTS)/6_final.odb
TOP_FINAL_ODB ?= $(TOP_LAYOUT)/6_final.odb

# Own measures
UTILIZATION = openroad -python -exit -threads $(NUM_CORES) scripts/utilization.py
CHANNEL_WIDTH = openroad -no_init -exit -threads $(NUM_CORES) scripts/channel_width.tcl
IR_TOTAL = python3 scripts/ir_total.py
FLAT_STA = FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit -threads $(NUM_CORES)
FLAT_OUTS = SECTOR_OUT=$(SECTOR_OUT) TOP_OUT=$(TOP_OUT) TOP_SDC=constraints/spf_top.sdc

measure-utilization:
	$(UTILIZATION) $(SECTOR_SYNTH_STAT) $(TOP_SYNTH_STAT) $(SECTOR_FINAL_ODB) $(TOP_FINAL_ODB)

measure-channels:
	TOP_ODB=$(TOP_FINAL_ODB) $(CHANNEL_WIDTH)

measure-ir:
	$(IR_TOTAL) $(SECTOR_OUT)/report.json $(TOP_OUT)/report.json

# Flat timing of every mode and corner
# Each session holds one mode at one corner, as sign-off's own do.
measure-flat-timing:
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  $(FLAT_OUTS) SPF_MODE=$$mode CORNER=$$corner REPORT=$(MEASURES)/flat_timing/$${mode}_$$corner.rpt \
	    $(FLAT_STA) scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

# Clock arrival across the levels, in func mode
measure-level-skew:
	@status=0; for corner in slow fast; do \
	  $(FLAT_OUTS) SPF_MODE=func CORNER=$$corner $(FLAT_STA) scripts/level_skew.tcl || status=1; \
	done; exit $$status

# Whole sign-off
# Every step runs even when an earlier one failed, so that one run lists all
# the remaining work. A step fails unless it passes outright: a sign-off verdict
# of OPEN counts as a failure here, and the summary names the failures that
# stand in signoff/pending.
SIGNOFF_LOGS := $(MEASURES)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_LOGS)/summary.txt
define signoff_step
	@echo "signoff: step $(1), started $$(date -u '+%F %T') UTC"
	@if $(2) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; then \
	  echo "pass $(1)" >> $(SIGNOFF_SUMMARY); \
	else \
	  row=$$(grep -m1 -E "^$(1)\s" signoff/pending | sed -E 's/^\S+\s+//'); \
	  rows=$$(grep -c "^$(1):" signoff/pending); \
	  if [ $$rows -gt 0 ]; then row="$$rows rows"; fi; \
	  echo "FAIL $(1)$${row:+ (pending: $$row)}" >> $(SIGNOFF_SUMMARY); \
	fi
	@echo "signoff: step $(1), ended $$(date -u '+%F %T') UTC" | tee -a $(SIGNOFF_LOGS)/times.txt
endef
define signoff_verdict
	@verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_LOGS)/$(1).log | tail -1); \
	if [ "$$verdict" != "SIGNOFF PASS" ]; then sed -i "s/^pass $(1)$$/FAIL $(1) ($${verdict:-no verdict})/" $(SIGNOFF_SUMMARY); fi
endef

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_SUMMARY) $(SIGNOFF_LOGS)/times.txt
	@echo "signoff: started $$(date -u '+%F %T') UTC" | tee $(SIGNOFF_LOGS)/times.txt
	$(call signoff_step,build_sector,$(MAKE) --no-print-directory sector-eco sector-abstract)
	$(call signoff_step,sector_views,$(MAKE) --no-print-directory sector-handoff-views)
	@$(MAKE) --no-print-directory signoff-sector SIGNOFF_SUMMARY=$(SIGNOFF_LOGS)/summary_sector.txt \
	  > $(SIGNOFF_LOGS)/spf_sector.console 2>&1 & sector=$$!; \
	  $(MAKE) --no-print-directory signoff-build-top SIGNOFF_SUMMARY=$(SIGNOFF_LOGS)/summary_top.txt; \
	  wait $$sector; cat $(SIGNOFF_LOGS)/summary_top.txt $(SIGNOFF_LOGS)/summary_sector.txt >> $(SIGNOFF_SUMMARY)
	@$(MAKE) --no-print-directory signoff-layout-measures SIGNOFF_SUMMARY=$(SIGNOFF_LOGS)/summary_layout.txt \
	  > $(SIGNOFF_LOGS)/layout_measures.console 2>&1 & measures=$$!; \
	  $(MAKE) --no-print-directory signoff-top SIGNOFF_SUMMARY=$(SIGNOFF_LOGS)/summary_signoff_top.txt; \
	  wait $$measures; cat $(SIGNOFF_LOGS)/summary_signoff_top.txt $(SIGNOFF_LOGS)/summary_layout.txt >> $(SIGNOFF_SUMMARY)
	@echo "signoff: summary"
	@cat $(SIGNOFF_SUMMARY)
	@if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then echo "signoff: $$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)) steps failed"; exit 1; fi
	@echo "signoff: every step passed"

# The top's build reads the partition's hand-off views, which need only
# sign-off's extraction of the partition. The partition's whole sign-off then
# runs beside the top's build, which takes hours longer; each writes a
# summary of its own, joined when both have ended, and the partition's
# console goes to a file.
.PHONY: signoff-sector signoff-build-top
signoff-sector:
	@rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,spf_sector,signoff run signoff/spf_sector.toml -j $(NUM_CORES))
	$(call signoff_verdict,spf_sector)
signoff-build-top:
	@rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,build_top,$(MAKE) --no-print-directory top-eco)

# The measures that read only the final databases run beside the top's
# sign-off. Those that read sign-off's outputs follow it, and the three flat
# sessions run side by side, each with its own log.
.PHONY: signoff-layout-measures signoff-top signoff-step-flat_timing signoff-step-level_skew signoff-step-bridge_skew
signoff-layout-measures:
	@rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,utilization,$(MAKE) --no-print-directory measure-utilization)
	$(call signoff_step,channel_width,$(MAKE) --no-print-directory measure-channels)
	$(call signoff_step,scan_shift,$(MAKE) --no-print-directory scan-shift-sector scan-shift-top)
	$(call signoff_step,antenna,$(MAKE) --no-print-directory measure-antenna)
signoff-top:
	@rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,spf_top,signoff run signoff/spf_top.toml -j $(NUM_CORES))
	$(call signoff_verdict,spf_top)
	$(call signoff_step,top_views,$(MAKE) --no-print-directory top-abstract)
	$(call signoff_step,ir_total,$(MAKE) --no-print-directory measure-ir)
	@$(MAKE) --no-print-directory -j 3 --output-sync=target \
	  signoff-step-flat_timing signoff-step-level_skew signoff-step-bridge_skew
	$(call signoff_step,liberty_check,$(MAKE) --no-print-directory handoff liberty-check)
signoff-step-flat_timing:
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory measure-flat-timing)
signoff-step-level_skew:
	$(call signoff_step,level_skew,$(MAKE) --no-print-directory measure-level-skew)
signoff-step-bridge_skew:
	$(call signoff_step,bridge_skew,$(MAKE) --no-print-directory measure-bridge-skew)

# Bad inputs of the own measures
# Each must make its measure fail with the message given. The databases and
# synthesis reports are derived from the real ones.
SELFTEST_MEASURES := tests/cases/measures
SELFTEST_OUT := $(MEASURES)/selftest
measures_expect_failure = $(call fails_with,measures-selftest,$(SELFTEST_OUT),$(1),$(2))
CASE_OUTS = SECTOR_OUT=$(SELFTEST_OUT)/clock_apart/spf_sector TOP_OUT=$(SELFTEST_OUT)/clock_apart/spf_top \
  TOP_SDC=$(SELFTEST_MEASURES)/flat_case.sdc
BALANCED_OUTS = SECTOR_OUT=$(SELFTEST_OUT)/balanced/spf_sector TOP_OUT=$(SELFTEST_OUT)/balanced/spf_top \
  TOP_SDC=$(SELFTEST_MEASURES)/flat_case.sdc
EDIT_TOP = openroad -no_init -exit -threads $(NUM_CORES)

measures-selftest:
	@rm -rf $(SELFTEST_OUT)
	@mkdir -p $(SELFTEST_OUT)
	@echo "measures-selftest: deriving the bad inputs"
	sed -E "s/(Chip area for top module '.spf_sector': )[0-9.]+/\11400000.000000/" $(SECTOR_SYNTH_STAT) > $(SELFTEST_OUT)/sector_stat_large.txt
	sed -E "s/^( +)2( +\S+ +RM_IHPSG13_1P_512x64_c2_bm_bist)$$/\11\2/" $(TOP_SYNTH_STAT) > $(SELFTEST_OUT)/top_stat_one_readout.txt
	TOP_ODB=$(TOP_FINAL_ODB) BAD_ODB=$(SELFTEST_OUT)/channel_wide.odb $(EDIT_TOP) $(SELFTEST_MEASURES)/channel_wide.tcl > $(SELFTEST_OUT)/derive_wide.log
	TOP_ODB=$(TOP_FINAL_ODB) BAD_ODB=$(SELFTEST_OUT)/channel_cell.odb $(EDIT_TOP) $(SELFTEST_MEASURES)/channel_cell.tcl > $(SELFTEST_OUT)/derive_cell.log
	python3 $(SELFTEST_MEASURES)/flat_case.py $(SELFTEST_OUT)/clock_apart
	python3 $(SELFTEST_MEASURES)/flat_case.py $(SELFTEST_OUT)/balanced balanced
	$(call measures_expect_failure,utilization [0-9.]* % is outside,$(UTILIZATION) $(SELFTEST_OUT)/sector_stat_large.txt $(TOP_SYNTH_STAT) $(SECTOR_FINAL_ODB) $(TOP_FINAL_ODB))
	$(call measures_expect_failure,synthesis gives 17 macros,$(UTILIZATION) $(SECTOR_SYNTH_STAT) $(SELFTEST_OUT)/top_stat_one_readout.txt $(SECTOR_FINAL_ODB) $(TOP_FINAL_ODB))
	$(call measures_expect_failure,none.odb is missing,$(UTILIZATION) $(SECTOR_SYNTH_STAT) $(TOP_SYNTH_STAT) $(SELFTEST_OUT)/none.odb $(TOP_FINAL_ODB))
	$(call measures_expect_failure,u_sector2/u_sector3: 39.84 um is over 30 um,TOP_ODB=$(SELFTEST_OUT)/channel_wide.odb $(CHANNEL_WIDTH))
	$(call measures_expect_failure,u_sector0/u_sector1 holds cells that a plain channel may not hold,TOP_ODB=$(SELFTEST_OUT)/channel_cell.odb $(CHANNEL_WIDTH))
	$(call measures_expect_failure,VDD total 3.100 % is over,$(IR_TOTAL) $(SELFTEST_MEASURES)/ir_total_over/spf_sector.json $(SELFTEST_MEASURES)/ir_total_over/spf_top.json)
	$(call measures_expect_failure,VSS 1.600 % is over its share,$(IR_TOTAL) $(SELFTEST_MEASURES)/ir_level_over/spf_sector.json $(SELFTEST_MEASURES)/ir_level_over/spf_top.json)
	$(call measures_expect_failure,has no drop for VSS,$(IR_TOTAL) $(SELFTEST_MEASURES)/ir_no_rail/spf_sector.json $(SELFTEST_MEASURES)/ir_no_rail/spf_top.json)
	$(call measures_expect_failure,cannot read,$(IR_TOTAL) $(SELFTEST_OUT)/none.json $(SELFTEST_MEASURES)/ir_within/spf_top.json)
	$(call measures_expect_failure,no drop in,$(IR_TOTAL) $(SELFTEST_MEASURES)/ir_no_value/spf_sector.json $(SELFTEST_MEASURES)/ir_no_value/spf_top.json)
	$(call measures_expect_failure,hold slack,$(CASE_OUTS) SPF_MODE=func CORNER=fast REPORT=$(SELFTEST_OUT)/flat_timing.rpt $(FLAT_STA) scripts/flat_timing.tcl)
	$(call measures_expect_failure,none/layout/final.v is missing,$(CASE_OUTS) SECTOR_OUT=$(SELFTEST_OUT)/none SPF_MODE=func CORNER=slow REPORT=$(SELFTEST_OUT)/flat_timing.rpt $(FLAT_STA) scripts/flat_timing.tcl)
	$(call measures_expect_failure,pairs are more than,$(CASE_OUTS) SPF_MODE=func CORNER=slow $(FLAT_STA) scripts/level_skew.tcl)
	$(call measures_expect_failure,none/layout/final.v is missing,$(CASE_OUTS) TOP_OUT=$(SELFTEST_OUT)/none SPF_MODE=func CORNER=slow $(FLAT_STA) scripts/level_skew.tcl)
	@echo "measures-selftest: the within-limit drops and the balanced flat case must pass"
	$(IR_TOTAL) $(SELFTEST_MEASURES)/ir_within/spf_sector.json $(SELFTEST_MEASURES)/ir_within/spf_top.json > $(SELFTEST_OUT)/last.log
	$(BALANCED_OUTS) SPF_MODE=func CORNER=fast REPORT=$(SELFTEST_OUT)/flat_timing.rpt $(FLAT_STA) scripts/flat_timing.tcl > $(SELFTEST_OUT)/last.log
	$(BALANCED_OUTS) SPF_MODE=func CORNER=slow $(FLAT_STA) scripts/level_skew.tcl > $(SELFTEST_OUT)/last.log
	@echo "measures-selftest: every bad input failed"
