# Partition hand-off views

.PHONY: sector-extraction sector-handoff-views

# Sign-off's extraction of the final database
# Only the parasitics step of sign-off runs here, in a folder of its own, so
# that the views and the top's build need not wait for the partition's whole
# sign-off. Its SPEF differs from the whole run's only in the date line
# (mk/handoff.mk checks that).
SECTOR_EXTRACTION := $(SECTOR_WORK)/final_extraction
SECTOR_EXTRACTION_SPEF := $(addprefix $(SECTOR_EXTRACTION)/parasitics/,$(addsuffix .spef,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C))
$(eval $(call content_key,extraction,$(SECTOR_KEYS)/eco.key signoff/spf_sector.toml))
$(lastword $(SECTOR_EXTRACTION_SPEF)): $(SECTOR_ECO_RESULTS)/6_final.gds $(SECTOR_KEYS)/extraction.key
	@echo "sector: sign-off's extraction of the final database"
	signoff run signoff/spf_sector.toml --only parasitics -j $(NUM_CORES) --out $(SECTOR_EXTRACTION)
	@for spef in $(SECTOR_EXTRACTION_SPEF); do \
	  test -s $$spef || { echo "sector: no $$spef"; exit 1; }; done
sector-extraction: $(lastword $(SECTOR_EXTRACTION_SPEF))

# Liberty views and clock latency
# The views time the final database on that extraction, each corner in a
# session of its own. The extraction's key stands for its SPEF, whose date
# line changes with every run.
$(eval $(call content_key,handoff_views,$(SECTOR_KEYS)/extraction.key flow/scripts/sector_handoff_views.tcl \
  flow/scripts/signoff_model.tcl constraints/spf_sector.sdc))

SECTOR_HANDOFF = FLOW_HOME=$(FLOW_HOME) ODB=$(SECTOR_ECO_RESULTS)/6_final.odb RESULTS=$(SECTOR_HANDOFF_VIEWS) \
  SDC_FILE=constraints/spf_sector.sdc SIGNOFF_PARASITICS=$(abspath $(SECTOR_EXTRACTION))/parasitics \
  openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/sector_handoff_views.tcl

# The fast view is written last and stands for all three
$(SECTOR_HANDOFF_VIEWS)/spf_sector_fast.lib: $(lastword $(SECTOR_EXTRACTION_SPEF)) $(SECTOR_KEYS)/handoff_views.key
	@echo "sector: hand-off views"
	@mkdir -p $(SECTOR_HANDOFF_VIEWS) $(SECTOR_WORK)/logs
	for view in slow typ fast; do \
	  VIEW=$$view $(SECTOR_HANDOFF) > $(SECTOR_WORK)/logs/handoff_views_$$view.log 2>&1 || \
	    { tail -20 $(SECTOR_WORK)/logs/handoff_views_$$view.log; exit 1; }; \
	  grep '^sector_handoff_views: wrote' $(SECTOR_WORK)/logs/handoff_views_$$view.log; \
	done
$(addprefix $(SECTOR_HANDOFF_VIEWS)/spf_sector_,slow.lib typ.lib slow_latency.txt typ_latency.txt fast_latency.txt): \
  $(SECTOR_HANDOFF_VIEWS)/spf_sector_fast.lib
sector-handoff-views: $(SECTOR_HANDOFF_VIEWS)/spf_sector_fast.lib $(SECTOR_HANDOFF_VIEWS)/spf_sector.lef
