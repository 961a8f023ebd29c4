# Clock skew at the register bridge

if {[catch { source [file join [file dirname [info script]] flat_design.tcl] } message]} {
  puts "bridge_skew: FAIL $message"
  exit 1
}
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  puts "bridge_skew: FAIL the SDC did not source /opt/signoff/sdc.tcl, whose arrivals this measure reads"
  exit 1
}

# Check both clocks
foreach name {core_clk axi_clk} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    puts "bridge_skew: FAIL no clock $name"
    exit 1
  }
  if {![get_property $clock is_propagated]} {
    puts "bridge_skew: FAIL $name is an ideal clock"
    exit 1
  }
}

# Map each register to its clock pin
# The pin's own instance is taken, as in the level-skew measure (Error 2204).
foreach name {core_clk axi_clk} {
  set pins($name) [dict create]
  foreach pin [all_registers -clock_pins -clock $name] {
    dict set pins($name) [get_full_name [$pin instance]] $pin
  }
  if {![dict size $pins($name)]} {
    puts "bridge_skew: FAIL $name reaches no register"
    exit 1
  }
}

# Pair the registers of one clock with those of the other that they reach
# Each timed endpoint is kept as a pin at once, because the next
# find_timing_paths frees the path ends of the last one.
proc crossing_pairs {from to} {
  global pins
  set ends {}
  foreach end [find_timing_paths -path_delay max -from [all_registers -clock $from] -to [all_registers -clock $to] \
                 -group_path_count [dict size $pins($to)] -endpoint_path_count 1] {
    lappend ends [get_property $end endpoint]
  }
  set pairs {}
  foreach end $ends {
    set to_name [get_full_name [$end instance]]
    foreach cell [get_fanin -to $end -startpoints_only -flat -only_cells] {
      set from_name [get_full_name $cell]
      if {[dict exists $pins($from) $from_name]} {
        lappend pairs [list $from_name $to_name]
      }
    }
  }
  puts "bridge_skew: [llength $ends] $to registers capture from [llength [lsort -unique [lmap pair $pairs {lindex $pair 0}]]] $from registers, [llength $pairs] pairs"
  return $pairs
}

# Find the bridge registers of both sides
# Timing is updated first, so that the paths and arrivals are current.
report_wns > /dev/null
set axi_core [crossing_pairs axi_clk core_clk]
set core_axi [crossing_pairs core_clk axi_clk]
if {![llength $axi_core] || ![llength $core_axi]} {
  puts "bridge_skew: FAIL no timed path joins axi_clk and core_clk registers in one direction ([llength $axi_core] pairs from axi_clk, [llength $core_axi] from core_clk)"
  exit 1
}
set pairs $axi_core
foreach pair $core_axi {
  lappend pairs [lreverse $pair]
}
set groups(axi_clk) [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
set groups(core_clk) [lsort -unique [lmap pair $pairs {lindex $pair 1}]]

# Check that the clock nets of both groups carry parasitics
# A SPEF whose names miss the netlist's leaves its nets bare with no more
# than a warning, and a bare clock net makes its registers early. The walk
# goes back from the clock pins through the wires and cell arcs of the
# timing graph and stays on pins that carry a clock.
set annotation [dict create]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $report]} {
  puts "bridge_skew: FAIL no count of unannotated drivers in report_parasitic_annotation"
  exit 1
}
foreach line [split $report \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    dict set annotation $driver 1
  }
}
set queue {}
foreach name {axi_clk core_clk} {
  foreach register $groups($name) {
    lappend queue [dict get $pins($name) $register]
  }
}
set walked [dict create]
set bare {}
while {[llength $queue]} {
  set queue [lassign $queue pin]
  set name [get_full_name $pin]
  if {[dict exists $walked $name]} continue
  dict set walked $name 1
  if {[dict exists $annotation $name]} {
    lappend bare $name
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational} && [sta::is_clock [$edge from_pin]]} {
        lappend queue [$edge from_pin]
      }
    }
    $edges finish
  }
}
if {[llength $bare]} {
  puts "bridge_skew: FAIL [llength $bare] drivers on the bridge clock nets have no parasitics: [join [lrange $bare 0 4] {, }]"
  exit 1
}
puts "bridge_skew: [dict size $walked] clock pins behind both sides, every driver has parasitics"

# Read each register's clock arrival, midway between early and late
set arrivals [dict create]
foreach name {axi_clk core_clk} {
  set times {}
  foreach register $groups($name) {
    set vertex [lindex [[dict get $pins($name) $register] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found $name]} {
      puts "bridge_skew: FAIL no rising $name arrival at $register"
      exit 1
    }
    set time [sta::time_sta_ui [lindex [dict values [dict get $found $name]] 0]]
    dict set arrivals $register $time
    lappend times $time
  }
  set times [lsort -real $times]
  set mean($name) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "bridge_skew: %s %s side, %d registers, arrival %.3f to %.3f ns, mean %.3f ns" \
    $corner $name [llength $times] [lindex $times 0] [lindex $times end] $mean($name)]
}
set gap [expr {$mean(axi_clk) - $mean(core_clk)}]
puts [format "bridge_skew: %s axi_clk side %+.3f ns from the core_clk side (means)" $corner $gap]

# Rank the pairs by how far apart their clocks arrive
set limit 0.1
set apart {}
foreach pair [lsort -unique $pairs] {
  lassign $pair axi_name core_name
  set difference [expr {[dict get $arrivals $axi_name] - [dict get $arrivals $core_name]}]
  lappend apart [list [expr {abs($difference)}] $difference $axi_name $core_name]
}
set apart [lsort -real -decreasing -index 0 $apart]
set over 0
foreach entry $apart {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
lassign [lindex $apart 0] worst difference axi_name core_name
puts [format "bridge_skew: %s %d register pairs, worst %+.3f ns: %s at %.3f ns, %s at %.3f ns" $corner \
  [llength $apart] $difference $axi_name [dict get $arrivals $axi_name] $core_name [dict get $arrivals $core_name]]
foreach entry [lrange $apart 0 4] {
  lassign $entry worst difference axi_name core_name
  puts [format "bridge_skew:   %+.3f ns %s (%.3f) and %s (%.3f)" $difference \
    $axi_name [dict get $arrivals $axi_name] $core_name [dict get $arrivals $core_name]]
}

# Judge against the allowance
if {$over} {
  puts [format "bridge_skew: FAIL %d of %d pairs are more than %.3f ns apart at the %s corner" \
    $over [llength $apart] $limit $corner]
}
if {abs($gap) > $limit} {
  puts [format "bridge_skew: FAIL the means of both sides are %.3f ns apart, more than %.3f ns, at the %s corner" \
    [expr {abs($gap)}] $limit $corner]
}
if {$over || abs($gap) > $limit} {
  exit 1
}
puts "bridge_skew: pass"
exit 0
