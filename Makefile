# Jicin-SPF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PLATFORM := ihp-sg13g2

# Sector partition
# ORFS's stage targets run one at a time, whatever -j the project's make has.
SECTOR_CONFIG := $(abspath flow/spf_sector/config.mk)
SECTOR_WORK := $(abspath build/spf_sector)
SECTOR_RESULTS := $(SECTOR_WORK)/results/$(PLATFORM)/spf_sector/base
SECTOR_KEYS := $(SECTOR_WORK)/keys
SECTOR_FLOW := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SECTOR_CONFIG) WORK_HOME=$(SECTOR_WORK) NUM_CORES=$(NUM_CORES) \
  $(if $(SECTOR_VERILOG),VERILOG_FILES="$(SECTOR_VERILOG)")
SECTOR_RTL = $(or $(SECTOR_VERILOG),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spf_sector.json"))["files"]))'))

.PHONY: all sector-synth sector-floorplan sector-global-place sector-place \
  sector-cts sector-global-route sector-route sector-final sector-eco \
  sector-check sector-check-floorplan sector-early sector-image sector-selftest \
  sector-selftest-floorplan sector-outline sector-abstract ci FORCE
all: sector-place

# Content keys
# A stage's key holds the hashes of its own inputs and the key of the stage
# before it. A key file is rewritten only when that content changes, so a
# stage reruns when an input's content changes and never for its date alone.
# The third argument names the key folder of a level other than the partition.
# A key that hashes an earlier key waits for it, so parallel make reads it whole.
# Paths inside the checkout are written relative to it, so that a checkout laid
# elsewhere keeps its build folder's stages.
define content_key
$(or $(3),$(SECTOR_KEYS))/$(1).key: FORCE $(filter %.key,$(2))
	@mkdir -p $$(@D)
	@sha256sum $(2) | sed 's|  $(CURDIR)/|  |' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key $(1) changed"; fi
endef

$(eval $(call content_key,synth,$(SECTOR_RTL) designs/spf_sector.json flow/spf_sector/config.mk constraints/spf_sector.sdc))
$(eval $(call content_key,floorplan,$(SECTOR_KEYS)/synth.key flow/scripts/tracks.tcl flow/scripts/routing_layers.tcl \
  flow/scripts/scan_replace.tcl flow/scripts/sector_pins.tcl flow/scripts/sector_macros.tcl flow/scripts/sector_pdn.tcl))
$(eval $(call content_key,global_place,$(SECTOR_KEYS)/floorplan.key flow/scripts/scan_stitch.tcl flow/scripts/tie_share.tcl flow/scripts/sector_global_place.tcl \
  flow/scripts/placement.tcl flow/spf_sector/layer_rc.tcl))
$(eval $(call content_key,place,$(SECTOR_KEYS)/global_place.key flow/scripts/placement_report.tcl \
  flow/scripts/sector_pin_buffers.tcl flow/scripts/macro_pin_buffers.tcl flow/scripts/connect_supplies.tcl))
$(eval $(call content_key,abstract,$(SECTOR_KEYS)/eco.key flow/scripts/sector_abstract.tcl flow/scripts/pin_order.tcl flow/spf_sector/bands.tcl constraints/spf_sector.sdc))
$(eval $(call content_key,cts,$(SECTOR_KEYS)/place.key flow/scripts/sector_cts.tcl flow/scripts/clock_sinks.tcl \
  flow/scripts/sector_report.tcl))
$(eval $(call content_key,global_route,$(SECTOR_KEYS)/cts.key flow/scripts/sector_route_layers.tcl flow/spf_sector/bands.tcl \
  flow/scripts/sector_route_report.tcl))
$(eval $(call content_key,route,$(SECTOR_KEYS)/global_route.key))
$(eval $(call content_key,final,$(SECTOR_KEYS)/route.key))

# Synthesis
$(SECTOR_RESULTS)/1_synth.odb: $(SECTOR_KEYS)/synth.key
	@echo "sector: synthesis"
	export TMPDIR=/tmp && $(SECTOR_FLOW) do-yosys-canonicalize do-yosys do-1_synth
sector-synth: $(SECTOR_RESULTS)/1_synth.odb

# Floorplan, scan flops, banks, pins and power grid
$(SECTOR_RESULTS)/2_floorplan.odb: $(SECTOR_RESULTS)/1_synth.odb $(SECTOR_KEYS)/floorplan.key
	@echo "sector: floorplan"
	$(SECTOR_FLOW) do-floorplan
sector-floorplan: $(SECTOR_RESULTS)/2_floorplan.odb

# Global placement
$(SECTOR_RESULTS)/3_3_place_gp.odb: $(SECTOR_RESULTS)/2_floorplan.odb $(SECTOR_KEYS)/global_place.key
	@echo "sector: global placement"
	$(SECTOR_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
sector-global-place: $(SECTOR_RESULTS)/3_3_place_gp.odb

# Resizing and detailed placement
$(SECTOR_RESULTS)/3_place.odb: $(SECTOR_RESULTS)/3_3_place_gp.odb $(SECTOR_KEYS)/place.key
	@echo "sector: resizing and detailed placement"
	$(SECTOR_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
sector-place: $(SECTOR_RESULTS)/3_place.odb

# Clock tree with setup and hold repair
$(SECTOR_RESULTS)/4_cts.odb: $(SECTOR_RESULTS)/3_place.odb $(SECTOR_KEYS)/cts.key
	@echo "sector: clock tree"
	$(SECTOR_FLOW) do-4_1_cts do-4_cts
sector-cts: $(SECTOR_RESULTS)/4_cts.odb

# Global routing with repair and antennas
$(SECTOR_RESULTS)/5_1_grt.odb: $(SECTOR_RESULTS)/4_cts.odb $(SECTOR_KEYS)/global_route.key
	@echo "sector: global routing"
	$(SECTOR_FLOW) do-5_1_grt
sector-global-route: $(SECTOR_RESULTS)/5_1_grt.odb

# Fill and detailed routing
$(SECTOR_RESULTS)/5_route.odb: $(SECTOR_RESULTS)/5_1_grt.odb $(SECTOR_KEYS)/route.key
	@echo "sector: detailed routing"
	$(SECTOR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
sector-route: $(SECTOR_RESULTS)/5_route.odb

# Final report and GDS
$(SECTOR_RESULTS)/6_final.gds: $(SECTOR_RESULTS)/5_route.odb $(SECTOR_KEYS)/final.key
	@echo "sector: final report and GDS"
	$(SECTOR_FLOW) do-finish do-gds
sector-final: $(SECTOR_RESULTS)/6_final.gds

# Timing ECO on the routed database, in two rounds
# The first round repairs slew, capacitance, setup and hold on the flow's
# own extraction, in the flow's variant eco1. Sign-off's extraction of that
# database, scaled for each corner, read hold 0.1 ns lower at two scan
# inputs than the flow's (run sector-pb), so the second round repairs hold
# on sign-off's extraction of the first round's database, in the variant
# eco, whose final report and GDS are the partition's result. It repairs
# hold only: repair_design stopped on a database that an ECO had already
# changed (RSZ-0074).
SECTOR_ECO1_RESULTS := $(SECTOR_WORK)/results/$(PLATFORM)/spf_sector/eco1
SECTOR_ECO_RESULTS := $(SECTOR_WORK)/results/$(PLATFORM)/spf_sector/eco
SECTOR_ECO1_SIGNOFF := $(SECTOR_WORK)/eco1_signoff
SECTOR_ECO_SCRIPTS := flow/scripts/sector_eco.tcl flow/scripts/eco_place.tcl flow/scripts/clock_sinks.tcl \
  flow/scripts/connect_supplies.tcl flow/scripts/sector_route_layers.tcl \
  flow/scripts/kept_buffers.tcl
$(eval $(call content_key,eco1,$(SECTOR_KEYS)/final.key $(SECTOR_ECO_SCRIPTS)))
$(eval $(call content_key,eco,$(SECTOR_KEYS)/eco1.key signoff/spf_sector.toml))
$(SECTOR_ECO1_RESULTS)/6_final.gds: $(SECTOR_RESULTS)/6_final.gds $(SECTOR_KEYS)/eco1.key
	@echo "sector: timing ECO, first round"
	@rm -rf $(SECTOR_ECO1_RESULTS)
	@mkdir -p $(SECTOR_ECO1_RESULTS)
	$(SECTOR_FLOW) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(abspath flow/scripts/sector_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(SECTOR_RESULTS)/6_final.odb
	cp $(SECTOR_RESULTS)/5_route.sdc $(SECTOR_ECO1_RESULTS)/5_route.sdc
	$(SECTOR_FLOW) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report do-gds
$(SECTOR_ECO_RESULTS)/6_final.gds: $(SECTOR_ECO1_RESULTS)/6_final.gds $(SECTOR_KEYS)/eco.key
	@echo "sector: sign-off's extraction of the first round"
	signoff run signoff/spf_sector.toml -D layout_results=$(SECTOR_ECO1_RESULTS) --only parasitics \
	  -j $(NUM_CORES) --out $(SECTOR_ECO1_SIGNOFF)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  test -s $(SECTOR_ECO1_SIGNOFF)/parasitics/$$corner.spef || \
	    { echo "sector: no $(SECTOR_ECO1_SIGNOFF)/parasitics/$$corner.spef"; exit 1; }; done
	@echo "sector: timing ECO, second round"
	@rm -rf $(SECTOR_ECO_RESULTS)
	@mkdir -p $(SECTOR_ECO_RESULTS)
	$(SECTOR_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/sector_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(SECTOR_ECO1_RESULTS)/6_final.odb SECTOR_ECO_REPAIR=hold \
	  ECO_SPEF_SLOW=$(SECTOR_ECO1_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(SECTOR_ECO1_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
	cp $(SECTOR_ECO1_RESULTS)/5_route.sdc $(SECTOR_ECO_RESULTS)/5_route.sdc
	$(SECTOR_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
sector-eco: $(SECTOR_ECO_RESULTS)/6_final.gds

# Abstract for the top
# The ECO's database is the partition's result. Its LEF and pin order go
# beside the hand-off Liberty views (mk/signoff_views.mk), and the top reads
# all of them from there.
SECTOR_ABSTRACT_ODB := $(SECTOR_ECO_RESULTS)/6_final.odb
SECTOR_HANDOFF_VIEWS := $(SECTOR_WORK)/handoff_views
$(SECTOR_ABSTRACT_ODB): $(SECTOR_ECO_RESULTS)/6_final.gds
$(SECTOR_HANDOFF_VIEWS)/spf_sector.lef: $(SECTOR_ABSTRACT_ODB) $(SECTOR_KEYS)/abstract.key
	@echo "sector: abstract"
	@mkdir -p $(SECTOR_WORK)/logs $(SECTOR_HANDOFF_VIEWS)
	VIEW=lef FLOW_HOME=$(FLOW_HOME) ODB=$(SECTOR_ABSTRACT_ODB) RESULTS=$(SECTOR_HANDOFF_VIEWS) SDC_FILE=constraints/spf_sector.sdc \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/sector_abstract.tcl > $(SECTOR_WORK)/logs/abstract_lef.log 2>&1 || \
	  { tail -20 $(SECTOR_WORK)/logs/abstract_lef.log; exit 1; }
	grep '^sector_abstract: wrote' $(SECTOR_WORK)/logs/abstract_lef.log
sector-abstract: $(SECTOR_HANDOFF_VIEWS)/spf_sector.lef

# Top level
# The partition enters as its abstract and its hand-off Liberty views, which
# time its final database on sign-off's extraction, and their files are part
# of the keys. Every top stage reads them: synthesis the slow view, the
# floorplan the LEF, placement and every later stage the slow and fast views,
# the clock tree also the partition's clock latency beside them. The same
# views go to sign-off, the ECO, the top's own views and chip integration.
# TOP_SECTOR_VIEWS names another folder of views (the placed partition's in
# CI), which is read as it is, and no rule then rebuilds the partition.
TOP_SECTOR_VIEWS ?= $(SECTOR_HANDOFF_VIEWS)
TOP_VIEWS := $(abspath $(TOP_SECTOR_VIEWS))
TOP_SECTOR_GDS := $(if $(filter $(TOP_VIEWS),$(abspath $(SECTOR_HANDOFF_VIEWS))),$(SECTOR_ECO_RESULTS)/6_final.gds)
TOP_CONFIG := $(abspath flow/spf_top/config.mk)
TOP_WORK := $(abspath build/spf_top)
TOP_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/spf_top/base
TOP_REPORTS := $(TOP_WORK)/reports/$(PLATFORM)/spf_top/base
TOP_KEYS := $(TOP_WORK)/keys
TOP_FLOW := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) SECTOR_ABSTRACT_DIR=$(TOP_VIEWS) \
  SECTOR_GDS=$(TOP_SECTOR_GDS)
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spf_top.json"))["files"]))')
SECTOR_VIEWS := $(addprefix $(TOP_VIEWS)/spf_sector,.lef _slow.lib _fast.lib)
SECTOR_LATENCY := $(addprefix $(TOP_VIEWS)/spf_sector_,slow_latency.txt fast_latency.txt)

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-global-route top-route top-final top-eco \
  top-timing top-check top-early top-image

$(eval $(call content_key,synth,$(TOP_RTL) designs/spf_top.json flow/spf_top/config.mk constraints/spf_top.sdc \
  $(TOP_VIEWS)/spf_sector_slow.lib,$(TOP_KEYS)))
$(eval $(call content_key,floorplan,$(TOP_KEYS)/synth.key $(SECTOR_VIEWS) flow/scripts/tracks.tcl \
  flow/scripts/routing_layers.tcl flow/scripts/scan_replace.tcl flow/scripts/top_floorplan.tcl \
  flow/scripts/top_macro_place.tcl flow/scripts/top_tapcell.tcl flow/scripts/top_pdn.tcl,$(TOP_KEYS)))
$(eval $(call content_key,global_place,$(TOP_KEYS)/floorplan.key flow/scripts/top_pin_place.tcl \
  flow/scripts/top_regions.tcl flow/scripts/top_place.tcl flow/scripts/top_scan_stitch.tcl flow/scripts/top_channels.tcl \
  flow/spf_top/layer_rc.tcl,$(TOP_KEYS)))
$(eval $(call content_key,place,$(TOP_KEYS)/global_place.key flow/scripts/top_ties.tcl flow/scripts/top_repair.tcl \
  flow/scripts/macro_pin_buffers.tcl flow/scripts/connect_supplies.tcl flow/scripts/placement_report.tcl,$(TOP_KEYS)))
$(eval $(call content_key,cts,$(TOP_KEYS)/place.key flow/scripts/top_clock_trunk.tcl flow/scripts/top_cts.tcl \
  flow/scripts/top_clock_report.tcl $(SECTOR_LATENCY),$(TOP_KEYS)))
$(eval $(call content_key,global_route,$(TOP_KEYS)/cts.key flow/scripts/top_global_route.tcl flow/scripts/top_global_route_stage.tcl \
  flow/scripts/top_global_route_repair.tcl flow/scripts/top_test_hold.tcl flow/scripts/top_route_layers.tcl \
  flow/scripts/top_route_report.tcl,$(TOP_KEYS)))
$(eval $(call content_key,route,$(TOP_KEYS)/global_route.key flow/scripts/top_detail_route.tcl,$(TOP_KEYS)))
$(eval $(call content_key,final,$(TOP_KEYS)/route.key,$(TOP_KEYS)))

# The top's keys read the partition's views, so the views come first
# The fast view is written last of the Liberty views and their latency.
$(TOP_KEYS)/synth.key $(TOP_KEYS)/floorplan.key $(TOP_KEYS)/cts.key: $(TOP_VIEWS)/spf_sector.lef $(TOP_VIEWS)/spf_sector_fast.lib

# Synthesis against the partition's slow view
# The views enter by their content, through the keys, and not by their dates.
$(TOP_RESULTS)/1_synth.odb: $(TOP_KEYS)/synth.key | $(TOP_VIEWS)/spf_sector.lef $(TOP_VIEWS)/spf_sector_fast.lib
	@echo "top: synthesis"
	export TMPDIR=/tmp && $(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth
top-synth: $(TOP_RESULTS)/1_synth.odb

# Floorplan, scan flops, partitions, readout macros and power grid
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_KEYS)/floorplan.key
	@echo "top: floorplan"
	$(TOP_FLOW) do-floorplan
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Global placement and pins
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_KEYS)/global_place.key
	@echo "top: global placement"
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
top-global-place: $(TOP_RESULTS)/3_3_place_gp.odb

# Resizing, setup repair and detailed placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_KEYS)/place.key
	@echo "top: resizing, setup repair and detailed placement"
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
top-place: $(TOP_RESULTS)/3_place.odb

# Clock trunk and trees, balance and repair
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_KEYS)/cts.key
	@echo "top: clock tree"
	$(TOP_FLOW) do-4_1_cts do-4_cts
top-cts: $(TOP_RESULTS)/4_cts.odb

# Antenna cells at the partitions' pins, global routing and the repair on it
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_KEYS)/global_route.key
	@echo "top: global routing"
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/top_global_route_stage.tcl) RUN_LOG_NAME_STEM=5_1_grt_route \
	  TOP_GRT_PASS=route
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/top_global_route_repair.tcl) RUN_LOG_NAME_STEM=5_1_grt_repair
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/top_global_route_stage.tcl) RUN_LOG_NAME_STEM=5_1_grt \
	  TOP_GRT_PASS=reroute
top-global-route: $(TOP_RESULTS)/5_1_grt.odb

# Fill and detailed routing
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_KEYS)/route.key
	@echo "top: detailed routing"
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
top-route: $(TOP_RESULTS)/5_route.odb

# Final report and GDS
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_KEYS)/final.key
	@echo "top: final report and GDS"
	$(TOP_FLOW) do-finish do-gds
top-final: $(TOP_RESULTS)/6_final.gds

# Timing ECO on the routed database, in two rounds
# Each round repairs on sign-off's extraction of the database before it and
# routes the touched nets again, holding every untouched cell. On the global
# routes' estimate the ECO saw none of the hold misses that sign-off read
# (run top-t2e); on sign-off's extraction it repaired setup and those misses,
# and the next extraction showed two more (run top-t2f). The first round
# repairs setup and hold (variant eco1), the second and third hold (variants
# eco2 and eco, the top's result). In run top-hv1 the second round routed
# three nets again, and their new wires missed hold by 0.018 ns at sign-off,
# so a third round checks the second's routes. A round that changes nothing
# keeps every route and takes about ten minutes.
TOP_ECO1_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/spf_top/eco1
TOP_ECO2_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/spf_top/eco2
TOP_ECO_RESULTS := $(TOP_WORK)/results/$(PLATFORM)/spf_top/eco
TOP_LAYOUT := $(TOP_ECO_RESULTS)
TOP_ECO_SCRIPTS := flow/scripts/top_eco.tcl flow/scripts/top_test_hold.tcl flow/scripts/lockup_hold.tcl flow/scripts/eco_place.tcl \
  flow/scripts/macro_pin_buffers.tcl flow/scripts/connect_supplies.tcl flow/scripts/top_route_layers.tcl \
  flow/scripts/kept_buffers.tcl
$(eval $(call content_key,eco1,$(TOP_KEYS)/final.key $(TOP_ECO_SCRIPTS) signoff/spf_top.toml,$(TOP_KEYS)))
$(eval $(call content_key,eco2,$(TOP_KEYS)/eco1.key,$(TOP_KEYS)))
$(eval $(call content_key,eco,$(TOP_KEYS)/eco2.key,$(TOP_KEYS)))

# top_eco_round VARIANT FROM_RESULTS REPAIR
# The variant's results are removed first, so that a round that stops leaves
# no earlier database for sign-off to read: the second round of release-1.0's
# resumed run stopped, and sign-off then read the variant's database of the
# run before.
define top_eco_round
	@echo "top: sign-off's extraction of $(2)"
	signoff run signoff/spf_top.toml -D top_results=$(2) -D sector_views=$(TOP_VIEWS) --only parasitics \
	  -j $(NUM_CORES) --out $(TOP_WORK)/$(1)_extraction
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  test -s $(TOP_WORK)/$(1)_extraction/parasitics/$$corner.spef || \
	    { echo "top: no $(TOP_WORK)/$(1)_extraction/parasitics/$$corner.spef"; exit 1; }; done
	@echo "top: timing ECO, variant $(1)"
	@rm -rf $(TOP_WORK)/results/$(PLATFORM)/spf_top/$(1)
	@mkdir -p $(TOP_WORK)/results/$(PLATFORM)/spf_top/$(1)
	$(TOP_FLOW) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/scripts/top_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(2)/6_final.odb TOP_ECO_REPAIR=$(3) \
	  ECO_SPEF_SLOW=$(TOP_WORK)/$(1)_extraction/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(TOP_WORK)/$(1)_extraction/parasitics/fast_1p32V_m40C.spef
	cp $(2)/5_route.sdc $(2)/1_2_yosys.v $(2)/1_2_yosys.sdc $(TOP_WORK)/results/$(PLATFORM)/spf_top/$(1)/
	$(TOP_FLOW) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds
endef
$(TOP_ECO1_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(TOP_KEYS)/eco1.key
	$(call top_eco_round,eco1,$(TOP_RESULTS),timing)
$(TOP_ECO2_RESULTS)/6_final.gds: $(TOP_ECO1_RESULTS)/6_final.gds $(TOP_KEYS)/eco2.key
	$(call top_eco_round,eco2,$(TOP_ECO1_RESULTS),hold)
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO2_RESULTS)/6_final.gds $(TOP_KEYS)/eco.key
	$(call top_eco_round,eco,$(TOP_ECO2_RESULTS),hold)
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# Timing at placement, one corner a session
# Setup is read at the slow corner and hold at the fast one, in func mode.
TOP_LIBS_slow := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(TOP_VIEWS)/spf_sector_slow.lib
TOP_LIBS_fast := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(TOP_VIEWS)/spf_sector_fast.lib
TOP_TIMING = TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_SDC=constraints/spf_top.sdc SPF_MODE=func FLOW_HOME=$(FLOW_HOME) \
  LAYER_PARASITICS_FILE=$(abspath flow/spf_top/layer_rc.tcl) \
  openroad -no_init -exit -threads $(NUM_CORES) flow/spf_top/timing_report.tcl
top-timing: $(TOP_RESULTS)/3_place.odb
	TOP_LIBS="$(TOP_LIBS_slow)" TOP_REPORT=$(TOP_REPORTS)/3_place_func_slow.rpt $(TOP_TIMING) \
	  > $(TOP_WORK)/timing_slow.log 2>&1 || { tail -20 $(TOP_WORK)/timing_slow.log; exit 1; }
	TOP_LIBS="$(TOP_LIBS_fast)" TOP_REPORT=$(TOP_REPORTS)/3_place_func_fast.rpt $(TOP_TIMING) \
	  > $(TOP_WORK)/timing_fast.log 2>&1 || { tail -20 $(TOP_WORK)/timing_fast.log; exit 1; }
	@grep -H "WNS" $(TOP_REPORTS)/3_place_func_slow.rpt $(TOP_REPORTS)/3_place_func_fast.rpt

# Supply sources for sign-off's IR-drop run
# The chip's TopMetal2 straps alternate VDD and VSS every 50 um (integration
# notes, Power grid), so each net is fed every 100 um where they cross the
# block's TopMetal1 straps. The offset of the first strap is assumed.
.PHONY: top-power-sources
top-power-sources: $(TOP_RESULTS)/2_floorplan.odb
	ODB=$< SOURCES=signoff/spf_top.power.toml TOP_CHIP_STRAP_PITCH=50 TOP_CHIP_STRAP_OFFSET=25 \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/top_power_sources.tcl

# Checks on the placed database
top-check: $(TOP_RESULTS)/3_place.odb
	PLACED_ODB=$< SDC_FILE=constraints/spf_top.sdc CHECK_LIBS="$(filter-out %sg13g2_stdcell_slow_1p08V_125C.lib,$(TOP_LIBS_slow))" $(CHECK_PLACED)

# Constraints and taps before routing
top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/spf_top.toml --early $< -j $(NUM_CORES)

# Layout picture, of the placed database unless TOP_IMAGE_ODB names another
TOP_IMAGE ?= $(TOP_WORK)/spf_top_placed.png
TOP_IMAGE_ODB ?= $(TOP_RESULTS)/3_place.odb
top-image: $(TOP_IMAGE_ODB)
	ODB=$< IMAGE=$(TOP_IMAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/scripts/save_image.tcl

# Outline from the synthesized areas
SECTOR_SYNTH_STAT := $(SECTOR_WORK)/reports/$(PLATFORM)/spf_sector/base/synth_stat.txt
TOP_SYNTH_STAT ?= $(TOP_REPORTS)/synth_stat.txt
sector-outline: $(SECTOR_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.odb
	FLOW_HOME=$(FLOW_HOME) python3 scripts/outline.py $(SECTOR_SYNTH_STAT) $(TOP_SYNTH_STAT)

# Checks on the placed database
CHECK_PLACED = FLOW_HOME=$(FLOW_HOME) SPF_MODE=flow openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/check_placed.tcl
sector-check: $(SECTOR_RESULTS)/3_3_place_gp.odb
	PLACED_ODB=$< SDC_FILE=constraints/spf_sector.sdc $(CHECK_PLACED)

CHECK_FLOORPLAN = CONFIG=$(SECTOR_CONFIG) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl
sector-check-floorplan: $(SECTOR_RESULTS)/3_place.odb
	PLACED_ODB=$< $(CHECK_FLOORPLAN)

# Bad inputs
# Each case must make its check fail with the message given.
SELFTEST := tests/cases/flow_check
define expect_failure
	@if $(2) > $(SECTOR_WORK)/selftest.log 2>&1; then echo "selftest: passed where it must fail: $(1)"; exit 1; fi
	@grep -q -- "$(1)" $(SECTOR_WORK)/selftest.log || { echo "selftest: no '$(1)' in $(SECTOR_WORK)/selftest.log"; exit 1; }
	@echo "selftest: failed as expected with '$(1)'"
endef
GLOBAL_PLACED := PLACED_ODB=$(SECTOR_RESULTS)/3_3_place_gp.odb
sector-selftest: $(SECTOR_RESULTS)/3_3_place_gp.odb
	$(call expect_failure,unconstrained endpoints,$(GLOBAL_PLACED) SDC_FILE=$(SELFTEST)/no_output_delay.sdc $(CHECK_PLACED))
	$(call expect_failure,matches nothing,$(GLOBAL_PLACED) SDC_FILE=$(SELFTEST)/unmatched_port.sdc $(CHECK_PLACED))
	$(call expect_failure,overlap,$(GLOBAL_PLACED) SDC_FILE=constraints/spf_sector.sdc CHECK_EDIT=$(SELFTEST)/bank_overlap.tcl $(CHECK_PLACED))
	$(call expect_failure,not on a POWER net,$(GLOBAL_PLACED) SDC_FILE=constraints/spf_sector.sdc CHECK_EDIT=$(SELFTEST)/bank_supply_open.tcl $(CHECK_PLACED))

sector-selftest-floorplan: $(SECTOR_RESULTS)/3_place.odb
	$(call expect_failure,orientation,PLACED_ODB=$< CHECK_EDIT=$(SELFTEST)/bank_flipped.tcl $(CHECK_FLOORPLAN))
	$(call expect_failure,no scan chain,PLACED_ODB=$< CHECK_EDIT=$(SELFTEST)/chains_unstitched.tcl $(CHECK_FLOORPLAN))

# Constraints and taps before routing
sector-early: $(SECTOR_RESULTS)/3_3_place_gp.odb
	signoff run signoff/spf_sector.toml --early $< -j $(NUM_CORES) --out $(CI_OUT)/spf_sector.early

# Layout picture
sector-image: $(SECTOR_RESULTS)/3_place.odb
	ODB=$< IMAGE=$(SECTOR_WORK)/spf_sector_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/scripts/save_image.tcl

# Continuous integration
# Function of both levels, the partition through placement with its own checks
# and their bad inputs, the constraints of both levels before routing, and the
# strict antenna check's bad inputs. The top's early run reads its synthesized
# netlist, which needs the partition's abstract.
CI_OUT := build/ci
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
.PHONY: ci ci-function-top ci-function-sector top-early-synth
ci-function-top:
	signoff run signoff/spf_top.toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) --out $(CI_OUT)/spf_top

ci-function-sector:
	signoff run signoff/spf_sector.toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) --out $(CI_OUT)/spf_sector

# The top's early run synthesizes it against views of the placed partition,
# in a work folder of its own, so that CI needs no routed partition.
SECTOR_EARLY_VIEWS := $(SECTOR_WORK)/early_views
TOP_EARLY_WORK := $(abspath $(CI_OUT)/spf_top_synth)
$(SECTOR_EARLY_VIEWS)/spf_sector.lef: $(SECTOR_RESULTS)/3_place.odb $(SECTOR_KEYS)/place.key \
  flow/scripts/sector_abstract.tcl flow/scripts/pin_order.tcl flow/spf_sector/bands.tcl constraints/spf_sector.sdc
	@echo "sector: views of the placed partition"
	@mkdir -p $(SECTOR_EARLY_VIEWS)
	for view in slow typ fast lef; do \
	  VIEW=$$view FLOW_HOME=$(FLOW_HOME) ODB=$< RESULTS=$(SECTOR_EARLY_VIEWS) SDC_FILE=constraints/spf_sector.sdc \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/sector_abstract.tcl \
	    > $(SECTOR_EARLY_VIEWS)/abstract_$$view.log 2>&1 || { tail -20 $(SECTOR_EARLY_VIEWS)/abstract_$$view.log; exit 1; }; \
	done

$(SECTOR_EARLY_VIEWS)/spf_sector_fast.lib: $(SECTOR_EARLY_VIEWS)/spf_sector.lef

top-early-synth: $(SECTOR_EARLY_VIEWS)/spf_sector.lef
	$(MAKE) --no-print-directory top-synth TOP_SECTOR_VIEWS=$(SECTOR_EARLY_VIEWS) TOP_WORK=$(TOP_EARLY_WORK)
	signoff run signoff/spf_top.toml --early $(TOP_EARLY_WORK)/results/$(PLATFORM)/spf_top/base/1_2_yosys.v \
	  -D top_results=$(TOP_EARLY_WORK)/results/$(PLATFORM)/spf_top/base -D sector_views=$(SECTOR_EARLY_VIEWS) \
	  -j $(NUM_CORES) --out $(CI_OUT)/spf_top.early

ci: sector-check ci-function-top ci-function-sector sector-selftest sector-early \
  sector-check-floorplan sector-selftest-floorplan top-early-synth xcheck measures-selftest-antenna
	@echo "ci: every check passed"

# Four-state reset check
.PHONY: xcheck
xcheck:
	scripts/xcheck.sh

# Further targets
include $(sort $(wildcard mk/*.mk))
