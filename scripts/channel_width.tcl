# Channels between the partitions

set limit 30.0
set failures 0
proc fail {message} {
  global failures
  puts "channel_width: FAIL $message"
  incr failures
}

if {![info exists ::env(TOP_ODB)] || ![file exists $::env(TOP_ODB)]} {
  puts "channel_width: FAIL no top database (TOP_ODB)"
  exit 1
}
read_db $::env(TOP_ODB)
puts "channel_width: read $::env(TOP_ODB)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Find the partitions, west to east
set sectors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spf_sector"} {
    set box [$inst getBBox]
    lappend sectors [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
if {[llength $sectors] != 4} {
  puts "channel_width: FAIL found [llength $sectors] instances of spf_sector, not 4"
  exit 1
}
set sectors [lsort -integer -index 0 $sectors]
puts "channel_width: partitions west to east: [join [lmap sector $sectors {lindex $sector 4}] {, }]"

# Measure each channel
# A channel spans the height that both neighbours share.
set channels {}
foreach west [lrange $sectors 0 end-1] east [lrange $sectors 1 end] {
  lassign $west -> west_y0 west_x1 west_y1 west_name
  lassign $east east_x0 east_y0 -> east_y1 east_name
  set width [um [expr {$east_x0 - $west_x1}]]
  set y0 [expr {max($west_y0, $east_y0)}]
  set y1 [expr {min($west_y1, $east_y1)}]
  set name "$west_name/$east_name"
  puts [format "channel_width: %s %.2f um wide, %.2f um of shared height" $name $width [um [expr {$y1 - $y0}]]]
  if {$width <= 0} {
    fail "$name: the partitions overlap or abut"
  } elseif {$width > $limit} {
    fail [format "%s: %.2f um is over %.0f um" $name $width $limit]
  }
  if {$y1 <= $y0} {
    fail "$name: the partitions share no height, so there is no channel"
  }
  lappend channels [list $west_x1 $y0 $east_x0 $y1 $name]
}

# Sort the cells in the channels
# A plain channel holds no logic. Fill, spacer and tap cells, which carry no
# signal, may stand in any channel. The central channel is the only way
# between the strips, so it may also hold the clock branch to the south
# strip and the repeaters of the nets between the strips (buffers and
# inverters) and the antenna diodes at their inputs. Nothing else may stand
# in any channel.
set central 1
set allowed {}
set offenders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set physical [expr {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}}]
      set repeater [regexp {^sg13g2_(buf|inv)_} [$master getName]]
      set diode [expr {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* [$master getName]]}]
      if {$physical || ($index == $central && ($repeater || $diode))} {
        dict lappend allowed $name [$master getName]
      } else {
        dict lappend offenders $name "[$inst getName] ([$master getName])"
      }
    }
    incr index
  }
}

# Report the contents
foreach channel $channels {
  set name [lindex $channel 4]
  set kinds {}
  if {[dict exists $allowed $name]} {
    foreach master [dict get $allowed $name] { dict incr kinds $master }
  }
  set found [expr {[dict exists $offenders $name] ? [dict get $offenders $name] : {}}]
  puts "channel_width: $name holds [llength $found] cells out of place, allowed cells: [expr {[dict size $kinds] ? $kinds : {none}}]"
  if {[llength $found]} {
    fail "$name holds cells that a plain channel may not hold ([llength $found]): [join [lrange $found 0 9] {, }][expr {[llength $found] > 10 ? { ...} : {}}]"
  }
}

if {$failures} {
  puts "channel_width: $failures failures"
  exit 1
}
puts "channel_width: pass"
exit 0
