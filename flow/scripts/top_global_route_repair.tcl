# spf_top repair on the global routes
#
# The routing stage routes the trunk's nets while every other net is special
# and the others while the trunk's are. Its router then holds no trunk net,
# and an incremental route in that session crashed on a trunk net (signal 11
# in addDirtyNet, runs top-a1 and top-a2). In a session of its own the router
# takes every net's routes from the database's guides for the repair, but
# its incremental route of the repaired nets stopped on a small net in the
# distributor (GRT-0183, heap underflow in the 3D maze router, runs top-a1
# and top-a2, with and without -allow_congestion). The repaired database is
# therefore routed again from the start by the routing stage.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_route.odb 5_1_grt_route.sdc
source [file join [file dirname [info script]] top_route_layers.tcl]
source [file join [file dirname [info script]] top_channels.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Load the routes
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew, capacitance, setup and hold
# Setup is repaired with the test ports at their functional values, hold
# with them free and then in shift mode.
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  repair_design_helper
  set test_ports [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_ports
  puts "top_global_route_repair: repairing setup"
  repair_timing_helper -setup
  unset_case_analysis $test_ports
  puts "top_global_route_repair: repairing hold with a margin of $::env(HOLD_SLACK_MARGIN) ns"
  source [file join [file dirname [info script]] top_test_hold.tcl]
  top_repair_test_hold $::env(HOLD_SLACK_MARGIN) $::env(TOP_PORT_HOLD_MARGIN) $::env(TOP_INPUT_HOLD_MARGIN)
}
top_clear_channels
log_cmd detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb

# Hand on the constraints as they were loaded
# The hold repair at the test and reset ports changes port delays and
# exceptions in the session, which the later stages must not read.
file copy -force $::env(RESULTS_DIR)/5_1_grt_route.sdc $::env(RESULTS_DIR)/5_1_grt_repaired.sdc
