# Hand-off views

# Views of both levels
# GDS, LEF, Liberty and pin order come from each level's final database and
# its abstract, which must not be older than that database. Netlist,
# parasitics and constraints are sign-off's own, and sign-off must have read
# the same database. Every missing or stale view is named, and the target
# then fails. The partition's LEF and Liberty come from its hand-off views
# (fifth argument), which time the extraction in the sixth argument. That
# extraction must equal sign-off's own but for the date line, and the views
# must not be older than it. The top was built and signed off with the
# partition's hand-off views (fourth argument), which its sign-off must have
# read.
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
	fresh $(or $(5),$(2))/$(1).lef $$level/$(1).lef $$odb; \
	for view in slow typ fast; do \
	  fresh $(or $(5),$(2))/$(1)_$$view.lib $$level/$(1)_$$view.lib $$odb \
	    $(if $(6),$(addprefix $(6)/parasitics/,$(addsuffix .spef,$(HANDOFF_CORNERS)))); \
	done; \
	for view in $(if $(5),slow typ fast); do \
	  fresh $(5)/$(1)_$${view}_latency.txt $$level/$(1)_$${view}_latency.txt $$odb; \
	done; \
	for corner in $(if $(6),$(HANDOFF_CORNERS)); do \
	  if ! cmp -s <(grep -v '^\*DATE' $(6)/parasitics/$$corner.spef) <(grep -v '^\*DATE' $$out/parasitics/$$corner.spef); then \
	    fail "$(6)/parasitics/$$corner.spef, which the views time, differs from sign-off's $$out/parasitics/$$corner.spef"; \
	  fi; \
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
	$(call handoff_level,spf_sector,$(SECTOR_ECO_RESULTS),$(SECTOR_OUT),,$(SECTOR_HANDOFF_VIEWS),$(SECTOR_EXTRACTION))
	$(call handoff_level,spf_top,$(TOP_LAYOUT),$(TOP_OUT),$(addprefix $(SECTOR_HANDOFF_VIEWS)/spf_sector,.lef _slow.lib _typ.lib _fast.lib))
	cp doc/rebank.rst $(HANDOFF)/rebank.rst
	@if [ -f $(HANDOFF)/faults.txt ]; then cat $(HANDOFF)/faults.txt; exit 1; fi
	@echo "handoff: every view of both levels is in $(HANDOFF)"
