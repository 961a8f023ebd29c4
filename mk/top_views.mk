# Top abstracts

.PHONY: top-abstract

# The LEF and pin order come from one session and each corner's Liberty from
# a session of its own. The Liberty views time the wires of sign-off's
# extraction of the same database, so the top's sign-off comes first. The
# partition's views are part of the key, so they come first too.
TOP_SIGNOFF_SPEF := $(addprefix $(TOP_OUT)/parasitics/,$(addsuffix .spef,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C))
$(eval $(call content_key,abstract,$(TOP_KEYS)/eco.key flow/scripts/top_abstract.tcl flow/scripts/signoff_model.tcl \
  flow/scripts/pin_order.tcl constraints/spf_top.sdc \
  $(SECTOR_VIEWS) $(TOP_VIEWS)/spf_sector_typ.lib $(TOP_SIGNOFF_SPEF),$(TOP_KEYS)))
$(TOP_KEYS)/abstract.key: $(TOP_VIEWS)/spf_sector.lef

TOP_ABSTRACT = FLOW_HOME=$(FLOW_HOME) ODB=$(TOP_LAYOUT)/6_final.odb RESULTS=$(TOP_LAYOUT) SECTOR_VIEWS=$(TOP_VIEWS) \
  SDC_FILE=constraints/spf_top.sdc SIGNOFF_PARASITICS=$(abspath $(TOP_OUT))/parasitics openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/top_abstract.tcl
$(TOP_LAYOUT)/spf_top.lef: $(TOP_LAYOUT)/6_final.gds $(TOP_KEYS)/abstract.key
	@echo "top: abstracts"
	@mkdir -p $(TOP_WORK)/logs
	for view in slow typ fast lef; do \
	  VIEW=$$view $(TOP_ABSTRACT) > $(TOP_WORK)/logs/abstract_$$view.log 2>&1 || \
	    { tail -20 $(TOP_WORK)/logs/abstract_$$view.log; exit 1; }; \
	  grep '^top_abstract: wrote' $(TOP_WORK)/logs/abstract_$$view.log; \
	done
top-abstract: $(TOP_LAYOUT)/spf_top.lef
