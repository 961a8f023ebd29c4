# Timing after placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
puts "placement_report: writing $report"

# Take the project's wire values again
# The flow's detailed-placement step reads the platform's values after
# loading the design.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Summarize setup at the slow corner and hold at the fast one
set summary [open $report w]
puts $summary "setup WNS [format %.3f [sta::worst_slack -max -scene slow]] ns (slow)"
puts $summary "setup TNS [format %.3f [sta::total_negative_slack -max -scene slow]] ns (slow)"
puts $summary "hold WNS [format %.3f [sta::worst_slack -min -scene fast]] ns (fast)"
puts $summary "hold TNS [format %.3f [sta::total_negative_slack -min -scene fast]] ns (fast)"
close $summary

# List the worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report
