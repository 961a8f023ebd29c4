# Hand-off views

.PHONY: liberty-check liberty-check-selftest

# Views of both levels
# GDS, LEF, Liberty and pin order come from each level's final database and
# its abstract, which must not be older than that database. Netlist,
# parasitics and constraints are sign-off's own, and sign-off must have read
# the same database. Every missing or stale view is named, and the target
# then fails. The partition's Liberty comes from its hand-off views (fifth
# argument), which time sign-off's parasitics and must not be older than them
# either. The top was built with the partition's build views, which its
# sign-off must have read.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift

# Capacitance scale of sign-off's parasitics at each corner
# The kit's extraction rules are nominal only, so sign-off extracts once and
# scales the capacitance for the slow and fast corners (C_UNIT in the header).
HANDOFF_SCALES := slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88

define handoff_level
	@echo "handoff: $(1)"
	@mkdir -p $(HANDOFF)/$(1)
	@failed=0; odb=$(2)/6_final.odb; gds=$(2)/6_final.gds; out=$(3); level=$(HANDOFF)/$(1); \
	fail() { echo "handoff: FAIL $$*"; failed=$$((failed + 1)); }; \
	take() { if [ -f $$1 ]; then cp $$1 $$2 && echo "handoff: $$2"; else fail "no $$1"; fi; }; \
	fresh() { local view=$$1 copy=$$2; shift 2; for input in "$$@"; do \
	  if [ -f $$view ] && [ $$view -ot $$input ]; then fail "$$view is older than $$input"; return; fi; done; \
	  take $$view $$copy; }; \
	if [ ! -f $$odb ] || [ ! -f $$gds ]; then echo "handoff: FAIL no final database or GDS in $(2)"; exit 1; fi; \
	for input in $$odb $$gds $(4); do \
	  grep -q "$$(sha256sum < $$input | cut -c1-64)" $$out/report.json 2>/dev/null || \
	    fail "sign-off's run in $$out did not read $$input as it is now"; \
	done; \
	take $$gds $$level/$(1).gds; \
	fresh $(2)/$(1).lef $$level/$(1).lef $$odb; \
	for view in slow typ fast; do \
	  fresh $(or $(5),$(2))/$(1)_$$view.lib $$level/$(1)_$$view.lib $$odb \
	    $(if $(5),$(addprefix $$out/parasitics/,$(addsuffix .spef,$(HANDOFF_CORNERS)))); \
	done; \
	if ODB=$$odb PIN_ORDER=$$level/$(1)_pins.txt openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/pin_order.tcl \
	  > $$level/pin_order.log 2>&1; then grep '^pin_order:' $$level/pin_order.log; rm $$level/pin_order.log; \
	else fail "pin order, see $$level/pin_order.log"; fi; \
	take $$out/layout/final.v $$level/$(1).v; \
	for entry in $(HANDOFF_SCALES); do \
	  corner=$${entry%%:*}; scale=$${entry##*:}; spef=$$out/parasitics/$$corner.spef; \
	  if [ -f $$spef ] && ! head -20 $$spef | grep -q "^\*C_UNIT $$scale PF"; then \
	    fail "$$spef does not carry the capacitance scale $$scale of its corner"; \
	  else take $$spef $$level/$(1)_$$corner.spef; fi; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  python3 scripts/handoff_sdc.py $$out/timing/$$mode/slow_1p08V_125C/effective.sdc $$level/$(1)_$$mode.sdc $(1) $$mode || \
	    fail "constraints of $$mode"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "handoff: $(1) has $$failed faults" | tee -a $(HANDOFF)/faults.txt; fi
endef

handoff:
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	$(call handoff_level,spf_sector,$(SECTOR_ECO_RESULTS),$(SECTOR_OUT),,$(SECTOR_HANDOFF_VIEWS))
	$(call handoff_level,spf_top,$(TOP_LAYOUT),$(TOP_OUT),$(addprefix $(SECTOR_ECO_RESULTS)/spf_sector,.lef _slow.lib _typ.lib _fast.lib))
	cp doc/rebank.rst $(HANDOFF)/rebank.rst
	@if [ -f $(HANDOFF)/faults.txt ]; then cat $(HANDOFF)/faults.txt; exit 1; fi
	@echo "handoff: every view of both levels is in $(HANDOFF)"

# Liberty views against sign-off
# Each level's Liberty at each corner is timed in a wrapper under sign-off's
# own func constraints and compared port by port with sign-off's slack on the
# same database. Each corner runs in a session of its own.
LIBERTY_CHECK_WORK ?= $(MEASURES)/liberty_check
LIBERTY_CHECK = FLOW_HOME=$(FLOW_HOME) WORK=$(LIBERTY_CHECK_WORK) sta -no_init -no_splash -exit -threads 1 scripts/liberty_check.tcl

liberty-check:
	@mkdir -p $(LIBERTY_CHECK_WORK)
	@status=0; for level in spf_sector spf_top; do for corner in $(HANDOFF_CORNERS); do \
	  view=$${corner%%_*}; \
	  LEVEL=$$level CORNER=$$corner LIB=$(HANDOFF)/$$level/$${level}_$$view.lib SIGNOFF_OUT=$(SIGNOFF_OUT)/$$level \
	    $(LIBERTY_CHECK) 2>&1 | tee $(LIBERTY_CHECK_WORK)/$${level}_$$corner.log | grep '^liberty_check:' || status=1; \
	done; done; exit $$status

# Bad inputs of the Liberty check
# A Liberty view whose pair_valid leaves 5 ns late must fail with that port
# listed over the tolerance, and a missing view must fail.
LIBERTY_SELFTEST := $(LIBERTY_CHECK_WORK)/selftest
liberty-check-selftest:
	@rm -rf $(LIBERTY_SELFTEST)
	@mkdir -p $(LIBERTY_SELFTEST)
	python3 tests/cases/handoff/late_output.py $(HANDOFF)/spf_top/spf_top_slow.lib $(LIBERTY_SELFTEST)/spf_top_slow.lib pair_valid 5.0
	@if LEVEL=spf_top CORNER=slow_1p08V_125C LIB=$(LIBERTY_SELFTEST)/spf_top_slow.lib SIGNOFF_OUT=$(TOP_OUT) \
	  FLOW_HOME=$(FLOW_HOME) WORK=$(LIBERTY_SELFTEST) sta -no_init -no_splash -exit scripts/liberty_check.tcl > $(LIBERTY_SELFTEST)/late.log 2>&1; then \
	  echo "liberty-check-selftest: passed where it must fail: pair_valid 5 ns late"; exit 1; fi
	@awk '$$1 == "pair_valid" && $$2 == "setup" && $$5 < -4.0 && $$6 == "over" { found = 1 } END { exit !found }' \
	  $(LIBERTY_SELFTEST)/spf_top_func_slow_1p08V_125C_ports.txt || \
	  { echo "liberty-check-selftest: pair_valid is not listed 4 ns short"; exit 1; }
	@grep '^liberty_check: FAIL pair_valid' $(LIBERTY_SELFTEST)/late.log
	@echo "liberty-check-selftest: failed as expected on pair_valid 5 ns late"
	@if LEVEL=spf_top CORNER=slow_1p08V_125C LIB=$(LIBERTY_SELFTEST)/none.lib SIGNOFF_OUT=$(TOP_OUT) \
	  FLOW_HOME=$(FLOW_HOME) WORK=$(LIBERTY_SELFTEST) sta -no_init -no_splash -exit scripts/liberty_check.tcl > $(LIBERTY_SELFTEST)/none.log 2>&1; then \
	  echo "liberty-check-selftest: passed where it must fail: no Liberty view"; exit 1; fi
	@grep -q 'none.lib is missing' $(LIBERTY_SELFTEST)/none.log
	@echo "liberty-check-selftest: failed as expected on a missing view"
