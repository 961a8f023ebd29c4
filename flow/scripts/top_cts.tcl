# spf_top clock balance and repair after the tree

# Time the built tree
# The port budgets wait for the balance below, because an input delay
# that counts from a register's clock pin can't be set twice.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

source [file join [file dirname [info script]] top_channels.tcl]

# Split the loads of tree buffers over the kit's fanout limit
# The tree builder gave the root of the axi_clk tree 16 buffers to drive
# (run top-t1), against the Liberty limit of 8. Each group of at most 8
# loads, taken west to east, gets a copy of the buffer in front of it, so
# every load keeps the same number of stages.
set fanout_limit 8
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} continue
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $fanout_limit} continue
  set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set xs [lmap iterm $members {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $members {lindex [$iterm getAvgXY] 2}]
    set name "[$inst getName]_split$group"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $output
    [$copy findITerm X] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "top_cts: [$inst getName] drove [llength $loads] loads, now $groups copies of it"
}
top_clear_channels
detailed_placement
global_connect
estimate_parasitics -placement

# Read the partition's clock latency against its clock pin's slew
# The hand-off views write the registers' mean arrival from the clock pin
# at several slews, on sign-off's extraction. Views of a placed partition
# have no tree, so their latency is 0. TOP_SECTOR_LATENCY, as corner and
# ns pairs, replaces both with one figure a corner.
set views $::env(SECTOR_ABSTRACT_DIR)
set ::sector_latency [dict create]
if {[info exists ::env(TOP_SECTOR_LATENCY)] && $::env(TOP_SECTOR_LATENCY) ne ""} {
  dict for {corner value} $::env(TOP_SECTOR_LATENCY) {
    dict set ::sector_latency $corner [list [list 0.0 $value]]
  }
  puts "top_cts: partition latency from TOP_SECTOR_LATENCY"
} else {
  set order [open $views/spf_sector_pins.txt]
  set source [lindex [gets $order] end]
  close $order
  foreach corner {slow fast} {
    if {[string match {[123]_*} $source]} {
      dict set ::sector_latency $corner [list [list 0.0 0.0]]
      continue
    }
    set table {}
    set file [open $views/spf_sector_${corner}_latency.txt]
    foreach line [split [string trim [read $file]] "\n"] {
      if {![regexp {^core_clk ([0-9.]+) ([0-9.]+)$} $line -> slew value]} {
        error "top_cts: no core_clk slew and latency in '$line' of $views/spf_sector_${corner}_latency.txt"
      }
      lappend table [list $slew $value]
    }
    close $file
    if {[llength $table] < 2} {
      error "top_cts: fewer than two slews in $views/spf_sector_${corner}_latency.txt"
    }
    dict set ::sector_latency $corner [lsort -real -index 0 $table]
  }
  puts "top_cts: partition views from $source"
}

# Give the partition's latency behind a clock pin at a corner
# The table is read at the pin's slew at the slow corner, since the session
# gives a pin's worst slew over its corners. At the fast corner the figure is
# therefore a little high, and it serves only the reports.
proc sector_latency_at {name corner} {
  set table [dict get $::sector_latency $corner]
  if {[llength $table] == 1} {
    return [lindex $table 0 1]
  }
  set slew [get_property [get_pins $name] slew_max_rise]
  set slew [expr {min(max($slew, [lindex $table 0 0]), [lindex $table end 0])}]
  foreach low [lrange $table 0 end-1] high [lrange $table 1 end] {
    lassign $low x0 y0
    lassign $high x1 y1
    if {$slew <= $x1} {
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}
puts "top_cts: partition clock latency [lindex [dict get $::sector_latency slow] 0 1] to [lindex [dict get $::sector_latency slow] end 1] ns\
  over its table of slews (slow)"

# Collect the register clock pins below a clock net
# Buffers, inverters, delay cells and clock gates are passed through, and
# a dummy load of the tree builder, with no output net, is left out.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$candidate getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Give the mean clock arrival over pins at a corner, in ns
proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
      set sum [expr {$sum + [dict get $corners $corner] * 1e9}]
      incr count
    }
  }
  if {$count == 0} {
    error "top_cts: no clock arrival at the $corner corner on [lindex $pins 0] and the rest"
  }
  return [expr {$sum / $count}]
}

# Take every n-th pin, so that a mean stays quick
proc sample {pins} {
  set stride [expr {max(1, [llength $pins] / 48)}]
  set picked {}
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    lappend picked [lindex $pins $index]
  }
  return $picked
}

# Give a pin's clock arrival at a corner, in ns
proc pin_arrival {name corner} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get [lindex [dict values $times] 0] $corner] * 1e9}]
}

# Add one cell in front of a tap buffer
proc add_delay {tap master {name ""}} {
  set block [ord::get_db_block]
  set input [$tap findITerm A]
  if {$name eq ""} {
    set name "[$tap getName]_delay[incr ::delay_count]"
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$tap getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$cell findITerm A] connect [$input getNet]
  [$cell findITerm X] connect $net
  $input connect $net
  return $cell
}
set ::delay_count 0

# Give the cell that a tap's padding goes in front of
# A delay cell's slow output edge slows the tap buffer behind it by an
# amount that depends on the cell's kind, so a correction that changes the
# last cell moves the tap by more than its goal. A buffer between the padding
# and the tap keeps that edge the same. On run release-1.1's placed top the
# core_clk branches then came within 0.068 ns of the target, against 0.082 ns
# without it (trial cts-e1, at the clock tree stage only).
proc edge_of {tap} {
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *_edge [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc pad_point {tap} {
  set edge [edge_of $tap]
  if {$edge eq ""} {
    set edge [add_delay $tap sg13g2_buf_2 "[$tap getName]_edge"]
  }
  return $edge
}

# Take out the cell right in front of a tap's padding
proc remove_delay {tap} {
  set edge [edge_of $tap]
  if {$edge eq ""} {
    return 0
  }
  set input [$edge findITerm A]
  set net [$input getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
    }
  }
  if {![string match *_delay* [$cell getName]]} {
    return 0
  }
  set upstream [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  $input connect $upstream
  odb::dbNet_destroy $net
  return 1
}

# Pad taps in rounds until each tap buffer's input reaches its goal
# goals holds each tap buffer with the arrival wanted at its input at the
# slow corner. A round adds to every tap that is short as many cells of
# the largest kind that fits as fit, then times the design once and
# learns each kind's delay from what it gave. The goals are met within
# 30 ps or half the smallest cell, rounding to the nearer side.
proc pad_taps {goals} {
  set delays [dict create sg13g2_dlygate4sd3_1 0.8 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_1 0.08]
  set added [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    sta::worst_slack_cmd max
    set changes {}
    dict for {tap goal} $goals {
      set name "[$tap getName]/A"
      set arrival [pin_arrival $name slow]
      if {[dict exists $added $tap]} {
        lassign [dict get $added $tap] master count before
        if {$count > 0} {
          set gain [expr {($arrival - $before) / $count}]
          if {$gain > 0.01} {
            dict set delays $master $gain
          }
        }
        dict unset added $tap
      }
      set left [expr {$goal - $arrival}]
      set smallest [lindex [dict values $delays] end]
      if {$left < -max(0.03, $smallest / 2)} {
        if {[remove_delay $tap]} {
          lappend changes $tap
        }
        continue
      }
      set chosen ""
      dict for {master delay} $delays {
        if {$delay <= $left + $smallest / 2 && $chosen eq ""} {
          set chosen $master
        }
      }
      if {$chosen eq "" || $left < max(0.03, $smallest / 2)} continue
      set count [expr {max(1, int($left / [dict get $delays $chosen] + 0.5))}]
      set point [pad_point $tap]
      for {set index 0} {$index < $count} {incr index} {
        add_delay $point $chosen
      }
      dict set added $tap [list $chosen $count $arrival]
      lappend changes $tap
    }
    puts "top_cts: padding round $round changed [llength $changes] taps"
    if {[llength $changes] == 0} break
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  dict for {tap goal} $goals {
    puts [format "top_cts: %s input at %.3f ns, goal %.3f ns (slow)" [$tap getName] \
      [pin_arrival "[$tap getName]/A" slow] $goal]
  }
}

# Find the taps and their sinks
set taps [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clock_tap_([a-z]+[0-9]?)$} [$inst getName] -> tap]} {
    dict set taps $tap [list $inst [tree_sinks [[$inst findITerm X] getNet]]]
  }
}

# Balance the top's taps and the partition clock pins at the slow corner
# The partitions' registers see their clock pin's arrival plus their own
# latency. The target is the latest of these and of the top's taps, and
# every other branch gets delay in front of its tap buffer up to it. Each
# tap's sinks keep their arrival relative to the tap buffer's input.
set target 0.0
set offsets [dict create]
dict for {tap entry} $taps {
  if {$tap eq "axi"} continue
  lassign $entry inst pins
  set arrival [mean_arrival [sample $pins] slow]
  if {[string match sector* $tap]} {
    set arrival [expr {$arrival + [sector_latency_at [lindex $pins 0] slow]}]
  }
  dict set offsets $tap [expr {$arrival - [pin_arrival "[$inst getName]/A" slow]}]
  set target [expr {max($target, $arrival)}]
  puts [format "top_cts: tap %s reaches its registers at %.3f ns (slow)" $tap $arrival]
}
puts [format "top_cts: balancing every core_clk branch to %.3f ns (slow)" $target]
set goals [dict create]
dict for {tap offset} $offsets {
  dict set goals [lindex [dict get $taps $tap] 0] [expr {$target - $offset}]
}
pad_taps $goals

# Legalize the delay cells
top_clear_channels
detailed_placement
global_connect
estimate_parasitics -placement

# Correct each core_clk goal by what its registers see
# Legalizing moves the stacked delay cells off their taps, which left the
# padded branches up to 0.15 ns late and the unpadded partition branch 0.08
# ns early against the target (run release-1.0, clock tree report).
proc branch_arrival {tap pins} {
  set arrival [mean_arrival [sample $pins] slow]
  if {[string match sector* $tap]} {
    set arrival [expr {$arrival + [sector_latency_at [lindex $pins 0] slow]}]
  }
  return $arrival
}
for {set round 1} {$round <= 3} {incr round} {
  set corrections [dict create]
  set worst 0.0
  dict for {tap entry} $taps {
    if {$tap eq "axi"} continue
    lassign $entry inst pins
    set error [expr {[branch_arrival $tap $pins] - $target}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) >= 0.03} {
      dict set corrections $inst [expr {[pin_arrival "[$inst getName]/A" slow] - $error}]
    }
  }
  puts [format "top_cts: core_clk branches within %.3f ns of the target after legalizing, round %d (slow)" $worst $round]
  if {[dict size $corrections] == 0} break
  pad_taps $corrections
  top_clear_channels
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
dict for {tap entry} $taps {
  if {$tap eq "axi"} continue
  puts [format "top_cts: tap %s registers at %.3f ns, target %.3f ns (slow)" $tap [branch_arrival $tap [lindex $entry 1]] $target]
}

# Balance axi_clk against core_clk at the register bridge
# The handshake registers on the core side are those with a path to or
# from an axi_clk register.
set axi_registers [all_registers -clock axi_clk]
set core_registers [all_registers -clock core_clk]
set handshake {}
proc clock_pin_of {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "top_cts: no clock pin on [$inst getName]"
}
foreach path_end [find_timing_paths -from $axi_registers -to $core_registers -group_path_count 1000 -endpoint_path_count 1] {
  lappend handshake [clock_pin_of [get_property $path_end endpoint]]
}
foreach path_end [find_timing_paths -from $core_registers -to $axi_registers -group_path_count 1000 -endpoint_path_count 1] {
  lappend handshake [clock_pin_of [get_property $path_end startpoint]]
}
set handshake [lsort -unique $handshake]
set core_mean [mean_arrival $handshake slow]
lassign [dict get $taps axi] axi_tap axi_pins
set axi_offset [expr {[mean_arrival [sample $axi_pins] slow] - [pin_arrival "[$axi_tap getName]/A" slow]}]
puts [format "top_cts: %d core-side handshake registers at %.3f ns (slow)" [llength $handshake] $core_mean]
set axi_goal [expr {$core_mean - $axi_offset}]
pad_taps [dict create $axi_tap $axi_goal]

# Legalize the delay cells
top_clear_channels
detailed_placement
global_connect
estimate_parasitics -placement

# Correct the axi_clk goal by what the registers see
# Legalizing the stacked delay cells moves them off the tap, and a delay
# cell's slow edge also slows the tap buffer behind it, so the registers
# ended 0.16 ns later than the tap's input promised (run top-r1). Each
# correction is timed again, because one can overshoot: in run release-1.1
# three rounds went +0.376, -0.364 and +0.134 ns, the last correction was
# never timed, and sign-off's extraction read the sides 0.120 ns apart.
set axi_tolerance 0.06
for {set round 1} {$round <= 6} {incr round} {
  set error [expr {[mean_arrival $axi_pins slow] - [mean_arrival $handshake slow]}]
  puts [format "top_cts: axi_clk registers %.3f ns from the core-side handshake registers (slow)" $error]
  if {abs($error) < 0.03 || $round == 6} break
  set axi_goal [expr {$axi_goal - $error}]
  pad_taps [dict create $axi_tap $axi_goal]
  top_clear_channels
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

# Stop the build on a bridge left out of balance
# The bridge skew measure allows 0.1 ns on sign-off's extraction, which
# has read up to 0.08 ns from this estimate (run release-1.0).
if {abs($error) >= $axi_tolerance} {
  error [format "top_cts: axi_clk registers %.3f ns from the core-side handshake registers after %d rounds, more than %.2f ns" \
    $error $round $axi_tolerance]
}

# Count the port budgets from the balanced tree
# The flow has unset SDC_FILE in this stage, so the path comes as
# TOP_SDC_FILE.
set ::clock_tree_built 1
puts "top_cts: reading $::env(TOP_SDC_FILE) against the built tree"
source $::env(TOP_SDC_FILE)

# Report the tree before repair
set report_title "clock tree, balanced, before repair"
file delete $::env(REPORTS_DIR)/4_cts_top.rpt
source [file join [file dirname [info script]] top_clock_report.tcl]

# Repair setup with the test ports at their functional values
# Free, they time shift paths against the functional period.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
puts "top_cts: repairing setup"
repair_timing_helper -setup
unset_case_analysis $test_ports

# Repair hold with the test ports free, so that shift paths are covered
puts "top_cts: repairing hold with a margin of $::env(HOLD_SLACK_MARGIN) ns"
repair_timing_helper -hold

# Repair setup again over the hold buffers
# Hold buffers at the readout's pair_ready input cost its setup paths
# about 1.4 ns at the slow corner.
set_case_analysis 0 $test_ports
puts "top_cts: repairing setup after hold"
repair_timing_helper -setup
unset_case_analysis $test_ports

# Legalize the repair buffers
top_clear_channels
detailed_placement
check_placement -verbose
global_connect

# Report the tree after repair
set report_title "clock tree, after repair"
source [file join [file dirname [info script]] top_clock_report.tcl]
