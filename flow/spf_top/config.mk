# spf_top implementation settings

export DESIGN_NAME = spf_top
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
PROJECT_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export NUM_CORES = 4

# Sources
# The RTL files are listed once, in the design description. The partition's own
# module is left out, so that its abstract's Liberty view stands for it.
TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/spf_top.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/spf_sector.sv,$(TOP_RTL)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/spf_top.sdc
export SPF_MODE = flow
export SYNTH_HDL_FRONTEND = slang

# Partition abstract, one Liberty view per corner
export SECTOR_ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/spf_sector/handoff_views

# Readout and bank macros from the PDK's SRAM release
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
READOUT_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
BANK_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(READOUT_SRAM).lef $(SECTOR_ABSTRACT_DIR)/spf_sector.lef
# The partition's GDS lies with its final database, apart from the views.
# Views taken before the partition has its own GDS leave its cell empty in
# the top's GDS, which is then for inspection only.
export SECTOR_GDS ?= $(wildcard $(SECTOR_ABSTRACT_DIR)/6_final.gds)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(READOUT_SRAM).gds $(SECTOR_GDS)
export GDS_ALLOW_EMPTY = $(if $(SECTOR_GDS),,spf_sector)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(READOUT_SRAM)_slow_1p08V_125C.lib $(SECTOR_ABSTRACT_DIR)/spf_sector_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(READOUT_SRAM)_fast_1p32V_m55C.lib $(SECTOR_ABSTRACT_DIR)/spf_sector_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps against the slow corner, where the period must be met. The
# bank macro's view lets the reader resolve the partition's bank wrapper,
# which is read but not used.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS) \
  $(SRAM_DIR)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib

# Synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# Outline
# The core is the specification's 6,379 x 1,823 um on the site grid: 13,290
# sites of 0.48 um (6,379.20 um) by 482 rows of 3.78 um (1,821.96 um).
# Middle band: 4 partitions x 1,570.00 + 3 channels x 29.76 (62 sites, the
# widest under 30 um) = 6,369.28 um, centred with 4.96 um to each core edge.
# The south strip takes 79 rows (298.62 um: readout macros 191.34, halo 5,
# a band of 82.28 um and 20 um kept free below the partitions), and
# the north strip the remaining 1,821.96 - 298.62 - 1,400 = 123.34 um (100 um
# and 23 um kept free). The die adds 3 rows (11.34 um) north and south and
# 87 sites (41.76 um) west and east, which makes it 6,462.72 x 1,844.64 um,
# 3.5:1 to 0.1%.
export DIE_AREA = 0 0 6462.72 1844.64
export CORE_AREA = 41.76 11.34 6420.96 1833.30
export TOP_CHANNEL = 29.76
export TOP_SOUTH_STRIP = 298.62
# Gap between the readout macros for the pair_ pins and output registers
export TOP_RAM_GAP = 200.16
# Keep-out of standard-cell rows around the partitions and macros
export TOP_MACRO_HALO = 5.0

# Floorplan
export MAKE_TRACKS = $(PROJECT_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_SCRIPTS)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/top_macro_place.tcl
export TAPCELL_TCL = $(PROJECT_SCRIPTS)/top_tapcell.tcl
export PDN_TCL = $(PROJECT_SCRIPTS)/top_pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/top_pin_place.tcl

# Placement
# The top's scan chains are stitched by location once top_place.tcl has
# settled each cell in its strip.
# Placement regions hold each partition's own stages over or under it, the
# AXI slave and the register bridge at the west end, and the distributor,
# the merger and the readout logic near the centre, for global placement
# only. Tie cells are then regrouped beside the pins they drive.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_SCRIPTS)/top_regions.tcl
export TOP_BRIDGE_SIDE = west
export POST_GLOBAL_PLACE_TCL = $(PROJECT_SCRIPTS)/top_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_SCRIPTS)/top_ties.tcl
# Timing-driven placement crashed with RSZ-2008 at an overflow of 0.63
# with the regions in place, and again at 0.30 once the bus registers' logic
# joined the bridge (run top-r2, with GPL_KEEP_OVERFLOW = 0 too), so its net
# reweighting runs at 0.35 and 0.15.
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {35 15}
export POST_RESIZE_TCL = $(PROJECT_SCRIPTS)/top_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
# The global placer pressed the distributor's cells to 90-100% in 30 to 60 um
# windows at its region's edges and under the stub pins (runs top-r3 and
# top-r5). One site of padding at legalization (run top-r5) moved the crowding
# instead of relieving it: 48 global-route overflows, against 2 without it
# (run top-x1), so legalization pads nothing. TOP_SPREAD = 1 spreads the
# cells once the regions are released (see top_ties.tcl): it took the
# overflow to none (run top-t2), against 2 without it (run top-t1), but
# moved cells 360 um on average. With the bridge at the west end both end
# global routing with no overflow (runs top-a1 and top-a2). The repair on
# top-a2's routes stopped in the router (GRT-0183), so the spread stays off.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TOP_SPREAD = 0
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(PROJECT_SCRIPTS)/placement_report.tcl

# Wire parasitics
# The platform's layer values are a correlation on small designs. On top-a1
# they gave Metal5 0.086 fF/um where sign-off's extraction reads 0.247, so
# the repair after global routing saw -0.036 ns and sign-off -1.452 ns on
# the sector decode's long nets. The file holds values fitted to sign-off's
# extraction of a routed top (scripts/rc_fit.py).
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Repair margins
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05

# Scan chains and clock branches
# Cells west of TOP_WEST_END in the north strip hang from the trunk's west
# end, the first branch that chain 16 leaves. No chain may end on the
# first stage of a synchronizer.
export TOP_WEST_END = 800
export TOP_SYNC_FIRST_STAGES = u_core_reset.stage1$$* u_axi_reset.stage1$$* u_axi.core_seen$$* u_bridge.axi_seen$$*

# Clock tree
# The hook lays a trunk east along the north strip, with a buffer every
# TOP_TRUNK_STEP um, taps it for the partitions' clock pins and the top's
# branches, and the tree builder works below the taps only. Leaf clusters
# take at most 8 sinks, the kit's fanout limit. Repair waits for the
# balancing hook, which reads the SDC again so that the port budgets
# follow the tree.
export TOP_TRUNK_BUFFER = sg13g2_buf_8
export TOP_TAP_BUFFER = sg13g2_buf_8
export TOP_TRUNK_STEP = 400
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(PROJECT_SCRIPTS)/top_clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT_SCRIPTS)/top_cts.tcl
# Partition clock latency, as corner and ns pairs, where the views' own
# figure is not to be used
export TOP_SECTOR_LATENCY ?=

# Routing layers
# TopMetal1 is in the router's layer list only so that Metal5 over the
# readout macros and the partitions' Metal5 bands counts as capacity. The
# global-route hook gives it no capacity, so no signal uses it.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Global routing
# The hook lowers the layer derates, takes the clock nets' non-default rules
# off and puts antenna diodes at the partitions' pins.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/top_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/top_route_report.tcl
# The strips reach no overflow in the stock 30 rounds, and did in 60 (run
# top-r2). Any overflow left stops the stage. With the register bridge at
# the west end, the sector decode's ranges written over the configuration
# bus and the answers chained from port to port, global routing ended with
# no overflow without -allow_congestion (runs top-a1 and top-a2).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
# The repair on the global routes runs in a session of its own
# (flow/scripts/top_global_route_repair.tcl), with the test ports held as in
# the tree's repair, and the routing stage then routes the repaired
# database again.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed routing and fill
# The platform's list has decap cells, which are left out. Fill comes after
# routing, so that the antenna repair after the router can place diodes.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The router's layer list reaches TopMetal1 for global routing, and the hook
# ends it at Metal5 for detailed routing.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_SCRIPTS)/top_detail_route.tcl
# Run top-r3 reached 4 violations in round 28 and kept them for 15 more
# rounds of about 14 minutes each, so the router stops after round 32 and
# leaves what is left to the report.
export DETAILED_ROUTE_END_ITERATION = 32

# Hold at the test and reset ports
# At a hold margin of 0.05 ns one input path read met in the ECO and
# -0.157 ns at sign-off (run top-a1f), so paths from the test and reset
# ports get 0.2 ns more, after global routing and in the ECO.
export TOP_PORT_HOLD_MARGIN = 0.2
# The aligner and readout inputs get 0.1 ns more after global routing and in
# the ECO: at 0.05 ns, eight stub inputs missed hold by up to 0.017 ns at
# sign-off (run top-r2a).
export TOP_INPUT_HOLD_MARGIN = 0.1

# Timing ECO on the routed database (make top-eco, outside the top's result)
# TOP_ECO_REPAIR = hold repairs hold only.
export TOP_ECO_REPAIR = hold
export TOP_ECO_HOLD_MARGIN = 0.05
