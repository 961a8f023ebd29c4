# spf_top timing at one corner

# Usage: openroad -exit flow/spf_top/timing_report.tcl, with TOP_ODB, TOP_SDC,
# TOP_LIBS (the corner's Liberty files), TOP_REPORT and SPF_MODE set.
foreach name {TOP_ODB TOP_SDC TOP_LIBS TOP_REPORT SPF_MODE} {
  if {![info exists ::env($name)]} {
    error "timing_report: $name is not set"
  }
}

# Load one corner only
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
puts "timing_report: $::env(TOP_ODB) in mode $::env(SPF_MODE)"

# Summarize setup and hold
set report $::env(TOP_REPORT)
set summary [open $report w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary

# List the worst endpoints and paths of every group
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing_report: wrote $report"
