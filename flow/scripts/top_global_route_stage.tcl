# spf_top global-routing stage
#
# The flow's own stage routes the modified nets again after its power
# recovery without -allow_congestion, so it stops on any overflow that the
# first global route hands on (GRT-0116, run top-r5). This stage keeps the
# flow's steps up to the guides and leaves out the repair and power recovery
# after global routing. Antennas are repaired after the detailed router.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE
log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing

source [file join $::env(SCRIPTS_DIR) "write_ref_sdc.tcl"]
write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
