# spf_top clock report

# The caller sets report_title and has the taps and the handshake
# registers at hand. Each call appends a section to 4_cts_top.rpt.
set report_file $::env(REPORTS_DIR)/4_cts_top.rpt
puts "top_clock_report: $report_title into $report_file"
sta::worst_slack_cmd max
set report [open $report_file a]
puts $report "== $report_title"

# List each tap's arrival at its registers
# For a partition tap the arrival is its clock pin's plus the partition's
# own latency, which is when the partition's registers see the clock.
puts $report [format "%-10s %6s %8s %8s %8s %8s" tap sinks slow_mean slow_max fast_mean fast_max]
set means [dict create]
dict for {tap entry} $taps {
  lassign $entry inst pins
  set row [list $tap [llength $pins]]
  foreach corner {slow fast} {
    set times {}
    foreach name $pins {
      set pin [get_pins $name]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
    }
    if {[llength $times] == 0} {
      error "top_clock_report: no clock arrival at the $corner corner below tap $tap"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest [tcl::mathfunc::max {*}$times]
    if {[string match sector* $tap]} {
      set latency [sector_latency_at [lindex $pins 0] $corner]
      set mean [expr {$mean + $latency}]
      set latest [expr {$latest + $latency}]
      puts $report [format "%s: partition latency %.3f ns behind %s (%s)" $tap $latency [lindex $pins 0] $corner]
    }
    dict set means $corner $tap $mean
    lappend row $mean $latest
  }
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" {*}$row]
}

# Give the spread of the core_clk branches and the bridge skew
foreach corner {slow fast} {
  set core [dict filter [dict get $means $corner] key {[swn]*}]
  set values [dict values $core]
  puts $report [format "%s: core_clk branches from %.3f to %.3f ns, spread %.3f ns" $corner \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  set core_mean [mean_arrival $handshake $corner]
  set axi_mean [dict get $means $corner axi]
  puts $report [format "%s: bridge core side %.3f ns, axi_clk registers %.3f ns, skew %.3f ns" $corner \
    $core_mean $axi_mean [expr {$axi_mean - $core_mean}]]
}

# Give the registers' spread as sign-off's helper sees it
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner {slow fast} {
    set times [lsort -real [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e9}}]]
    if {[llength $times] == 0} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%s %s: %d registers, latency min %.3f mean %.3f max %.3f ns" \
      $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end]]
  }
}

# Summarize functional setup and hold at both corners
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach scene {slow fast} {
  puts $report [format "%s: setup WNS %.3f TNS %.3f ns, hold WNS %.3f TNS %.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $report

# Append the worst functional paths
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report_file
unset_case_analysis [get_ports {scan_en test_mode}]
