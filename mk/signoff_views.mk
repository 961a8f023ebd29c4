# Partition hand-off views

.PHONY: sector-handoff-views

# The Liberty views for chip integration time the partition's final database
# on sign-off's parasitics, so they follow the partition's sign-off. The build
# views in the ECO's results stay as they are, because the top was built with
# them. Each corner is written in a session of its own.
SECTOR_HANDOFF_VIEWS := $(SECTOR_WORK)/handoff_views
SECTOR_SIGNOFF_SPEF := $(addprefix $(SECTOR_OUT)/parasitics/,$(addsuffix .spef,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C))
$(eval $(call content_key,handoff_views,$(SECTOR_KEYS)/eco.key flow/scripts/sector_handoff_views.tcl \
  flow/scripts/signoff_model.tcl constraints/spf_sector.sdc $(SECTOR_SIGNOFF_SPEF)))

SECTOR_HANDOFF = FLOW_HOME=$(FLOW_HOME) ODB=$(SECTOR_ECO_RESULTS)/6_final.odb RESULTS=$(SECTOR_HANDOFF_VIEWS) \
  SDC_FILE=constraints/spf_sector.sdc SIGNOFF_PARASITICS=$(abspath $(SECTOR_OUT))/parasitics \
  openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/sector_handoff_views.tcl

# The fast view is written last and stands for all three
$(SECTOR_HANDOFF_VIEWS)/spf_sector_fast.lib: $(SECTOR_ECO_RESULTS)/6_final.gds $(SECTOR_KEYS)/handoff_views.key
	@echo "sector: hand-off views"
	@mkdir -p $(SECTOR_HANDOFF_VIEWS) $(SECTOR_WORK)/logs
	for view in slow typ fast; do \
	  VIEW=$$view $(SECTOR_HANDOFF) > $(SECTOR_WORK)/logs/handoff_views_$$view.log 2>&1 || \
	    { tail -20 $(SECTOR_WORK)/logs/handoff_views_$$view.log; exit 1; }; \
	  grep '^sector_handoff_views: wrote' $(SECTOR_WORK)/logs/handoff_views_$$view.log; \
	done
sector-handoff-views: $(SECTOR_HANDOFF_VIEWS)/spf_sector_fast.lib
