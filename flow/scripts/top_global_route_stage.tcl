# spf_top global-routing stage
#
# The flow's stage is kept up to the guides, with the clock trunk routed
# first. TOP_GRT_PASS route takes the tree's database through the
# preparation hook. The repair on the routes follows in a session of its own
# (top_global_route_repair.tcl), and TOP_GRT_PASS reroute then routes its
# database again from the start. Power recovery is left out, and antennas
# are repaired after the detailed router.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
set pass [expr {[info exists ::env(TOP_GRT_PASS)] ? $::env(TOP_GRT_PASS) : "route"}]
if {$pass eq "route"} {
  load_design 4_cts.odb 4_cts.sdc
  source_step_tcl PRE GLOBAL_ROUTE
} elseif {$pass eq "reroute"} {
  load_design 5_1_grt_repaired.odb 5_1_grt_repaired.sdc
  source [file join [file dirname [info script]] top_route_layers.tcl]
} else {
  error "top_global_route_stage: TOP_GRT_PASS must be route or reroute, not $pass"
}
log_cmd pin_access

# Route the clock trunk ahead of the other nets
# In the congestion rounds the router gave up the trunk's straight path
# through the bridge and the distributor's west edge and sent a trunk
# segment round through a channel and the south strip: 6.5 mm of guides for
# 494 um (run top-x1) and 10.5 mm for 810 um (run top-s1), 1.6 ns late at the
# fast corner and -1.4 ns of hold behind it. The trunk's nets, those that a
# trunk buffer drives, are routed first on their own, keep those guides,
# and sit out the routing of the other nets.
set block [ord::get_db_block]
set trunk {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} {
      lappend trunk $net
    }
  }
}
if {[llength $trunk] == 0} {
  error "top_global_route_stage: no net driven by a clock_trunk_ buffer"
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $trunk} continue
  $net setSpecial
  lappend held $net
}
log_cmd global_route -congestion_iterations 10 -allow_congestion
set dbu [$block getDbUnitsPerMicron]
set trunk_guides {}
foreach net $trunk {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend trunk_guides [list $net [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  set span [$net getTermBBox]
  puts [format "top_global_route_stage: trunk net %s, %.1f um of guides for a %.1f um half perimeter" \
    [$net getName] [expr {$length / double($dbu)}] [expr {([$span dx] + [$span dy]) / double($dbu)}]]
  if {[llength [$net getGuides]] == 0} {
    error "top_global_route_stage: trunk net [$net getName] has no guides"
  }
  $net setSpecial
}
foreach net $held {
  $net clearSpecial
}
puts "top_global_route_stage: [llength $trunk] trunk nets routed first, [llength $held] nets after them"
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set bare {}
foreach net $trunk {
  $net clearSpecial
  if {[llength [$net getGuides]] == 0} {
    lappend bare $net
  }
}
set restored 0
foreach entry $trunk_guides {
  lassign $entry net layer via_layer x0 y0 x1 y1 congested
  if {$net ni $bare} continue
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  incr restored
}
puts "top_global_route_stage: $restored trunk guides restored after the second route"

if {$pass eq "route"} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_route.sdc
} else {
  set_propagated_clock [all_clocks]
  log_cmd estimate_parasitics -global_routing
  source [file join $::env(SCRIPTS_DIR) "write_ref_sdc.tcl"]
  write_guides $::env(RESULTS_DIR)/route.guide
  source_step_tcl POST GLOBAL_ROUTE
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
