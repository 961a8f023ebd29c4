# Top abstracts

.PHONY: top-abstract

# The LEF and pin order come from one session and each corner's Liberty from
# a session of its own. The partition's views are part of the key, so they
# come first.
$(eval $(call content_key,abstract,$(TOP_KEYS)/eco.key flow/scripts/top_abstract.tcl flow/scripts/pin_order.tcl constraints/spf_top.sdc \
  $(SECTOR_VIEWS) $(TOP_VIEWS)/spf_sector_typ.lib,$(TOP_KEYS)))
$(TOP_KEYS)/abstract.key: $(TOP_VIEWS)/spf_sector.lef

TOP_ABSTRACT = FLOW_HOME=$(FLOW_HOME) ODB=$(TOP_LAYOUT)/6_final.odb RESULTS=$(TOP_LAYOUT) SECTOR_VIEWS=$(TOP_VIEWS) \
  SDC_FILE=constraints/spf_top.sdc openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/top_abstract.tcl
$(TOP_LAYOUT)/spf_top.lef: $(TOP_LAYOUT)/6_final.gds $(TOP_KEYS)/abstract.key
	@echo "top: abstracts"
	@mkdir -p $(TOP_WORK)/logs
	for view in slow typ fast lef; do \
	  VIEW=$$view $(TOP_ABSTRACT) > $(TOP_WORK)/logs/abstract_$$view.log 2>&1 || \
	    { tail -20 $(TOP_WORK)/logs/abstract_$$view.log; exit 1; }; \
	  grep '^top_abstract: wrote' $(TOP_WORK)/logs/abstract_$$view.log; \
	done
top-abstract: $(TOP_LAYOUT)/spf_top.lef
