# Partition timing repair after the clock tree

# Move each clock gate's root buffer beside the gate
# The tree builder puts the root buffer of a gated branch at its sinks, so
# the gate, the kit's only size, drove the whole wire to it: 0.25 pF and
# 1.5 ns at the slow corner in the bin writer (run sector-r5 at global
# route, 1.99 ns of register clock spread). The buffer is legalized with the
# repair buffers below.
set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} continue
  lassign [$gate getLocation] x y
  set buffer [lindex $loads 0]
  $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "sector_cts: moved $moved gated root buffers beside their gates"

# Move each leaf buffer to its registers
# The tree builder lays an H-tree over a branch's whole sink region and puts
# each leaf buffer at a grid point of it. A bin-writer slot's 38 registers
# span 787 by 393 um, and one leaf buffer sat 342 um from its five sinks:
# its routed net of 1,882 um gave 477 ps of clock slew at typical, against
# 150 ps (sign-off of run sector-rc). A leaf buffer further than
# SECTOR_LEAF_DISTANCE um from the middle of its sinks' box moves there,
# and its parent net, which has a single load per buffer, takes the length.
set leaf_limit [expr {round($::env(SECTOR_LEAF_DISTANCE) * [$block getDbUnitsPerMicron])}]
set leaves 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_* [$buffer getName]]} continue
  set output [$buffer findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    set sink [$iterm getInst]
    if {![[$sink getMaster] isSequential]} {
      set leaf 0
      break
    }
    set box [$sink getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || [llength $xs] == 0} continue
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$buffer getLocation] x y
  if {abs($x - $cx) + abs($y - $cy) <= $leaf_limit} continue
  $buffer setLocation [expr {$cx - [[$buffer getMaster] getWidth] / 2}] $cy
  $buffer setPlacementStatus PLACED
  incr leaves
}
puts "sector_cts: moved $leaves leaf buffers to their registers"
source [file join [file dirname [info script]] clock_sinks.tcl]
rehang_clock_sinks 200 120 8
detailed_placement
estimate_parasitics -placement

# Count the port budgets from the built tree
# The SDC times every port from the mean clock arrival at the registers,
# which it can only find once the tree is built and it is read again. The
# flow has unset SDC_FILE in this stage, so the path comes as SECTOR_SDC_FILE.
set ::clock_tree_built 1
puts "sector_cts: reading $::env(SECTOR_SDC_FILE) against the built tree"
source $::env(SECTOR_SDC_FILE)

# Advance the bank clocks
# The tree builder puts the banks on a macro tree and pads it with chains of
# delay buffers up to the registers' latency. Their read data then has about
# 2 ns for wire and the check units' registers after a 6 ns access, and
# their address and data inputs need about 1 ns of hold, which repair adds
# as delay cells that cost setup again (run sector-r1 at global route: -0.51
# ns on read data, -0.49 ns on addresses). Each bank clock pin is moved up
# its delay chain to the first net that arrives 0.5 ns ahead of the
# registers' mean at the slow corner, and the unused end of the chain is
# removed.
set block [ord::get_db_block]
set advance 0.5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_times {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set time [get_property $pin arrival_max_rise]
  if {[string is double -strict $time] && abs($time) < 1e6} {
    lappend register_times $time
  }
}
set target [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - $advance}]
puts [format "sector_cts: bank clocks to arrive by %.3f ns at the slow corner" $target]

proc clock_net_arrival {net} {
  set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
  return [get_property $driver arrival_max_rise]
}
proc chain_input_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![regexp {(^|/)(delaybuf|clkbuf)_} [$inst getName]]} {
    return NULL
  }
  return [[$inst findITerm A] getNet]
}
set bank_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    lappend bank_pins [$inst findITerm $name]
  }
}
foreach iterm $bank_pins {
  set net [$iterm getNet]
  set before [clock_net_arrival $net]
  while {[clock_net_arrival $net] > $target} {
    set upper [chain_input_net $net]
    if {$upper eq "NULL" || [llength [$upper getITerms]] - 1 >= 8} break
    set net $upper
  }
  if {$net ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "sector_cts: %s/%s from %.3f to %.3f ns on %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $before [clock_net_arrival $net] [$net getName]]
}

# Remove the tree buffers left without loads
set removed 1
set total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)(delaybuf|clkbuf)_} [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set removed 1
    incr total
  }
}
puts "sector_cts: removed $total unused tree buffers"

# Report the tree before repair
set report_stage 4_cts
set report_title "clock tree, before repair"
set report_parasitics -placement
file delete $::env(REPORTS_DIR)/4_cts_sector.rpt
source [file join [file dirname [info script]] sector_report.tcl]

# Repair setup, then hold
# The banks' A_DIN pins need most of the hold buffers, since the macros ask
# for up to about 1 ns of hold at the slow corner. HOLD_SLACK_MARGIN leaves
# a little for the routed parasitics.
puts "sector_cts: repairing setup"
repair_timing_helper -setup
puts "sector_cts: repairing hold with a margin of $::env(HOLD_SLACK_MARGIN) ns"
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect

# Report the tree after repair
set report_title "clock tree, after repair"
source [file join [file dirname [info script]] sector_report.tcl]
