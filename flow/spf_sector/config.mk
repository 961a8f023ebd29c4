# Sector partition flow settings

SECTOR_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SECTOR_FLOW_DIR)/../..)
PROJECT_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = spf_sector
export PLATFORM = ihp-sg13g2

# Sources
# The partition's RTL files are listed once, in its design description.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/spf_sector.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/spf_sector.sdc
export SPF_MODE = flow

# Bank macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Repair sees setup at the slow corner and hold at both. Synthesis maps
# against the slow corner, where the period must be met.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# ABC's area script gave faster logic than its speed script on this kit.
# Hierarchy is kept for cell counts by module.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# Outline
# Utilization is the standard-cell area of both levels with scan flops, plus
# all 18 macros, over the top's core ('make sector-outline' prints the sums
# from the synthesis reports).
#   partition cells: 1,182,003 um2 from its synth_stat.txt, less 4 banks of
#     96,266.63 um2 (LEF), is 796,936 um2. Its 10,703 flops grow by
#     155,356 um2 as scan flops (Liberty), so 952,292 um2.
#   top cells: 332,718 um2 outside the partitions and readout macros, and
#     396,396 um2 with its 4,387 flops as scan flops.
#   macros: 16 x 96,266.63 + 2 x 150,102.40 = 1,840,471 um2.
#   core: (4 x 952,292 + 396,396 + 1,840,471) / 0.52 = 11.63 mm2, which is
#     6,379 x 1,823 um at 3.5:1.
# The 100 um north strip and 280 um south strip leave a 1,443 um middle band.
# Four partitions with three 30 um channels get (6,379 - 90) / 4 = 1,572 um
# each, and with 20 um kept free along both strips a partition is
# 1,443 - 40 = 1,403 um tall. Both are rounded down to 10 um.
export SECTOR_WIDTH = 1570
export SECTOR_HEIGHT = 1400
export SECTOR_CORE_MARGIN = 10
export DIE_AREA = 0 0 $(SECTOR_WIDTH) $(SECTOR_HEIGHT)
export CORE_AREA = $(SECTOR_CORE_MARGIN) $(SECTOR_CORE_MARGIN) \
  $(shell expr $(SECTOR_WIDTH) - $(SECTOR_CORE_MARGIN)) \
  $(shell expr $(SECTOR_HEIGHT) - $(SECTOR_CORE_MARGIN))

# Floorplan
# Scan flops replace plain flops before the power grid, which scan_replace
# can't run beside.
export MAKE_TRACKS = $(PROJECT_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_SCRIPTS)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(PROJECT_SCRIPTS)/sector_pins.tcl

# Macro placement
# Channel between the pin edges of a facing pair, and keep-out halo
export SECTOR_BANK_CHANNEL = 70
export SECTOR_BANK_HALO = 10
# Global-routing gcell (15 Metal2 pitches of 0.48 um, as the router's grid
# fell in run sector-c1), to which the banks' pin edges are aligned
export SECTOR_GCELL = 7.2
export MACRO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/sector_macros.tcl
export MACRO_PLACE_HALO = $(SECTOR_BANK_HALO) $(SECTOR_BANK_HALO)
export SECTOR_MAX_UTILIZATION = 70

# Power grid
export PDN_TCL = $(PROJECT_SCRIPTS)/sector_pdn.tcl

# Wire parasitics
# The platform's layer values are a correlation on small designs. On
# sector-eco2 they gave Metal5 0.086 fF/um where sign-off's extraction reads
# 0.211, and Metal2 and Metal3 five and three times the resistance. The
# file holds values fitted to sign-off's extraction of the routed partition
# (scripts/rc_fit.py).
export LAYER_PARASITICS_FILE = $(SECTOR_FLOW_DIR)/layer_rc.tcl

# Placement
# Chains are stitched and tie cells shared by location once the cells have
# a rough place.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_SCRIPTS)/sector_global_place.tcl
# The banks' data and address pins get buffers of their own before the
# placement's repair.
export PRE_RESIZE_TCL = $(PROJECT_SCRIPTS)/sector_pin_buffers.tcl
export POST_RESIZE_TCL = $(PROJECT_SCRIPTS)/placement.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(PROJECT_SCRIPTS)/placement_report.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks and the trunk from the north pin gets a buffer every
# 100 um. Repair waits for the hook, which reads the SDC again so that the
# port budgets follow the tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export SECTOR_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT_SCRIPTS)/sector_cts.tcl
export HOLD_SLACK_MARGIN = 0.04
# A leaf buffer further than this from the middle of its registers moves
# there after the tree is built (see the hook).
export SECTOR_LEAF_DISTANCE = 60

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/sector_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/sector_route_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Repair after global routing is left to the ECO stage on the extracted
# wires. Its incremental routes found no room under the north Metal4 band
# and stopped the stage (GRT-0232 in run sector-r5), while the tree's
# repair had met setup and hold at placement.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing and fill
# The platform's list has decap cells, which are left out. Fill comes after
# routing, because the antenna repair after the router must place diodes
# (with fill placed first it failed with DPL-0036 in run sector-r3).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
