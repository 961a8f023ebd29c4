# Liberty check

.PHONY: liberty-check liberty-check-selftest

# Liberty views against sign-off's layout
# Each level's Liberty at each corner is timed in a wrapper under sign-off's
# own func constraints. Every port check is compared with the port's worst
# path on sign-off's netlist, Liberty files, parasitics and constraints, which
# a session of its own times first. Sign-off lists only one path for each
# endpoint, so it has no figure for some ports. Where it has one, the
# layout's figure must agree with it.
LIBERTY_CHECK_WORK ?= $(MEASURES)/liberty_check
LIBERTY_STA = FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit -threads 1

# Time one level's layout at one corner, then check its view
# Arguments: level, corner, Liberty view, sign-off run, work folder. The
# session's figures go to the work folder as LEVEL_CORNER_port_slack.tsv.
define liberty_check_run
start=$$(date +%s); \
LEVEL=$(1) CORNER=$(2) SIGNOFF_OUT=$(4) PORT_SLACK=$(5)/$(1)_$(2)_port_slack.tsv \
  $(LIBERTY_STA) scripts/signoff_port_slack.tcl > $(5)/$(1)_$(2)_port_slack.log 2>&1 || \
  tail -5 $(5)/$(1)_$(2)_port_slack.log; \
grep '^signoff_port_slack:' $(5)/$(1)_$(2)_port_slack.log; \
echo "liberty-check: $(1) $(2) layout session $$(( $$(date +%s) - start )) s"; \
LEVEL=$(1) CORNER=$(2) LIB=$(3) SIGNOFF_OUT=$(4) PORT_SLACK=$(5)/$(1)_$(2)_port_slack.tsv WORK=$(5) \
  $(LIBERTY_STA) scripts/liberty_check.tcl
endef

liberty-check:
	@mkdir -p $(LIBERTY_CHECK_WORK)
	@status=0; for level in spf_sector spf_top; do for corner in $(HANDOFF_CORNERS); do \
	  view=$${corner%%_*}; \
	  { $(call liberty_check_run,$${level},$${corner},$(HANDOFF)/$$level/$${level}_$$view.lib,$(SIGNOFF_OUT)/$$level,$(LIBERTY_CHECK_WORK)); } 2>&1 | \
	    tee $(LIBERTY_CHECK_WORK)/$${level}_$$corner.log | grep '^liberty\|^signoff_port_slack: [^L]' || status=1; \
	done; done; exit $$status

# Bad inputs of the Liberty check
# Each must fail and name its fault: a view whose pair_valid leaves 5 ns
# late, a view whose s_axi_arvalid hold at the fast corner reads 0.2 ns
# short (a check that sign-off lists no figure for), a layout figure that
# differs from sign-off's listed one, a cut-off listing of the layout's
# figures, and a missing view.
LIBERTY_SELFTEST := $(LIBERTY_CHECK_WORK)/selftest
LIBERTY_SELFTEST_CHECK = LEVEL=spf_top SIGNOFF_OUT=$(TOP_OUT) WORK=$(LIBERTY_SELFTEST) $(LIBERTY_STA) scripts/liberty_check.tcl

liberty-check-selftest:
	@rm -rf $(LIBERTY_SELFTEST)
	@mkdir -p $(LIBERTY_SELFTEST)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  LEVEL=spf_top CORNER=$$corner SIGNOFF_OUT=$(TOP_OUT) PORT_SLACK=$(LIBERTY_SELFTEST)/$$corner.tsv \
	    $(LIBERTY_STA) scripts/signoff_port_slack.tcl > $(LIBERTY_SELFTEST)/$$corner.log 2>&1 || \
	    { tail -5 $(LIBERTY_SELFTEST)/$$corner.log; echo "liberty-check-selftest: no layout figures at $$corner"; exit 1; }; \
	  grep '^signoff_port_slack: .* port checks' $(LIBERTY_SELFTEST)/$$corner.log; \
	done
	python3 tests/cases/handoff/late_output.py $(HANDOFF)/spf_top/spf_top_slow.lib $(LIBERTY_SELFTEST)/late.lib pair_valid 5.0
	@if CORNER=slow_1p08V_125C LIB=$(LIBERTY_SELFTEST)/late.lib PORT_SLACK=$(LIBERTY_SELFTEST)/slow_1p08V_125C.tsv \
	  $(LIBERTY_SELFTEST_CHECK) > $(LIBERTY_SELFTEST)/late.log 2>&1; then \
	  echo "liberty-check-selftest: passed where it must fail: pair_valid 5 ns late"; exit 1; fi
	@awk '$$1 == "pair_valid" && $$2 == "setup" && $$6 < -4.0 && $$NF == "over" { found = 1 } END { exit !found }' \
	  $(LIBERTY_SELFTEST)/spf_top_func_slow_1p08V_125C_ports.txt || \
	  { echo "liberty-check-selftest: pair_valid is not listed 4 ns short"; exit 1; }
	@grep '^liberty_check: FAIL pair_valid' $(LIBERTY_SELFTEST)/late.log
	@echo "liberty-check-selftest: failed as expected on pair_valid 5 ns late"
	python3 tests/cases/handoff/shifted_check.py $(HANDOFF)/spf_top/spf_top_fast.lib $(LIBERTY_SELFTEST)/hold.lib s_axi_arvalid hold 0.2
	@if ! awk -F '\t' '$$1 == "slack" && $$3 == "hold" && $$7 == "s_axi_arvalid" { exit 1 }' $(TOP_OUT)/timing/func/fast_1p32V_m40C/sta.tsv; then \
	  echo "liberty-check-selftest: sign-off lists s_axi_arvalid hold at the fast corner, so the case no longer tests an unlisted check"; exit 1; fi
	@if CORNER=fast_1p32V_m40C LIB=$(LIBERTY_SELFTEST)/hold.lib PORT_SLACK=$(LIBERTY_SELFTEST)/fast_1p32V_m40C.tsv \
	  $(LIBERTY_SELFTEST_CHECK) > $(LIBERTY_SELFTEST)/hold.log 2>&1; then \
	  echo "liberty-check-selftest: passed where it must fail: s_axi_arvalid hold 0.2 ns short"; exit 1; fi
	@awk '$$1 == "s_axi_arvalid" && $$2 == "hold" && $$5 == "-" && $$6 < -0.15 && $$NF == "over" { found = 1 } END { exit !found }' \
	  $(LIBERTY_SELFTEST)/spf_top_func_fast_1p32V_m40C_ports.txt || \
	  { echo "liberty-check-selftest: s_axi_arvalid hold is not listed 0.15 ns short"; exit 1; }
	@grep '^liberty_check: FAIL s_axi_arvalid hold' $(LIBERTY_SELFTEST)/hold.log
	@grep -q '^liberty_check: FAIL spf_top fast_1p32V_m40C, 1 checks failed' $(LIBERTY_SELFTEST)/hold.log || \
	  { echo "liberty-check-selftest: the fast view fails on more than s_axi_arvalid hold"; exit 1; }
	@echo "liberty-check-selftest: failed as expected on s_axi_arvalid hold 0.2 ns short"
	python3 tests/cases/handoff/shifted_figure.py $(LIBERTY_SELFTEST)/slow_1p08V_125C.tsv $(LIBERTY_SELFTEST)/moved.tsv pair_valid setup 0.1
	@if CORNER=slow_1p08V_125C LIB=$(HANDOFF)/spf_top/spf_top_slow.lib PORT_SLACK=$(LIBERTY_SELFTEST)/moved.tsv \
	  $(LIBERTY_SELFTEST_CHECK) > $(LIBERTY_SELFTEST)/moved.log 2>&1; then \
	  echo "liberty-check-selftest: passed where it must fail: layout figure of pair_valid 0.1 ns off sign-off's"; exit 1; fi
	@grep '^liberty_check: FAIL pair_valid setup on the layout' $(LIBERTY_SELFTEST)/moved.log
	@echo "liberty-check-selftest: failed as expected on a layout figure that sign-off's listing contradicts"
	@head -n -1 $(LIBERTY_SELFTEST)/slow_1p08V_125C.tsv > $(LIBERTY_SELFTEST)/cut.tsv
	@if CORNER=slow_1p08V_125C LIB=$(HANDOFF)/spf_top/spf_top_slow.lib PORT_SLACK=$(LIBERTY_SELFTEST)/cut.tsv \
	  $(LIBERTY_SELFTEST_CHECK) > $(LIBERTY_SELFTEST)/cut.log 2>&1; then \
	  echo "liberty-check-selftest: passed where it must fail: cut-off layout figures"; exit 1; fi
	@grep '^liberty_check: FAIL .* is not a whole listing' $(LIBERTY_SELFTEST)/cut.log
	@echo "liberty-check-selftest: failed as expected on cut-off layout figures"
	@if CORNER=slow_1p08V_125C LIB=$(LIBERTY_SELFTEST)/none.lib PORT_SLACK=$(LIBERTY_SELFTEST)/slow_1p08V_125C.tsv \
	  $(LIBERTY_SELFTEST_CHECK) > $(LIBERTY_SELFTEST)/none.log 2>&1; then \
	  echo "liberty-check-selftest: passed where it must fail: no Liberty view"; exit 1; fi
	@grep -q 'none.lib is missing' $(LIBERTY_SELFTEST)/none.log
	@echo "liberty-check-selftest: failed as expected on a missing view"
